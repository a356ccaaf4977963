# applies to: chain.cycles
# expect: expected H
/^label pattern 1 load/,/^label pattern 2 load/{/^shift .*L/s/L/H/}
