# Rows keep 20 um off the macros' north and south sides, where A and B have their pins, and
# 6 um off the east and west sides, so the channel between C and D keeps rows for the read
# registers of C right beside its pins.
set halo_x $::env(CMAP_HALO_X)
set halo_y $::env(CMAP_HALO_Y)
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
