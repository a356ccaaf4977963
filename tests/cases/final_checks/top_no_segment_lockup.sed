# applies to: top.chains
# expect: no lockup latch before segment 5 of u_part_sw
/^lockup scan_lockup_5_1 /d
