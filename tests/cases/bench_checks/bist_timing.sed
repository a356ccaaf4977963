# applies to: bistmid
# expect: clk cycles, expected
# the run at bin 1,000 of a sweep is marked as one that starts with no bin in flight
0,/^0b000001$/s//0b000003/
