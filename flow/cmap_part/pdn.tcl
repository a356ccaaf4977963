# supply nets, with the macros' own supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails and TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The straps alternate VDD and VSS and are mirror images about the vertical centre line,
# so the R0 and MY copies present their straps at the same places. An odd count with a
# strap on the centre line gives that.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set half_width [expr {([$core xMax] - [$core xMin]) / 2.0 / $dbu}]
set strap_width 2.2
set strap_step 37.8
set side_count [expr {int(floor(($half_width - $strap_width) / $strap_step))}]
set strap_count [expr {2 * $side_count + 1}]
set strap_offset [expr {$half_width - $side_count * $strap_step}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch [expr {2 * $strap_step}] \
  -spacing [expr {$strap_step - $strap_width}] -offset $strap_offset -number_of_straps $strap_count \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# A and B (R0, MX): their Metal4 supply pins run north-south, so Metal5 straps cross them
define_pdn_grid -macro -name edge_macros -cells RM_IHPSG13_1P_512x64_c2_bm_bist -orient {R0 MX} \
  -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid edge_macros -layer Metal5 -width 2.0 -pitch 22.68 -spacing 9.34 -offset 4.0
add_pdn_connect -grid edge_macros -layers {Metal4 Metal5}
add_pdn_connect -grid edge_macros -layers {Metal5 TopMetal1}

# C and D (R90): their Metal4 pins run east-west under the TopMetal1 straps, which join them
# directly. Metal5 stays free over the column for the nets of C that cross D.
define_pdn_grid -macro -name column_macros -cells RM_IHPSG13_1P_512x64_c2_bm_bist -orient {R90} \
  -grid_over_boundary
add_pdn_connect -grid column_macros -layers {Metal4 TopMetal1}
