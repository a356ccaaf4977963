# applies to: toy_stuck.patterns
# expect: chain 1: length is 4 in the pattern file and 3 in the chain file
s/^chain 1 scan_in\[1\] scan_out\[1\] 3$/chain 1 scan_in[1] scan_out[1] 4/
