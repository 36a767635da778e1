# ----------------------------------------------------------------------------
# port_timing.tcl: flat port timing of the hand-off views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set corner      $::env(VIEW_CORNER)
set views_dir   $::env(VIEWS_DIR)
set model_dir   $::env(MODEL_SDC_DIR)
set report_file $::env(PORT_TIMING_REPORT)
set modes       {func mbist shift}
set clocks      {clk ring_clk}

set corner_libs [dict get [list slow $slow_libs typical $::env(LIB_TYPICAL) fast $fast_libs] $corner]
foreach lib $corner_libs {
  read_liberty $lib
}
read_verilog $views_dir/$design_top.v
link_design $design_top
read_spef -name $corner $views_dir/${design_top}_$corner.spef

# The mode files without set_driving_cell, as the block model is written,
# so that every port sees the transition of the model's first index.
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $corner_libs -spef $corner
  read_sdc -mode $mode $model_dir/rpe_${mode}_model.sdc
}

# Times of report_arrival or report_required, by clock
proc clock_times {command pin scene} {
  with_output_to_variable text {$command -scene $scene -digits 3 $pin}
  set times {}
  foreach line [split $text \n] {
    if {[regexp {^\s*\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_min rise_max fall_min fall_max]} {
      dict set times $clock [list $rise_min $rise_max $fall_min $fall_max]
    }
  }
  return $times
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# One line per port and clock, in ps from the clock edge at its port: the
# setup and hold of an input, the late and early clock-to-output time of an
# output, and the late and early insertion delay of a clock.
set report [open $report_file w]
puts $report [format "%-6s %-10s %-16s %-8s %10s %10s" mode kind port clock late early]

foreach mode $modes {
  set_mode $mode
  set scene ${mode}_$corner

  # Input checks. The model leaves the clock uncertainty to its user.
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold  0 [all_clocks]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clocks} {
      continue
    }
    dict for {clock times} [clock_times report_required $port $scene] {
      if {"---" in $times} {
        continue
      }
      lassign $times rise_min rise_max fall_min fall_max
      set period [get_property [get_clocks $clock] period]
      puts $report [format "%-6s %-10s %-16s %-8s %10.3f %10.3f" $mode input $name $clock \
        [expr {$period - min($rise_max, $fall_max)}] [expr {max($rise_min, $fall_min)}]]
    }
  }

  # The model keeps the derates in its checks only. Its delays are derated
  # by its user as cell delays, so the outputs and the clock insertion are
  # measured without derates. Its output tables start at the port's own
  # load, so no load is added.
  unset_timing_derate
  set_load 0 [all_outputs]

  foreach port [all_outputs] {
    set name [get_full_name $port]
    dict for {clock times} [clock_times report_arrival $port $scene] {
      if {"---" in $times} {
        continue
      }
      lassign $times rise_min rise_max fall_min fall_max
      puts $report [format "%-6s %-10s %-16s %-8s %10.3f %10.3f" $mode output $name $clock \
        [expr {max($rise_max, $fall_max)}] [expr {min($rise_min, $fall_min)}]]
    }
  }

  foreach clock $clocks {
    with_output_to_variable text {report_clock_latency -clock $clock -scene $scene -digits 3}
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $text -> early late]} {
      error "no insertion delay of $clock in $scene"
    }
    puts $report [format "%-6s %-10s %-16s %-8s %10.3f %10.3f" $mode insertion $clock $clock $late $early]
  }
}
close $report
