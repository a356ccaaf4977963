# applies to: top.chains
# expect: but the element before it launches on ring_clk
s/^lockup scan_lockup_11_0 sg13g2_dllrq_1 ring_clk$/lockup scan_lockup_11_0 sg13g2_dllrq_1 clk/
