# applies to: top.chains
# expect: chain 16: the first element is not a flip-flop
/^flop u_ring.shift_data\[16\]/d
