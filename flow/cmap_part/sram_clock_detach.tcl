# The SRAM clock pins leave the clock net before the tree is built, so the tree balances the
# registers alone. post_cts.tcl hangs them on their own early branch from the clock port.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK A_BIST_CLK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      $pin disconnect
      incr detached
    }
  }
}
puts "sram_clock_detach: $detached SRAM clock pins taken off the clock net"
