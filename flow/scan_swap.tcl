# ----------------------------------------------------------------------------
# scan_swap.tcl: flip-flops to scan flip-flops
# ----------------------------------------------------------------------------

# swapMaster refuses masters with more terminals, so each flip-flop is
# rebuilt under its own name with D, CLK and QN on their old nets. SI and SE
# stay open until the chains are stitched after global placement.
set block      [ord::get_db_block]
set flip_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_candidate $inst]} {
    lappend flip_flops $inst
  }
}

foreach inst $flip_flops {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    lappend nets $pin [$iterm getNet]
  }
  set scan_master [[ord::get_db] findMaster [scan_master_for $inst]]
  $inst rename ${name}__old
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
}

puts "scan swap: [llength $flip_flops] flip-flops now $scan_cell"
