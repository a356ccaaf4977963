# clock arrival at every register, clock cells and levels of the tree; sourced after
# report_stage.tcl has read the design, parasitics and constraints
proc clock_depth { iterm } {
  set depth 0
  while 1 {
    set net [$iterm getNet]
    if { $net eq "NULL" } { return $depth }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { return $depth }
    set inst [$driver getInst]
    set input ""
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK} } {
        set input $pin
      }
    }
    if { $input eq "" } { return $depth }
    incr depth
    set iterm $input
  }
}

set block [ord::get_db_block]
set clock_report [open $::env(CMAP_CLOCK_REPORT) w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach corner {slow fast} {
    set least inf
    set most -inf
    set total 0.0
    set count 0
    set worst ""
    foreach pin [get_pins -hierarchical */CLK] {
      set cell [get_cells -of_objects $pin]
      if { ![get_property [get_lib_cells -of_objects $cell] is_sequential] } continue
      if { [string match "*slgcp*" [get_name [get_lib_cells -of_objects $cell]]] } continue
      with_output_to_variable arrival [list report_arrival -scene $corner -digits 4 $pin]
      if { ![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late] } continue
      if { ![string is double -strict $early] || ![string is double -strict $late] } continue
      set time [expr {($early + $late) / 2.0}]
      set total [expr {$total + $time}]
      incr count
      set least [expr {min($least, $time)}]
      if { $time > $most } {
        set most $time
        set worst [get_full_name $pin]
      }
    }
    if { $count } {
      puts $clock_report [format "clock %s %s registers %d arrival min %.3f mean %.3f max %.3f at %s" \
        $name $corner $count $least [expr {$total / $count}] $most $worst]
    }
  }
}

# clock pins of hardened partitions
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL" } continue
  foreach corner {slow fast} {
    with_output_to_variable arrival [list report_arrival -scene $corner -digits 4 [get_pins [$inst getName]/clk]]
    if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late] } {
      puts $clock_report [format "clock pin %s/clk %s arrival %.3f" [$inst getName] $corner [expr {($early + $late) / 2.0}]]
    }
  }
}

set cells {}
set deepest 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$pin isOutputSignal] } continue
    dict incr cells $master
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin ne "NULL" && [string match "*df*" $master] } {
    set deepest [expr {max($deepest, [clock_depth $clock_pin])}]
  }
}
dict for {master count} $cells {
  puts $clock_report "clock cells $master $count"
}
puts $clock_report "clock levels at most $deepest"
close $clock_report
