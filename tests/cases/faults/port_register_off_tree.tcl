# ----------------------------------------------------------------------------
# port_register_off_tree.tcl: deliberate test bug, port register off the tree
# ----------------------------------------------------------------------------

# This is a deliberate test bug for the clock check. The register that
# captures s0_tdata[0] is taken off its clock tree leaf and hung on the clk
# root net, so its clock arrives long before the mean of the port registers.

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

read_db $results_dir/5_eco.odb
set block [ord::get_db_block]

# Capture register of the pin, through any input buffer
set queue [list [[$block findBTerm {s0_tdata[0]}] getNet]]
set register ""
while {$register eq "" && [llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set clock_pin ""
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
        set clock_pin $pin
      }
    }
    if {$clock_pin ne ""} {
      set register $inst
      break
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
if {$register eq ""} {
  error "no register captures s0_tdata\[0\]"
}

set root [[$block findBTerm clk] getNet]
puts "[$register getName]: clock pin moved from [[$clock_pin getNet] getName] to [$root getName]"
$clock_pin disconnect
$clock_pin connect $root
write_db $results_dir/5_eco.odb
