# ----------------------------------------------------------------------------
# finish.tcl: fillers, supply connections and final results
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/5_eco.odb

set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# SRAM pin ends
# ----------------------------------------------------------------------------

# The deck's M4 end-to-end spacing, which the LEF's rules do not hold
source [file join [file dirname [info script]] pin_ends.tcl]
set stripe_end_spacing 0.040
lassign [pull_back_sram_pin_ends $macro_masters M4 $stripe_end_spacing] near_pins moved_ends faults
if {[llength $faults] > 0 || $moved_ends < $near_pins} {
  error "SRAM pin ends: $moved_ends of $near_pins wire ends moved, [llength $faults] left"
}

set stage_seconds [expr {[clock seconds] - $stage_start}]
puts "finish runtime: $stage_seconds s"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_stage 6_final
write_verilog -remove_cells $netlist_skip_cells $results_dir/6_final.v

report_design_area
