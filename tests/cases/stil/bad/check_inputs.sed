# applies to: checked_stuck.patterns
# expect: inputs 111010001, pattern 2 applies 111010000
s/^pi 111010001$/pi 111010000/
