# applies to: top netlist
# expect: exit 1 from the equivalence checker
0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /
