# ----------------------------------------------------------------------------
# place.tcl: global placement, scan chains, repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_timing_libraries slow
read_db $results_dir/1_floorplan.odb
read_sdc $sdc_func
source $wire_rc_file
set_dont_use $dont_use_cells
set_routing_layers \
  -signal $min_signal_layer-$max_routing_layer \
  -clock  $min_clock_layer-$max_routing_layer

set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

# Every port meets a buffer of its own. Sign-off found 137 outputs of run
# 15 and 5 inputs of run 16 wired straight to logic.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# Func holds mbist_mode low by case analysis, so the BIST logic carries no
# slew there. The design rules are repaired once more under the mbist
# constraints: a staging collar's fail logic was left with a 785 ps slew.
set_mode mbist
read_sdc $sdc_mbist
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# New buffers, latches and repairs need their supply pins joined.
global_connect

set stage_seconds [expr {[clock seconds] - $stage_start}]
puts "placement runtime: $stage_seconds s"

write_stage 2_place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area

# Congestion estimate only: the global route is not kept.
set_global_routing_layer_adjustment $min_signal_layer-$max_routing_layer $layer_adjustment
global_route -verbose -allow_congestion -congestion_report_file $reports_dir/place_congestion.rpt
