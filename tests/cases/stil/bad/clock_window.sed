# applies to: toy_stuck.stil
# expect: pulse 5000 to 6000 ps, the format allows 4000 to 6000 ps
s/'4ns' D\/U;/'5ns' D\/U;/
