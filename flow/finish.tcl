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

set stage_seconds [expr {[clock seconds] - $stage_start}]
puts "finish runtime: $stage_seconds s"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_stage 6_final
write_verilog -remove_cells $netlist_skip_cells $results_dir/6_final.v

report_design_area
