# applies to: chain.patterns
# expect: differs from the chain definition
s/^chain 0 scan_in\[0\] scan_out\[0\] 774$/chain 0 scan_in[0] scan_out[0] 775/
