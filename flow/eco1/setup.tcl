define_corners slow fast
foreach library $::env(CMAP_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(CMAP_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(CMAP_DB)

set ::clock_tree_built 1
read_sdc $::env(CMAP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# buffers and delay cells pass the function unchanged, so a cone is traced through them
proc is_buffer {inst} {
  string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

proc is_combinational {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  expr {![string match {sg13g2_*df*} [$master getName]] && ![string match {sg13g2_*dl[hl]*} [$master getName]] \
    && ![string match {sg13g2_*lgcp*} [$master getName]]}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the cone list written from the patched synthesis
proc read_cone {path} {
  set channel [open $path]
  set lines {}
  while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

# the net that a changed register's pin takes today: up from the pin through buffers
proc root_net {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# every load below a net, through buffers
proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend loads {*}[leaf_loads [[output_iterm $inst] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# combinational cells from a set of nets up to registers, macros and ports
proc fanin_cone {nets} {
  set cone [dict create]
  set work $nets
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $cone [$inst getName]] || ![is_combinational $inst]} continue
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [$iterm getNet]
      }
    }
  }
  return $cone
}

# the changed registers, their root nets, and the old cone behind them
proc find_sinks {lines} {
  global block
  set roots [dict create]
  foreach line $lines {
    if {[lindex $line 0] ne "sink"} continue
    lassign $line - register pin source
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
      error "ECO: register $register is not in the routed database"
    }
    set net [root_net [$inst findITerm $pin]]
    set new [lindex $source 1]
    if {[dict exists $roots [$net getName]] && [dict get $roots [$net getName] source] ne $new} {
      error "ECO: [$net getName] feeds registers that take different new sources"
    }
    set registers {}
    if {[dict exists $roots [$net getName]]} {
      set registers [dict get $roots [$net getName] registers]
    }
    dict set roots [$net getName] net $net
    dict set roots [$net getName] source $new
    dict set roots [$net getName] registers [linsert $registers end "[$inst getName]/$pin"]
  }

  # a root net must feed only changed register pins, since it will carry the new function
  foreach name [dict keys $roots] {
    set expected [lsort [dict get $roots $name registers]]
    set found [lsort [lmap iterm [leaf_loads [dict get $roots $name net]] {iterm_name $iterm}]]
    if {$found ne $expected} {
      error "ECO: net $name also feeds [llength $found] pins against [llength $expected] changed ones"
    }
  }
  return $roots
}

# old cone cells that drive nothing once the root nets take their new sources
proc dead_cells {roots cone} {
  set dead {}
  dict for {name info} $roots {
    lappend dead [[[dict get $info net] getFirstOutput] getInst]
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $cone {
      if {[lsearch -exact $dead $inst] >= 0} continue
      set live 0
      foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $dead [$iterm getInst]] < 0} {
          set live 1
        }
      }
      if {[[[output_iterm $inst] getNet] getBTerms] ne ""} {
        set live 1
      }
      if {!$live} {
        lappend dead $inst
        set changed 1
      }
    }
  }
  return [lmap inst $dead {$inst getName}]
}
