# ----------------------------------------------------------------------------
# cts.tcl: clock trees, timing repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_scenes.tcl]

read_corner_libraries
read_db $results_dir/2_place.odb
set ::clock_tree_built 0
read_mode_constraints func
source $wire_rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers \
  -signal $min_signal_layer-$max_routing_layer \
  -clock  $min_clock_layer-$max_routing_layer

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set stage_start [clock seconds]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc is_clock_gate {inst} {
  return [string match $::clock_gate_cells [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![is_clock_gate $inst]
                && [$inst findITerm CLK] ne "NULL"}]
}

# Registers below a clock net, through buffers and clock gates
proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {[is_clock_gate $inst]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Left on clk, the SRAMs would get a macro tree of their own, clocked well
# before the registers. Their pins are taken off here and joined to the
# register tree once it stands.
set clk_net   [[$block findBTerm clk] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clk_net} {
      error "SRAM [$inst getName] is not clocked by clk"
    }
    $pin disconnect
    lappend sram_pins $pin
  }
}

# ----------------------------------------------------------------------------
# clk trunk
# ----------------------------------------------------------------------------

# The root is carried from the clk pin on the west edge to the middle of the
# south strip. There the trunk splits east and west, and every later split
# has equal wire and the same cell on both sides, so that the taps keep
# their balance at every corner.
proc trunk_cell {name x y input_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $::clock_trunk_cell] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_cells $inst
  return $net
}

set core       [$block getCoreArea]
set core_llx   [expr {[$core xMin] / double($dbu)}]
set core_lly   [expr {[$core yMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set trunk_y    [expr {$core_lly + $south_strip / 2}]
set middle_x   [expr {$core_llx + $core_width / 2}]
set tap_pitch  [expr {$core_width / $clock_taps}]
set trunk_cells {}

source [file join [file dirname [info script]] gate_copies.tcl]
set clk_sinks  [$clk_net getITerms]

# Root line
lassign [center [lindex [[$block findBTerm clk] getBPins] 0]] pin_x pin_y
set net [trunk_cell clock_root $core_llx [expr {max($pin_y, $core_lly)}] $clk_net]
set line_steps [expr {int(ceil(($middle_x - $core_llx) / $clock_line_step))}]
for {set step 1} {$step < $line_steps} {incr step} {
  set x [expr {$core_llx + $step * ($middle_x - $core_llx) / $line_steps}]
  set net [trunk_cell clock_line_$step $x $trunk_y $net]
}
set level_nets [list [trunk_cell clock_split $middle_x $trunk_y $net]]

# Splits
for {set count 2} {$count <= $clock_taps} {set count [expr {$count * 2}]} {
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$core_llx + ($index + 0.5) * $core_width / $count}]
    set name [expr {$count == $clock_taps ? "clock_tap_$index" : "clock_split_${count}_$index"}]
    lappend nets [trunk_cell $name $x $trunk_y [lindex $level_nets [expr {$index / 2}]]]
  }
  set level_nets $nets
}
set tap_nets $level_nets
if {[llength $tap_nets] != $clock_taps} {
  error "clock_taps ($clock_taps) is not a power of two"
}

# Each register and gate joins the tap of its column.
foreach sink $clk_sinks {
  lassign [center [$sink getInst]] x y
  set tap [expr {min($clock_taps - 1, max(0, int(($x - $core_llx) / $tap_pitch)))}]
  $sink disconnect
  $sink connect [lindex $tap_nets $tap]
}

detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_cells {$inst getName}]

# The trunk's delay is mostly wire, about 400 um of it from the pin to each
# tap, so its nets are kept on the upper horizontal and vertical layers and
# widened. Every trunk net gets the same rule, so the branches stay matched.
set trunk_nets [concat [list [$clk_net getName]] \
                       [lmap inst $trunk_cells {[[$inst findITerm Y] getNet] getName}]]
lassign $clock_trunk_layers low_layer high_layer
create_ndr -name clock_trunk \
  -width   [list $low_layer:$high_layer *$clock_trunk_width] \
  -spacing [list $low_layer:$high_layer *$clock_trunk_spacing]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
tool_net_layers $trunk_nets $low_layer $high_layer

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Gated branches are built first, so that the trees of the taps see the
# delay behind each gate and balance it against the other registers.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_tree_cells \
  {*}[tool_clock_tree_options]

# The taps, and ring_clk from its pin on the west edge
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets {$net getName}] ring_clk] \
  -buf_list $clock_tree_cells {*}[tool_clock_tree_options]

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------

# Leaf buffers that drive ungated registers
set leaves {}
set queue $tap_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set driver  ""
  set reaches 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[is_register $inst]} {
      set reaches 1
    } elseif {![is_clock_gate $inst]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  if {$reaches && $driver ne ""} {
    lappend leaves [list {*}[center $driver] $driver]
  }
}

