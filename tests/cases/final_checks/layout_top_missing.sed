# applies to: top-chains
# expect: is in no chain
0,/^flop /{/^flop /d}
