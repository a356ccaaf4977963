# applies to: top-chains
# expect: is clocked by clk, not ring_clk
0,/^flop .* clk$/s/ clk$/ ring_clk/
