# applies to: toy_stuck.stil
# expect: 10 characters for 9 signals
s/^    "inputs" = 111000110;$/    "inputs" = 1110001101;/
