# applies to: top.chains
# expect: the partition's is 3
s/^segment u_part_nw 3 3$/segment u_part_nw 3 4/
