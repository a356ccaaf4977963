# applies to: toy_stuck.stil
# expect: 3 scan characters for scan_in[1], the longest chain has 4
s/^    "scan_in\[1\]" = 0011;$/    "scan_in[1]" = 011;/
