# ----------------------------------------------------------------------------
# drt.tcl: detailed routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_scenes.tcl]

set modes {func mbist shift}

read_corner_libraries
read_db $results_dir/4_groute.odb
set ::clock_tree_built 1
read_mode_constraints $modes
source $wire_rc_file
set_dont_use $dont_use_cells

set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_file $reports_dir/5_route_drc.rpt
detailed_route \
  -output_drc           $drc_file \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_routing_layer \
  -droute_end_iter      $route_iterations \
  -verbose              1

set stage_seconds [expr {[clock seconds] - $stage_start}]
puts "detailed routing runtime: $stage_seconds s"

# Extraction drops the router's patches, so the results are written first.
write_stage 5_route

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set antenna_count [check_antennas -report_file $reports_dir/5_route_antenna.rpt]
set wiring_faults [tool_wiring_faults]
set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

set report [open $reports_dir/5_route_checks.rpt w]
puts $report [format "%-24s %8d" "router violations"  $violations]
puts $report [format "%-24s %8d" "antenna violations" $antenna_count]
puts $report [format "%-24s %8d" "wiring faults"      $wiring_faults]
close $report

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules_file -for_timing
report_scene_slack $modes $reports_dir/5_route_slack.rpt
report_design_area
