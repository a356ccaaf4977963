# applies to: toy_stuck_excerpt.stil
# expect: excerpt cycles differ from the start of the full file
s/^    "scan_in\[0\]" = 1100;$/    "scan_in[0]" = 1101;/
