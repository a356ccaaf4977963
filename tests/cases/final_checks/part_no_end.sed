# applies to: part.chains
# expect: starts inside chain 4
/^chain 4 /,/^end/{/^end/d}
