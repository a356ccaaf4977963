# applies to: toy_top.chains
# expect: chain 1: 3 flip-flops, its chain line says 4
s/^chain 1 scan_in\[1\] scan_out\[1\] 3$/chain 1 scan_in[1] scan_out[1] 4/
