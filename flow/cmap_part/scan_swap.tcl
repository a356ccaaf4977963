# Every flip-flop becomes its scan twin before the grid exists. SCD takes the flop's own
# output until the chains are stitched, so shift holds each bit.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

set twin [dict create \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {![dict exists $twin $cell]} {
    if {[$master isSequential] && ![$master isBlock]} {
      dict incr left $cell
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twin $cell]] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {[dict exists $nets Q]} {
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
  } else {
    [$scan_flop findITerm SCD] connect [dict get $nets Q_N]
  }
  incr swapped
}

puts "scan_swap: $swapped flip-flops swapped to scan flip-flops"
dict for {cell count} $left {
  puts "scan_swap: $count sequential cells of $cell left as they are"
}
