# IDCODE bits 28 and 29 rewired through one spare group: bit 28 is cleared and bit 29 set
# where the capture-select net is high, and every other state of their registers is kept
read_db $::env(CMAP_DB)
set block [ord::get_db_block]
set out $::env(CMAP_OUT)

# plan
set registers {}
set spares {}
set moved_loads {}
set channel [open $::env(CMAP_PLAN)]
while {[gets $channel line] >= 0} {
  switch -- [lindex $line 0] {
    register {
      dict set registers [lindex $line 1] [lindex $line 2]
    }
    select {
      set select_name [lindex $line 1]
    }
    spare {
      dict set spares [lindex $line 1] [lindex $line 2]
    }
    moved {
      lappend moved_loads [list [lindex $line 1] [lindex $line 2]]
    }
  }
}
close $channel
if {[dict size $registers] != 2 || [dict size $spares] < 4 || ![info exists select_name]} {
  error "ECO edit: the plan names [dict size $registers] registers, [dict size $spares] spares and [info exists select_name] select nets"
}

proc find {kind name} {
  set object [[ord::get_db_block] find$kind $name]
  if {$object eq "NULL"} {
    error "ECO edit: $kind $name is not in the routed top"
  }
  return $object
}

set select [find Net $select_name]
set register_28 [find Inst [dict get $registers 28]]
set register_29 [find Inst [dict get $registers 29]]
set old_28 [[$register_28 findITerm D] getNet]
set old_29 [[$register_29 findITerm D] getNet]
set inverter_28 [find Inst [dict get $spares inv_0]]
set nor_28 [find Inst [dict get $spares nor2_0]]
set nor_29 [find Inst [dict get $spares nor2_1]]
set inverter_29 [find Inst [dict get $spares inv_1]]
set used [list $inverter_28 $nor_28 $nor_29 $inverter_29]
if {[dict exists $spares buf4_0]} {
  set buffer [find Inst [dict get $spares buf4_0]]
  lappend used $buffer
}

# the spares' inputs leave their ties; each tie net that loses a pin is a changed net
set changed [dict create]
foreach inst $used {
  if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
    error "ECO edit: [$inst getName] is not a fixed spare"
  }
  $inst setDoNotTouch 0
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal]} continue
    set tie [$pin getNet]
    if {$tie eq "NULL" || ![string match spare_*_low_* [$tie getName]]} {
      error "ECO edit: [$inst getName]/[[$pin getMTerm] getName] is not on a tie net"
    }
    dict set changed [$tie getName] $tie
    $tie setDoNotTouch 0
    $pin disconnect
    $tie setDoNotTouch 1
  }
}

# new nets from the spares' outputs
proc new_net {name driver {pin Y}} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  [$driver findITerm $pin] connect $net
  return $net
}

# The select net is at the library's fanout of 8, so a spare buffer takes the two new loads
# and as many of its nearest loads as keep both nets within it.
set select_load $select
if {[info exists buffer]} {
  [$buffer findITerm A] connect $select
  set select_load [new_net eco2_select $buffer X]
  foreach load $moved_loads {
    lassign $load inst_name pin_name
    set pin [[find Inst $inst_name] findITerm $pin_name]
    if {[$pin getNet] ne $select} {
      error "ECO edit: $inst_name/$pin_name is not on the select net"
    }
    $pin disconnect
    $pin connect $select_load
  }
}

# bit 28: D = old & !select
[$inverter_28 findITerm A] connect $old_28
set bit_28_inverted [new_net eco2_bit28_inverted $inverter_28]
[$nor_28 findITerm A] connect $bit_28_inverted
[$nor_28 findITerm B] connect $select_load
set bit_28 [new_net eco2_bit28 $nor_28]
[$register_28 findITerm D] disconnect
[$register_28 findITerm D] connect $bit_28

# bit 29: D = old | select
[$nor_29 findITerm A] connect $old_29
[$nor_29 findITerm B] connect $select_load
set bit_29_inverted [new_net eco2_bit29_inverted $nor_29]
[$inverter_29 findITerm A] connect $bit_29_inverted
set bit_29 [new_net eco2_bit29 $inverter_29]
[$register_29 findITerm D] disconnect
[$register_29 findITerm D] connect $bit_29

foreach net [list $old_28 $old_29 $select $select_load $bit_28_inverted $bit_28 $bit_29_inverted $bit_29] {
  dict set changed [$net getName] $net
}
foreach inst $used {
  $inst setDoNotTouch 1
}

# the changed nets lose their wires; no cell is added, removed, moved or resized
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $out/changes.txt w]
foreach inst [concat $used [list $register_28 $register_29]] {
  lassign [$inst getLocation] x y
  set kind [expr {[string match spare_* [$inst getName]] ? "rewired" : "register"}]
  puts $channel [format "%s %s %s %.2f %.2f" $kind [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $channel

set channel [open $out/changed.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
puts "ECO edit: [dict size $changed] nets change their pins: [lsort [dict keys $changed]]"
write_db $out/1_edit.odb
write_def $out/edit.def
