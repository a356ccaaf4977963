foreach word $argv {
  set split [string first = $word]
  if {$split < 1} {
    error "synth.tcl: expected name=value, got '$word'"
  }
  dict set option [string range $word 0 $split-1] [string range $word $split+1 end]
}
foreach name {top files liberty netlist reports} {
  if {![dict exists $option $name] || [dict get $option $name] eq ""} {
    error "synth.tcl: $name= is required"
  }
}
foreach {name default} {threads 1 macro_liberty {} block_liberty {} lef {} sdc {} sdc_dir {} parameters {} dont_use {} effort medium keep {}} {
  if {![dict exists $option $name]} {
    dict set option $name $default
  }
}
set reports [dict get $option reports]
file mkdir $reports

set_thread_count [dict get $option threads]

# libraries: standard cells first, since the first sets the units
foreach library [dict get $option liberty] {
  read_liberty $library
}
foreach library [dict get $option macro_liberty] {
  read_liberty $library
}

# hardened blocks stay instances of their own Liberty cell
set boxes {}
foreach library [dict get $option block_liberty] {
  read_liberty $library
  set channel [open $library]
  set text [read $channel]
  close $channel
  foreach {- cell} [regexp -all -inline {\mcell\s*\(\s*"?([A-Za-z_][A-Za-z0-9_$]*)"?\s*\)} $text] {
    lappend boxes -blackbox $cell
  }
}

if {[llength [dict get $option lef]]} {
  read_lef {*}[dict get $option lef]
}
if {[llength [dict get $option dont_use]]} {
  set_dont_use [dict get $option dont_use]
}

# registers keep their names, places and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach pair [dict get $option parameters] {
  lappend parameters -parameter $pair
}
read_rtl -top [dict get $option top] {*}$parameters {*}$boxes {*}[dict get $option files]

# keep=all keeps every module, for a breakdown of cells by unit; the netlist for layout is flat
if {[dict get $option keep] eq "all"} {
  set_keep_hierarchy -all
} elseif {[llength [dict get $option keep]]} {
  set_keep_hierarchy {*}[dict get $option keep]
}

set read_dir {}
if {[dict get $option sdc_dir] ne ""} {
  set read_dir [list -read_dir [dict get $option sdc_dir]]
}
foreach constraints [dict get $option sdc] {
  read_sdc {*}$read_dir $constraints
}

synthesize -effort [dict get $option effort] -stages $reports/stages

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record $reports/registers.txt
write_netlist [dict get $option netlist]
