foreach library $::env(CMAP_LIBS) {
  read_liberty $library
}

# one level alone, or both with the partition's hierarchy kept for its parasitics
set level $::env(CMAP_LEVEL)
set partitions {u_part_nw u_part_ne u_part_sw u_part_se}
if {$level eq "part"} {
  read_verilog $::env(CMAP_PART_NETLIST)
  link_design cmap_part
  read_spef $::env(CMAP_PART_SPEF)
} elseif {$level eq "top"} {
  read_verilog $::env(CMAP_TOP_NETLIST)
  link_design cmap_top
  read_spef $::env(CMAP_TOP_SPEF)
} else {
  read_verilog $::env(CMAP_PART_NETLIST)
  read_verilog $::env(CMAP_TOP_NETLIST)
  link_design -hier cmap_top
  read_spef $::env(CMAP_TOP_SPEF)
  foreach part $partitions {
    read_spef -path $part $::env(CMAP_PART_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $::env(CMAP_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(CMAP_REPORT).new w]
puts $report "session $level $::env(CMAP_CORNER) $::env(CMAP_SDC)"

# sequential data pins: every D of a flip-flop or latch, the scan inputs, and at the top the
# partitions' scan inputs, which are hierarchical pins in the flat session
set flat [expr {$level eq "flat" ? "-hierarchical" : ""}]
set sequential [get_cells {*}$flat -quiet -filter "is_sequential == 1"]
set scan_ports {}
if {$level eq "top"} {
  set scan_ports [get_pins [lmap part $partitions { string cat $part /scan_in* }]]
}
foreach pin [concat [get_pins -quiet -of_objects $sequential -filter "direction == input"] $scan_ports] {
  set port [get_property $pin lib_pin_name]
  if {$port ni {D SCD} && ![string match scan_in* $port]} continue
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set kind data
  if {[string match *dllrq* $master]} {
    set kind lockup
  } elseif {$port eq "SCD" || [string match scan_in* $port]} {
    set kind scan_input
  }
  set select ""
  if {$kind eq "data" && $port eq "D"} {
    set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SCE"]
    if {$enable ne ""} {
      set select [sta::pin_sim_logic_value $enable]
    }
  }
  puts $report [format "pin %s %s %s %s %s" [get_full_name $pin] $master $port $kind \
    [expr {$select eq "" ? "-" : $select}]]
}

# worst hold path at every endpoint, and from ring_clk registers alone
proc endpoints {tag args} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint {*}$args] {
    puts $::report [format "%s %s %.4f" $tag [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    incr count
  }
  puts $::report "$tag count $count"
}
endpoints hold
set ring_registers [all_registers -clock ring_clk]
if {[llength $ring_registers]} {
  endpoints ring_hold -from $ring_registers
}

puts $report end
close $report
file rename -force $::env(CMAP_REPORT).new $::env(CMAP_REPORT)
