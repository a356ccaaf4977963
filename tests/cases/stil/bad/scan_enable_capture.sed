# applies to: toy_stuck.patterns
# expect: pattern 1: scan_en must be 0 through the capture
s/^pi 111000110$/pi 111001110/
