# ----------------------------------------------------------------------------
# grt.tcl: global routing and repair on the global routes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_scenes.tcl]

set modes {func mbist shift}

read_corner_libraries
read_db $results_dir/3_cts.odb
set ::clock_tree_built 1
read_mode_constraints $modes
source $wire_rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers \
  -signal $min_signal_layer-$max_routing_layer \
  -clock  $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_routing_layer $layer_adjustment

set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# A route that still overflows stops the flow here, with the congestion
# report written, since detailed routing would not close it.
set congestion_file $reports_dir/4_groute_congestion.rpt
if {[catch {global_route -verbose -congestion_report_file $congestion_file} message]} {
  puts "global routing overflows: $message"
  puts "see $congestion_file"
  exit 1
}

estimate_parasitics -global_routing
report_scene_slack $modes $reports_dir/4_groute_unrepaired_slack.rpt

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design_all_nets -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $hold_setup_margin
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose
global_connect
if {[catch {global_route -end_incremental -congestion_report_file $congestion_file} message]} {
  puts "global routing overflows after repair: $message"
  puts "see $congestion_file"
  exit 1
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A route that ends is free of overflow on the real tracks. The congestion
# report still lists the gcell edges over the capacity left after the layer
# adjustment.
set congested 0
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  set congested [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}

# The platform's technology LEF may carry no antenna rules, and then there
# is nothing to repair.
set antenna_count [check_antennas -report_file $reports_dir/4_groute_antenna.rpt]

set report [open $reports_dir/4_groute_checks.rpt w]
puts $report [format "%-36s %8d" "gcell edges over adjusted capacity" $congested]
puts $report [format "%-36s %8d" "antenna violations"                 $antenna_count]
close $report

set stage_seconds [expr {[clock seconds] - $stage_start}]
puts "global routing runtime: $stage_seconds s"

write_stage 4_groute
write_guides $results_dir/4_groute.guide

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_scene_slack $modes $reports_dir/4_groute_slack.rpt
report_design_area
