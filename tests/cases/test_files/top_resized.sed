# applies to: scan/final/cmap_top.chains
# expect: is a sg13g2_sdfrbpq_2 in the layout, the definition names sg13g2_sdfrbpq_1
# the first flip-flop that repair resized, named at its old size
0,/^\(flop [^ ]*\) sg13g2_sdfrbpq_2 /s//\1 sg13g2_sdfrbpq_1 /
