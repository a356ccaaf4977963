# applies to: ECO 3's top netlist
# expect: exit 1 from scripts/cone_compare.py, one cone of the interpolator changed
# a nand2 in the fan-in of u_interp.g_lane[0].mean_even becomes a nor2
s/^\( *\)sg13g2_nand2_2 _15703_ (/\1sg13g2_nor2_2 _15703_ (/
