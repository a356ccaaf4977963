# applies to: part-chains
# expect: takes its scan input from
0,/^flop /{/^flop /{N;s/\(.*\)\n\(.*\)/\2\n\1/}}
