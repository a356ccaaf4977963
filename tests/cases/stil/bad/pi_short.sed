# applies to: toy_stuck.patterns
# expect: pi must be 9 characters
s/^pi 111000110$/pi 11100011/
