# applies to: top.chains
# expect: no lockup latch between u_ring.shift_data[7]
/^lockup scan_lockup_7_0 /d
