# applies to: checked_stuck.patterns
# expect: chain 0 place 3 holds 0 at the end of the load of pattern 2, the pattern loads 1
s/^load 0 0110$/load 0 0111/
