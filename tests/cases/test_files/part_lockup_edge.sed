# applies to: scan/final/cmap_part.chains
# expect: scan_lockup_0 is low on clk, the definition says high
s/^lockup scan_lockup_0 sg13g2_dllrq_1 clk low$/lockup scan_lockup_0 sg13g2_dllrq_1 clk high/
