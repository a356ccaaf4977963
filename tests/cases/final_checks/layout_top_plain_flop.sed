# applies to: top-def-chains
# expect: is not a scan flip-flop
0,/^\( *- [^ ]* \)sg13g2_sdfrbpq_1 /s//\1sg13g2_dfrbpq_1 /
