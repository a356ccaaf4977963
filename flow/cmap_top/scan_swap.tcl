set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# the TAP holds test_mode through shift, so its registers stay out of the chains
set unscanned {}
foreach cell [all_registers -clock tck] {
  dict set unscanned [[sta::sta_to_db_inst $cell] getName] 1
}

set swaps {}
foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scanned
  dict set swaps $plain [[ord::get_db] findMaster $scanned]
}

set count 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if { ![dict exists $swaps $plain] || [dict exists $unscanned [$inst getName]] } {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [dict get $swaps $plain] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }

  # each flop shifts its own output until the chains are stitched
  set own_output [expr {[dict exists $connections Q] ? [dict get $connections Q] : [dict get $connections Q_N]}]
  [$inst findITerm SCD] connect $own_output
  [$inst findITerm SCE] connect $scan_enable
  incr count
}
puts "scan flops: $count swapped, [dict size $unscanned] on tck left alone"
