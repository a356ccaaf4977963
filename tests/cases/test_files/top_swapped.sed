# applies to: scan/final/cmap_top.chains
# expect: u_ray_gen.header[5]$_DFFE_PN0P_ takes its scan input from u_ray_gen.header[4]$_DFFE_PN0P_/Q, not u_ray_gen.header[24]$_DFFE_PN0P_/Q
/^flop u_ray_gen\.header\[4\]\$_DFFE_PN0P_ /{h;d}
/^flop u_ray_gen\.header\[5\]\$_DFFE_PN0P_ /G
