# applies to: top.chains
# expect: not segment 2 of u_part_se
s/^segment u_part_se 2 4$/segment u_part_nw 2 4/
