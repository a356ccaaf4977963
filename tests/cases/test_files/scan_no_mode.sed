# applies to: patterns/scan_entry.pat
# expect: test_mode is 0 after scan_entry.pat
/^# instruction SCAN_MODE/,${s/^1 1 1 0 0 1 L Shift-IR$/1 1 1 0 0 0 L Shift-IR/}
