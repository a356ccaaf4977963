# applies to: chain.patterns
# expect: cannot read 'load 2
/^pattern 0 /,/^end/s/^\(load 2 .*\).$/\1/