# An SRAM clock pin loads its net like some forty registers, so each SRAM
# gets a leaf buffer of its own, a copy of the nearest leaf buffer on the
# same parent net. The SRAM is then clocked with the registers beside it.
foreach pin $sram_pins {
  lassign [center $pin] x y
  set nearest ""
  set distance 1e30
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y inst
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest  $inst
    }
  }
  set source_net [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $sram_clock_lead} {incr level} {
    set parent [[$source_net getFirstOutput] getInst]
    if {[string match clock_* [$parent getName]]} {
      break
    }
    set source_net [[$parent findITerm A] getNet]
  }
  set name   clock_sram_[lsearch -exact $sram_pins $pin]
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
}

# ----------------------------------------------------------------------------
# Ingress pin registers ahead of the mean
# ----------------------------------------------------------------------------

# The ingress ports have a minimum input delay of 0 from the mean clock
# arrival, so a pin register clocked after the mean needs hold padding on its
# port path. With port_clock_lead set, the pin registers of each leaf move to
# a copy of the leaf buffer fed that many levels higher.
proc pin_registers {port_pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match $port_pattern [$bterm getName]]} {
      continue
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {[llength [[$inst getMaster] getMTerms]] <= 4 && [$inst findITerm Y] ne "NULL"} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

if {$port_clock_lead > 0} {
  set by_leaf [dict create]
  foreach pattern {s0_t* s1_t*} {
    foreach inst [pin_registers $pattern] {
      set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$leaf eq "NULL" || [string match clock_* [[$leaf getInst] getName]]} {
        continue
      }
      dict lappend by_leaf [[$leaf getInst] getName] $inst
    }
  }
  set moved 0
  dict for {leaf_name registers} $by_leaf {
    set leaf       [$block findInst $leaf_name]
    set source_net [[$leaf findITerm A] getNet]
    for {set level 1} {$level < $port_clock_lead} {incr level} {
      set parent [[$source_net getFirstOutput] getInst]
      if {[string match clock_* [$parent getName]]} {
        break
      }
      set source_net [[$parent findITerm A] getNet]
    }
    set name   clock_pin_[incr pin_leaves]
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach inst $registers {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
      incr moved
    }
  }
  puts "pin registers moved ahead: $moved on [dict size $by_leaf] leaves"
}
detailed_placement

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

# Pads are chained ahead of a tree cell, so that the cell still drives the
# tree that was sized for it. A pad behind the cell drove up to 120 um of
# tree wire and left 87 to 113 ps of slew on it.
# The tree cells are kept from repair, so their pins are moved with that
# lifted for the move alone.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc add_pad {cell master name} {
  set input_net  [[$cell findITerm A] getNet]
  set output_net [odb::dbNet_create $::block ${name}_net]
  $output_net setSigType CLOCK
  move_pin [$cell findITerm A] $output_net
  set pad [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $pad setLocation {*}[$cell getLocation]
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $input_net
  [$pad findITerm Y] connect $output_net
  return $pad
}

proc remove_pad {pad} {
  set input_net  [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm Y] getNet]
  [$pad findITerm A] disconnect
  [$pad findITerm Y] disconnect
  foreach iterm [$output_net getITerms] {
    move_pin $iterm $input_net
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
}

# Arrival at the first cell below a driver, midway as for registers
proc tree_arrival {driver clock corner} {
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    with_output_to_variable text {report_arrival -scene func_$corner -digits 6 [get_pins $name]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
      error "no arrival of $clock at $name"
    }
    return [expr {($early + $late) / 2.0}]
  }
  error "[$driver getName] drives nothing"
}

proc worst_error {errors} {
  return [tcl::mathfunc::max {*}[lmap {corner value} $errors {expr {abs($value)}}]]
}

# Adds pads ahead of a tree cell while one of them brings the delays still
# wanted at the corners (errors) closer to zero. Each cell is tried in place
# and taken out again, and the best one stays. Returns the pads and the
# delays left.
proc pad_chain {cell clock errors name} {
  foreach corner $::timing_corners {
    set start($corner) [tree_arrival $cell $clock $corner]
  }
  set pads {}
  while {1} {
    set best_master ""
    set best_errors $errors
    foreach master $::clock_pad_cells {
      set pad [add_pad $cell $master ${name}_trial]
      set trial {}
      foreach corner $::timing_corners {
        set shift [expr {[tree_arrival $cell $clock $corner] - $start($corner)}]
        dict set trial $corner [expr {[dict get $errors $corner] - $shift}]
      }
      remove_pad $pad
      if {[worst_error $trial] < [worst_error $best_errors]} {
        set best_master $master
        set best_errors $trial
      }
    }
    if {$best_master eq ""} {
      return [list $pads $errors]
    }
    lappend pads [add_pad $cell $best_master ${name}_[llength $pads]]
    foreach corner $::timing_corners {
      set start($corner) [tree_arrival $cell $clock $corner]
    }
    set errors $best_errors
  }
}

