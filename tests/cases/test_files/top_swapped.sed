# applies to: scan/final/cmap_top.chains
# expect: takes its scan input from u_ray_gen.header[8]$_DFFE_PN0P_/Q, not u_ray_gen.header[10]$_DFFE_PN0P_/Q
/^flop u_ray_gen\.header\[10\]\$_DFFE_PN0P_ /{h;d}
/^flop u_ray_gen\.header\[8\]\$_DFFE_PN0P_ /G
