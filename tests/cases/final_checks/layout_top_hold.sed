# applies to: top-def
# expect: of the cell area, limit 2%
s/^\( *- \)rebuffer\([0-9]*\) /\1hold9\2 /
s/^\( *- \)fanout\([0-9]*\) /\1hold8\2 /
