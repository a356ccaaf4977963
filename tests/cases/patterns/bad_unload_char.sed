# applies to: chain.patterns
# expect: cannot read 'unload 1 Z
/^pattern 1 /,/^end/s/^unload 1 ./unload 1 Z/
