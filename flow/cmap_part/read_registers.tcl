# The read registers of each macro are moved beside the A_DOUT pin that feeds them, just past
# the halo, once global placement has spread the rest. A_DOUT then drives a short wire, and the
# 0.9 ns left after the access is not spent on the way. Detailed placement legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap_x [expr {round(($::env(CMAP_HALO_X) + 8.0) * $dbu)}]
set gap_y [expr {round(($::env(CMAP_HALO_Y) + 8.0) * $dbu)}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {(?:^|[./])u_mem_([abcd])[./]} [$inst getName] -> letter]} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX R90}} {
    error "read_registers: u_mem_$letter has orientation $orient"
  }

  set moved 0
  foreach pin [$inst getITerms] {
    if {![string match {A_DOUT*} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    lassign [$pin getAvgXY] - pin_x pin_y

    # the registers that this pin reaches, through buffers and inverters
    set nets [list [$pin getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master [$cell getMaster]
        if {[$master isSequential]} {
          set width [$master getWidth]
          switch $orient {
            R0 { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMin] - $gap_y}] }
            MX { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMax] + $gap_y}] }
            R90 { set x [expr {[$box xMax] + $gap_x}]; set y $pin_y }
          }
          $cell setLocation [expr {int($x)}] [expr {int($y)}]
          $cell setPlacementStatus PLACED
          incr moved
        } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  puts "read_registers: $moved registers moved to the pin edge of u_mem_$letter"
}
