# applies to: toy_stuck.stil
# expect: strobe at 16000 ps, the format strobes at 15000 ps
0,/'15ns' L\/H\/X/s/'15ns' L\/H\/X/'16ns' L\/H\/X/
