# ----------------------------------------------------------------------------
# floorplan.tcl: outline, macros, pins, taps and supply grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_timing_libraries slow
read_verilog $netlist_file
link_design $design_top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# ----------------------------------------------------------------------------
# Area after the scan swap
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_scan_candidate $inst]} {
    set scan_master [$db findMaster [scan_master_for $inst]]
    set area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The frozen outline. Later RTL changes move the utilization, which the
# floorplan check holds near its target, but not the outline.
lassign $frozen_core core_width core_height

# The outline must also hold the tallest stack, its halo and the south strip,
# and six lanes of two stacks, four halos and a channel each.
set ram256 [$db findMaster fakeram_256x64]
set ram_w  [um [$ram256 getWidth]]
set ram_h  [um [$ram256 getHeight]]

# Lane column minimum
set stack_depth 0.0
foreach column {0 1 2} {
  set stack_depth [snap_up [expr {$stack_depth + $ram_h}] $placement_grid]
}
set min_height [expr {$stack_depth + $macro_halo + $south_strip}]
set min_width  [expr {$egress_width + $lanes * (2 * $ram_w + 4 * $macro_halo + $min_channel)}]

set core_width  [expr {max(round($core_width / $placement_grid) * $placement_grid,
                          [snap_up $min_width $placement_grid])}]
set core_height [expr {max(round($core_height / $placement_grid) * $placement_grid,
                          [snap_up $min_height $placement_grid])}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_llx    $core_margin
set core_lly    $core_margin
set core_urx    [expr {$core_margin + $core_width}]
set core_ury    [expr {$core_margin + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site      $site_name
source $tracks_file
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Instance names carry escaped brackets in the database.
set egress_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name   [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_lane_gen\[(\d+)\]\.u_lane\.u_col_gen\[(\d+)\]\.u_column\.u_sram\.u_macro$} $name -> lane column]
      && $master eq "fakeram_256x64"} {
    set stack_slot($lane,[expr {$column < 3 ? "west,$column" : "east,0"}]) $inst
  } elseif {[regexp {^u_lane_gen\[(\d+)\]\.u_lane\.u_run_fifo\.u_sram\.u_macro$} $name -> lane]
      && $master eq "fakeram_256x64"} {
    set stack_slot($lane,east,1) $inst
  } elseif {[regexp {^u_lane_gen\[(\d+)\]\.u_lane\.u_sel_fifo\.u_sram\.u_macro$} $name -> lane]
      && $master eq "fakeram7_128x64"} {
    set stack_slot($lane,east,2) $inst
  } elseif {[regexp {^u_egress\.u_stage_gen\[(\d+)\]\.u_sram\.u_macro$} $name -> bank]
      && $master eq "fakeram7_64x256"} {
    lappend egress_macros [list $bank $inst]
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[array size stack_slot] != $lanes * 6 || [llength $egress_macros] != 2} {
  error "expected [expr {$lanes * 6}] lane macros and 2 staging macros"
}

# Stacks hang from the north edge, each macro on the 2.16 um grid so that the
# M4 pins of both orientations land on tracks. Macros of a stack are placed
# gap apart.
proc place_stack {x top instances orientation {gap 0.0}} {
  set y [expr {$top + $gap}]
  foreach inst $instances {
    set height [um [[$inst getMaster] getHeight]]
    set y [snap_down [expr {$y - $gap - $height}] $::placement_grid]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
  return $y
}

# Staging banks
set egress_order {}
foreach entry [lsort -integer -index 0 $egress_macros] {
  lappend egress_order [lindex $entry 1]
}
set egress_bottom [place_stack $core_llx $core_ury $egress_order MY]

# Lane columns
set lane_x0    [expr {$core_llx + $egress_width}]
set lane_pitch [snap_down [expr {($core_urx - $lane_x0) / $lanes}] $site_width]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set left  [expr {$lane_x0 + $lane * $lane_pitch}]
  set right [expr {$lane == $lanes - 1 ? $core_urx : $left + $lane_pitch}]
  set west_x [snap_up [expr {$left + $macro_halo}] $site_width]
  set east_x [snap_down [expr {$right - $macro_halo - $ram_w}] $site_width]
  place_stack $west_x $core_ury \
    [list $stack_slot($lane,west,0) $stack_slot($lane,west,1) $stack_slot($lane,west,2)] MY
  # The east stack is 20 um shorter than the west one, so its macros keep
  # both halos between them. Abutted, the router could not reach the top pin
  # of the selection queue under the output-run SRAM.
  place_stack $east_x $core_ury \
    [list $stack_slot($lane,east,0) $stack_slot($lane,east,1) $stack_slot($lane,east,2)] R0 \
    [expr {2 * $macro_halo}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc bus_bits {bus} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    } elseif {[$bterm getName] eq $bus} {
      lappend bits [list 0 $bus]
    }
  }
  if {$bits eq {}} {
    error "no port $bus"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc interleave {first second} {
  set pins {}
  foreach a $first b $second {
    lappend pins $a $b
  }
  return $pins
}

# South edge, west to east
set south_pins [concat \
  [bus_bits m_tdata] [bus_bits m_tkeep] [bus_bits m_tdest] [bus_bits m_tlast] \
  [interleave [bus_bits s0_tdata] [bus_bits s1_tdata]] \
  [interleave [bus_bits s0_tdest] [bus_bits s1_tdest]] \
  [interleave [bus_bits s0_tlast] [bus_bits s1_tlast]] \
  m_tvalid m_tready s0_tvalid s0_tready s1_tvalid s1_tready]

# West edge, south to north
set west_pins [concat \
  clk rst_n ring_clk ring_rst_n \
  [bus_bits ring_op] [bus_bits ring_in] [bus_bits ring_out] ring_busy \
  scan_en [bus_bits scan_in] [bus_bits scan_out] mbist_mode mbist_done mbist_fail]

set pin_step [expr {$core_width / [llength $south_pins]}]
set x [expr {$core_llx + $pin_step / 2}]
foreach pin $south_pins {
  place_pin -pin_name $pin -layer $south_pin_layer -location [list $x 0] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  set x [expr {$x + $pin_step}]
}

# West pins stay below the staging macros, whose M4 blockage would cut them off.
set west_top [expr {$egress_bottom - $macro_halo}]
set pin_step [expr {($west_top - $core_lly) / [llength $west_pins]}]
set y [expr {$core_lly + $pin_step / 2}]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 $y] \
    -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
  set y [expr {$y + $pin_step}]
}

# Every port placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place on the outline"
  }
}

# ----------------------------------------------------------------------------
# Taps and supply grid
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

source [file join [file dirname [info script]] pdn.tcl]

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $reports_dir/floorplan.rpt w]
puts $report [format "%-22s %10.2f x %.2f um" die        $die_width $die_height]
puts $report [format "%-22s %10.2f x %.2f um" core       $core_width $core_height]
puts $report [format "%-22s %10.1f um2" "cell area after swap" $cell_area]
puts $report [format "%-22s %10.1f um2" "macro area"          $macro_area]
puts $report [format "%-22s %10d" "scan flip-flops"           $flop_count]
puts $report [format "%-22s %10.1f %%" utilization            [expr {100 * $utilization}]]
puts $report [format "%-22s %10.2f um" "lane pitch"           $lane_pitch]
close $report

write_stage 1_floorplan
