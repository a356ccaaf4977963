set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

set master [[$block findInst u_part_sw] getMaster]
set part_width [ord::dbu_to_microns [$master getWidth]]
set part_height [ord::dbu_to_microns [$master getHeight]]
set row_height 3.78
set part_rows [expr {int(ceil($part_height / $row_height - 1e-6))}]
set channel_rows [expr {int(floor($::env(PARTITION_CHANNEL) / $row_height + 1e-6))}]

# partition columns either side of the spine
set west_x $core_left
set east_x [expr {$core_left + ceil($part_width / 0.48 - 1e-6) * 0.48 + $::env(SPINE_WIDTH)}]
set south_y $core_bottom
set north_y [expr {$core_bottom + ($part_rows + $channel_rows) * $row_height}]

# the east column is mirrored so that every port edge faces the spine
foreach {name x y orientation} [list \
    u_part_sw $west_x $south_y R0 \
    u_part_nw $west_x $north_y R0 \
    u_part_se $east_x $south_y MY \
    u_part_ne $east_x $north_y MY] {
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [ord::microns_to_dbu $x] - [$box xMin]}] [expr {2 * [ord::microns_to_dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
  utl::info FLW 9003 "$name at ([ord::dbu_to_microns [[$inst getBBox] xMin]], [ord::dbu_to_microns [[$inst getBBox] yMin]]) $orientation"
}

if { $east_x + $part_width > $die_width } {
  utl::error FLW 9001 "partitions overrun the die: [expr {$east_x + $part_width}] against $die_width"
}

# The channel between the partition rows opens only at its ends, so every wire of a cell
# placed in it must leave along it. A soft blockage keeps global placement out; the repeaters
# of the video ports and legalization may still use it.
set south_top [ord::dbu_to_microns [[[$block findInst u_part_sw] getBBox] yMax]]
set north_bottom [ord::dbu_to_microns [[[$block findInst u_part_nw] getBBox] yMin]]
set spine_left [ord::dbu_to_microns [[[$block findInst u_part_sw] getBBox] xMax]]
set spine_right [ord::dbu_to_microns [[[$block findInst u_part_se] getBBox] xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
foreach {left right} [list $core_left $spine_left $spine_right $core_right] {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $south_top] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $north_bottom]]
  $blockage setSoft
}
utl::info FLW 9004 "soft placement blockages over the channel from $south_top to $north_bottom um, spine aside"
