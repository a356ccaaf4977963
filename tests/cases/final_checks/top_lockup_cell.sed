# applies to: top.chains
# expect: is a sg13g2_dlhq_1, not sg13g2_dllrq_1
s/^lockup scan_lockup_12_1 sg13g2_dllrq_1/lockup scan_lockup_12_1 sg13g2_dlhq_1/
