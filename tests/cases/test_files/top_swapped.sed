# applies to: scan/final/cmap_top.chains
# expect: takes its scan input from
# the second and third flip-flops of chain 0 (lines 6 and 7) change places
6{h;d}
7G
