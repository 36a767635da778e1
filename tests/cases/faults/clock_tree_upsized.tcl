# ----------------------------------------------------------------------------
# clock_tree_upsized.tcl: deliberate test bug, clock tree of the largest cells
# ----------------------------------------------------------------------------

# This is a deliberate test bug for the power goal. Every buffer of the
# clock network becomes a BUFx24 and every clock gate an ICGx8DC in the
# final database, which keeps the function and raises the clock power. The
# goal on the clock, sequential and combinational power must fail on it.

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

read_db $results_dir/6_final.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# The tree builder's buffers are named clkbuf_*, the trunk's clock_*.
set buffer [$db findMaster BUFx24_ASAP7_75t_L]
set gate   [$db findMaster ICGx8DC_ASAP7_75t_R]
set swapped 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  # The trunk's cells are marked untouchable, which a change of master
  # refuses, so the mark is taken off first.
  if {[string match ICG* $master]} {
    $inst setDoNotTouch 0
    $inst swapMaster $gate
    incr swapped
  } elseif {[string match BUF* $master] && [regexp {^(clkbuf_|clock_)} $name]} {
    $inst setDoNotTouch 0
    $inst swapMaster $buffer
    incr swapped
  }
}
if {$swapped == 0} {
  error "no clock buffer or gate found"
}
puts "clock cells made the largest: $swapped"
write_db  $results_dir/6_final.odb
write_def $results_dir/6_final.def
