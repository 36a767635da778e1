# ----------------------------------------------------------------------------
# eco.tcl: timing repair on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_scenes.tcl]

set modes {func mbist shift}

read_corner_libraries
read_db $results_dir/5_route.odb
set ::clock_tree_built 1
read_mode_constraints $modes
source $wire_rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers \
  -signal $min_signal_layer-$max_routing_layer \
  -clock  $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_routing_layer $layer_adjustment

# ----------------------------------------------------------------------------
# Timing before repair
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules_file -for_timing
report_scene_slack $modes $reports_dir/5_eco_before_slack.rpt
report_design_area

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Master and place of every cell
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Pins of every signal net
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set block        [ord::get_db_block]
set stage_start  [clock seconds]
set cells_before [cell_states $block]
set nets_before  [net_pins $block]

global_route -start_incremental
repair_design_all_nets -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------

# Every cell that repair left where it was is locked, so that the legalizer
# moves only new and resized cells and the routes of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[list $master [$inst getLocation] [$inst getOrient]] eq [dict get $cells_before $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement
check_placement -verbose

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------

# Each added, resized or moved cell is listed with its master before and after.
set cells_after   [cell_states $block]
set changed_cells {}
set counts        [dict create added 0 resized 0 moved 0 removed 0]
set report [open $reports_dir/5_eco_changes.rpt w]
puts $report [format "%-8s %-28s %-28s %s" change before after cell]
dict for {name state} $cells_after {
  set master [lindex $state 0]
  if {![dict exists $cells_before $name]} {
    set change added
    set previous -
  } else {
    set previous [lindex [dict get $cells_before $name] 0]
    if {$master ne $previous} {
      set change resized
    } elseif {$state ne [dict get $cells_before $name]} {
      set change moved
    } else {
      continue
    }
  }
  dict incr counts $change
  dict set changed_cells $name 1
  puts $report [format "%-8s %-28s %-28s %s" $change $previous $master $name]
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    dict incr counts removed
    puts $report [format "%-8s %-28s %-28s %s" removed [lindex $state 0] - $name]
  }
}
close $report
puts "eco cells: [join [lmap {change count} $counts {list $count $change}] {, }]"

# A net is routed again when its pins changed or one of its cells changed.
set changed_nets {}
dict for {name pins} [net_pins $block] {
  set changed [expr {![dict exists $nets_before $name] || $pins ne [dict get $nets_before $name]}]
  foreach pin $pins {
    if {$changed} {
      break
    }
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set changed [dict exists $changed_cells $cell]
  }
  if {$changed} {
    lappend changed_nets $name
  }
}
puts "eco nets: [llength $changed_nets] routed again"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set congestion_file $reports_dir/5_eco_congestion.rpt
if {[catch {global_route -end_incremental -congestion_report_file $congestion_file} message]} {
  puts "global routing overflows after repair: $message"
  puts "see $congestion_file"
  exit 1
}

set drc_file $reports_dir/5_eco_drc.rpt
detailed_route \
  -output_drc           $drc_file \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_routing_layer \
  -droute_end_iter      $route_iterations \
  -verbose              1
global_connect

set stage_seconds [expr {[clock seconds] - $stage_start}]
puts "eco runtime: $stage_seconds s"

write_stage 5_eco

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set antenna_count [check_antennas -report_file $reports_dir/5_eco_antenna.rpt]
set wiring_faults [tool_wiring_faults]
set channel [open $drc_file]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

set report [open $reports_dir/5_eco_checks.rpt w]
puts $report [format "%-24s %8d" "router violations"  $violations]
puts $report [format "%-24s %8d" "antenna violations" $antenna_count]
puts $report [format "%-24s %8d" "wiring faults"      $wiring_faults]
close $report

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules_file -for_timing
report_scene_slack $modes $reports_dir/5_eco_slack.rpt
report_design_area

if {$violations > 0 || $wiring_faults > 0} {
  error "eco routing left $violations router violations and $wiring_faults wiring faults"
}
