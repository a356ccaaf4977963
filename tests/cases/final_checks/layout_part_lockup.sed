# applies to: part-chains
# expect: scan_out[0] is driven from
0,/^lockup /{/^lockup /d}
