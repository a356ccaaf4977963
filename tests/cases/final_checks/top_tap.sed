# applies to: top.chains
# expect: is a register of the TAP
s/^flop u_router.req_cell\[26\]\$_DFF_PP0_ /flop u_tap.instruction[0]$_DFF_PN0_ /
