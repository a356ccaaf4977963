# applies to: top-def
# expect: channel north of u_part_sw to the u_part_nw is 37.80 um
s/^\( *- u_part_sw cmap_part + FIXED ( [0-9]* \)[0-9]*/\10/
