# supply nets, with the partitions' own pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set spine_left [ord::dbu_to_microns [[[$block findInst u_part_sw] getBBox] xMax]]
set spine_right [ord::dbu_to_microns [[[$block findInst u_part_se] getBBox] xMin]]

# Metal1 rails everywhere, TopMetal1 straps over the spine only. The rails of the channel
# between the partition rows get straps of their own in the trunk script. The spine straps
# are drawn to the die edge so that the rails at the core edge keep their vias, and the
# trunk script cuts them back clear of the supply bars.
set strap_width $::env(SPINE_STRAP_WIDTH)
set strap_step $::env(SPINE_STRAP_STEP)
set strap_margin 6.0
set pair_count [expr {int(floor(($spine_right - $spine_left - 2 * $strap_margin - $strap_width - $strap_step) / (2 * $strap_step))) + 1}]
set strap_span [expr {(2 * $pair_count - 1) * $strap_step + $strap_width}]
set strap_offset [expr {($spine_left + $spine_right - $strap_span) / 2.0 - $core_left}]
define_pdn_grid -name spine -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid spine -layer Metal1 -width 0.44 -followpins

# The strap count is of VDD and VSS pairs. A count of single straps drew as many
# again east of the spine, where they were cut to stubs over the channel rows.
add_pdn_stripe -grid spine -layer TopMetal1 -width $strap_width -pitch [expr {2 * $strap_step}] \
  -spacing [expr {$strap_step - $strap_width}] -offset $strap_offset -number_of_straps $pair_count \
  -extend_to_boundary
add_pdn_connect -grid spine -layers {Metal1 TopMetal1}
