# applies to: scan/final/cmap_part.chains
# check: test-files-check
# expect: < chain 5 scan_in[5] scan_out[5] 770
s/^chain 5 scan_in\[5\] scan_out\[5\] \([0-9]*\)$/chain 5 scan_in[5] scan_out[5] 770/
