source [file join [file dirname [info script]] .. buffer_tree.tcl]

# Leaves are clustered within 50 um, so that they stay within 60 um of their loads once
# legalized. Trunk taps stand 10 um inside the port edge, at most about 300 um apart.
set block [ord::get_db_block]
set trunk_x [expr {[[$block getCoreArea] xMax] / double([$block getDbUnitsPerMicron]) - 10.0}]
build_buffer_tree reset rst_n 50.0 x $trunk_x 150.0 1000.0
build_buffer_tree scan_enable scan_en 50.0 x $trunk_x 150.0 1000.0

global_connect
