# applies to: patterns/bist.pat
# expect: cannot read
0,/ L Shift-IR$/s/ L Shift-IR$/ Z Shift-IR/
