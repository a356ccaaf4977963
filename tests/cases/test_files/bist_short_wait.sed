# applies to: patterns/bist.pat
# expect: tdo 0, expected H in Shift-DR
/^# wait for done/,/^# instruction BIST_STATUS/{/ Run-Test\/Idle$/{0~4d}}
