# applies to: testreset
# expect: ring read after the release forwarded as
# the read at the second ring_clk edge after a ring reset expects CLEAR_MEAN one above its reset value
/^1b00010a$/{n;s/^00000600$/00010600/;}
