# applies to: part.chains
# expect: unread line
/^chain 3 /a flop rsp_threshold[9]$_DFF_PN0_ sg13g2_sdfrbpq_1
