# applies to: toy_transition.patterns
# expect: kind reset is not allowed in the transition set
s/^pattern 1 ring_clk$/pattern 1 reset/
