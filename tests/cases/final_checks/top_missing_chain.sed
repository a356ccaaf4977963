# applies to: top.chains
# expect: not 0 to 23
/^chain 23 /,/^end/d
