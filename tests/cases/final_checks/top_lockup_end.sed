# applies to: top.chains
# expect: chain 20: the last element is not a flip-flop
/^flop u_core_ctrl.status_sweep_count\[20\]/a lockup scan_lockup_20_2 sg13g2_dllrq_1 clk
