# applies to: toy_stuck.patterns
# expect: pattern 0: chain test unload 1 differs from its load
0,/^unload 1 010$/s/^unload 1 010$/unload 1 011/
