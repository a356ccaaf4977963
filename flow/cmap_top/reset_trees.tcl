source [file join [file dirname [info script]] .. buffer_tree.tcl]

# Leaves as in the partition, trunk taps on the middle of the spine. The spine is 2.7 mm long,
# so a tap more than 800 um from the root is driven from the tap before it.
set block [ord::get_db_block]
set die [$block getDieArea]
set spine_x [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
build_buffer_tree core_reset u_reset_sync_core.u_bypass/X 50.0 x $spine_x 150.0 800.0
build_buffer_tree ring_reset u_reset_sync_ring.u_bypass/X 50.0 x $spine_x 150.0 800.0
build_buffer_tree scan_enable scan_en 50.0 x $spine_x 150.0 800.0

global_connect
