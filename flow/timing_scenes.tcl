# ----------------------------------------------------------------------------
# timing_scenes.tcl: modes, corners and clock arrival after the tree
# ----------------------------------------------------------------------------

# Both corners of every cell. The slow files come first, since the first
# file read sets the units.
proc read_corner_libraries {} {
  set done {}
  foreach lib [concat $::slow_libs $::fast_libs] {
    if {$lib ni $done} {
      read_liberty $lib
      lappend done $lib
    }
  }
}

# One scene for each mode and corner, named mode_corner. A mode's scenes
# exist before its constraints are read, so that the port delays find the
# registers' mean arrival at every corner. The caller sets
# ::clock_tree_built, which the constraints read.
proc read_mode_constraints {modes} {
  foreach mode $modes {
    set_mode $mode
    set scenes [lmap scene [sta::scenes] {$scene name}]
    foreach corner $::timing_corners {
      if {"${mode}_$corner" ni $scenes} {
        define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs]
      }
    }
    read_sdc -mode $mode [set ::sdc_$mode]
  }
  set_mode [lindex $modes 0]
}

# Setup at the slow corner and hold at the fast one, in every mode
proc report_scene_slack {modes file} {
  set report [open $file w]
  puts $report [format "%-6s %-10s %10s %12s %10s %12s" \
    mode scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach mode $modes {
    foreach corner $::timing_corners {
      set scene ${mode}_$corner
      puts $report [format "%-6s %-10s %10.1f %12.1f %10.1f %12.1f" $mode $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
  close $report
}

# Latency of every rising-edge register of a clock in one scene, midway
# between early and late arrival. Macros and clock gates are no sinks.
proc register_latencies {clock scene} {
  set name [get_name $clock]
  set rise [lindex [$clock waveform] 0]
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $::macro_masters} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp "\\($name \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
      error "no arrival of $name at [get_full_name $pin] in $scene"
    }
    dict set latencies [get_name $cell] [expr {($early + $late) / 2.0 - $rise}]
  }
  return $latencies
}

# Design-rule repair of every net. Each mode holds the static ports by case
# analysis, and the repair skips constant nets, so the scan enable tree was
# never repaired: sign-off, which checks constant nets too, found 33 pins of
# it over the slew limit at SS in run 17. The ports are freed in func for the
# repair and held low again after it, as the func constraints hold them.
proc repair_design_all_nets {args} {
  set_mode func
  foreach port $::static_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design {*}$args
  foreach port $::static_ports {
    set_case_analysis 0 [get_ports $port]
  }
}
