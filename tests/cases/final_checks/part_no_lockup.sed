# applies to: part.chains
# expect: is not a lockup latch
/^lockup scan_lockup_2 /d
