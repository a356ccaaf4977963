# applies to: patterns/scan_entry.pat
# expect: tdo 1, expected L in Shift-DR
0,/ H Shift-DR$/s/ H Shift-DR$/ L Shift-DR/
