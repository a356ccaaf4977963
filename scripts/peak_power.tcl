foreach library $::env(CMAP_LIBS) {
  read_liberty $library
}
read_verilog $::env(CMAP_NETLIST)
link_design $::env(CMAP_DESIGN)
read_spef $::env(CMAP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CMAP_SDC)
set_propagated_clock [all_clocks]

# The simulator's SAIF holds nets, not cell pins, so the toggle rate and duty of each net
# under the bench's instance are given to every pin on that net.
proc annotate_nets {file scope} {
  set channel [open $file]
  set blocks {}
  set path {}
  set nanoseconds 0.0
  set found 0
  set missing {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name low high unknown toggles]} {
      if {$path ne $scope} continue
      set net [get_nets -quiet [string map {\\ {}} $name]]
      if {$net eq ""} {
        lappend missing $name
        continue
      }
      set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
      set_power_activity -pins [get_pins -of_objects $net] -density [expr {$toggles / $nanoseconds}] -duty $duty
      incr found
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(\w+)\)} $line -> size unit]} {
      set scale [expr {$size * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
      set nanoseconds [expr {$duration * $scale}]
    } elseif {[regexp {^\((INSTANCE|NET|SAIFILE)\s*(\S*)} $line -> kind name]} {
      lappend blocks $kind
      if {$kind eq "INSTANCE"} {
        lappend path [string map {\\ {}} $name]
      }
    } elseif {$line eq ")"} {
      if {[lindex $blocks end] eq "INSTANCE"} {
        set path [lrange $path 0 end-1]
      }
      set blocks [lrange $blocks 0 end-1]
    } elseif {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|VERSION|DATE|VENDOR)} $line]} {
      continue
    } else {
      error "unread SAIF line: $line"
    }
  }
  close $channel
  if {$nanoseconds <= 0} {
    error "no duration in $file"
  }
  return [list $found $missing $nanoseconds]
}

lassign [annotate_nets $::env(CMAP_SAIF) [split $::env(CMAP_SCOPE) /]] found missing nanoseconds

set report [open $::env(CMAP_REPORT).new w]
puts $report "session $::env(CMAP_DESIGN) $::env(CMAP_SCOPE)"
puts $report [format "saif nets %d missing %d duration_ns %.1f" $found [llength $missing] $nanoseconds]
foreach name [lrange $missing 0 19] {
  puts $report "missing_net $name"
}

with_output_to_variable text {report_activity_annotation}
puts $report "annotation [join [split [string trim $text] \n] { | }]"

# groups in mW: internal, switching, leakage, total
with_output_to_variable text {report_power -digits 6}
set groups 0
foreach line [split $text \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
      -> group internal switching leakage total]} {
    puts $report [format "power %s %.4f %.4f %.4f %.4f" [string tolower $group] \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    incr groups
  }
}
if {$groups != 6} {
  error "report_power gave $groups of 6 groups: $text"
}

report_power -highest_power_instances 20 -digits 6 > $::env(CMAP_REPORT).instances

puts $report end
close $report
file rename -force $::env(CMAP_REPORT).new $::env(CMAP_REPORT)
