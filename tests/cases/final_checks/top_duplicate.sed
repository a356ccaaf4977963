# applies to: top.chains
# expect: is in chain 10 and chain 11
s/^flop u_interp.returned\[11\]\[0\]/flop u_interp.returned[10][0]/
