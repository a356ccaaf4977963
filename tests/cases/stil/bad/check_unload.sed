# applies to: checked_transition.patterns
# expect: scan_out[0] strobes L at unload cycle 1, the chain holds H
s/^unload 0 1X00$/unload 0 1X10/
