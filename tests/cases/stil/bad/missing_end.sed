# applies to: toy_stuck.patterns
# expect: expected 'end' with 0 fields, found 'pattern 2 ring_clk'
/^unload 1 1X1$/{n;d}