proc mean_latency {latencies {registers ""}} {
  if {$registers eq ""} {
    set values [dict values $latencies]
  } else {
    set values [lmap inst $registers {dict get $latencies [string map {\\ {}} [$inst getName]]}]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The tree builder balances each tap on its own, so the taps end at
# different latencies. Pads ahead of the earlier taps bring each one to the
# latest tap, judged at both corners at once.
estimate_parasitics -placement
foreach corner $timing_corners {
  set latency($corner) [register_latencies [get_clocks clk] func_$corner]
  set target($corner) -1e30
}
for {set tap 0} {$tap < $clock_taps} {incr tap} {
  set registers [registers_below [lindex $tap_nets $tap]]
  set tap_registers($tap) [llength $registers]
  foreach corner $timing_corners {
    set tap_latency($tap,$corner) [mean_latency $latency($corner) $registers]
    set target($corner) [expr {max($target($corner), $tap_latency($tap,$corner))}]
  }
}

set pads {}
for {set tap 0} {$tap < $clock_taps} {incr tap} {
  set errors {}
  foreach corner $timing_corners {
    dict set errors $corner [expr {$target($corner) - $tap_latency($tap,$corner)}]
  }
  lassign [pad_chain [$block findInst clock_tap_$tap] clk $errors clock_pad_$tap] \
    tap_pads($tap) tap_error($tap)
  set pads [concat $pads $tap_pads($tap)]
}

# In shift the tester drives both clocks in phase, and the crossings
# between them are timed, so ring_clk is padded to the mean latency of clk.
# Left earlier, every ring byte read by a lane would need about 150 ps of
# hold padding.
set ring_root [[lindex [[[$block findBTerm ring_clk] getNet] getITerms] 0] getInst]
if {![string match BUF* [[$ring_root getMaster] getName]]} {
  error "ring_clk has no root buffer"
}
foreach corner $timing_corners {
  set clk_latency($corner)  [mean_latency [register_latencies [get_clocks clk] func_$corner]]
  set ring_latency($corner) [mean_latency [register_latencies [get_clocks ring_clk] func_$corner]]
  dict set ring_errors $corner [expr {$clk_latency($corner) - $ring_latency($corner)}]
}
lassign [pad_chain $ring_root ring_clk $ring_errors clock_ring_pad] ring_pads ring_error
set pads [concat $pads $ring_pads]

detailed_placement
if {[llength $pads] > 0} {
  set_dont_touch [lmap inst $pads {$inst getName}]
}

# Balance report
set report [open $reports_dir/3_cts_balance.rpt w]
puts $report "Mean register latency before padding, pads added and delay still wanted (ps)"
puts $report ""
puts $report [format "%-9s %9s %8s %8s %5s %8s %8s" \
  tree registers slow fast pads "slow" "fast"]
for {set tap 0} {$tap < $clock_taps} {incr tap} {
  puts $report [format "%-9s %9d %8.1f %8.1f %5d %8.1f %8.1f" clk/$tap $tap_registers($tap) \
    $tap_latency($tap,slow) $tap_latency($tap,fast) [llength $tap_pads($tap)] \
    [dict get $tap_error($tap) slow] [dict get $tap_error($tap) fast]]
}
puts $report [format "%-9s %9d %8.1f %8.1f %5d %8.1f %8.1f" ring_clk \
  [dict size [register_latencies [get_clocks ring_clk] func_slow]] \
  $ring_latency(slow) $ring_latency(fast) [llength $ring_pads] \
  [dict get $ring_error slow] [dict get $ring_error fast]]
close $report

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_restitch.tcl]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port delays follow the tree, so every mode is read again now that it
# stands. Each mode is timed at both corners, and shift brings the hold of
# the scan paths and lockup latches into the repair.
set modes {func mbist shift}
set ::clock_tree_built 1
read_mode_constraints $modes
estimate_parasitics -placement
report_scene_slack $modes $reports_dir/3_cts_tree_slack.rpt

# Each scan input drives its chain head through a buffer of its own, so that
# hold repair can pad the path behind the port. The port net alone was left
# unrepaired, 80 ps short at SS in shift.
foreach port [get_ports scan_in] {
  set name [get_full_name $port]
  regexp {\[(\d+)\]} $name -> index
  insert_buffer -net [get_nets $name] -buffer_cell $scan_input_buffer \
    -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index
}

repair_timing -setup -setup_margin $cts_setup_margin

# The platform bars the delay cells with its other weak cells. Hold repair
# takes them, since they pad the many short scan paths with fewer cells.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $hold_setup_margin
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose

# New buffers need their supply pins joined.
global_connect

set stage_seconds [expr {[clock seconds] - $stage_start}]
puts "clock tree runtime: $stage_seconds s"

write_stage 3_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_scene_slack $modes $reports_dir/3_cts_slack.rpt
report_cts -out_file $reports_dir/3_cts_tree.rpt
report_design_area
