# ----------------------------------------------------------------------------
# clock_report.tcl: clock skew, insertion delay and port-register spread
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow timing_scenes.tcl]

set stage        $::env(CLOCK_STAGE)
set report_file  $::env(CLOCK_REPORT)
set spread_limit [expr {[info exists ::env(CLOCK_SPREAD_LIMIT)]
                        ? $::env(CLOCK_SPREAD_LIMIT) : $port_spread_limit}]
set modes        {func mbist shift}

read_corner_libraries
read_db $results_dir/$stage.odb
set ::clock_tree_built 1
read_mode_constraints $modes
source $wire_rc_file

# Routed wires are extracted, and placed cells estimated.
set block  [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $rc_rules_file -for_timing
} else {
  estimate_parasitics -placement
}

set failures {}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# A register or a macro ends the search, and so does a clock gate.
proc is_stop {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc is_input_signal {iterm} {
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"}]
}

# Clock sources and pins held by case analysis start no port path.
set quiet_ports $static_ports
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend quiet_ports [get_full_name $source]
  }
}

set port_registers [dict create]

# The database escapes the brackets of instance names, and the timer does not.
# Forward from the inputs
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $quiet_ports
      && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
array unset seen
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[info exists seen($net)]} {
    continue
  }
  set seen($net) 1
  foreach iterm [$net getITerms] {
    if {![is_input_signal $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_stop $inst]} {
      if {![[$inst getMaster] isBlock]} {
        dict set port_registers [string map {\\ {}} [$inst getName]] 1
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# Backward from the outputs
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
array unset seen
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[info exists seen($net)]} {
    continue
  }
  set seen($net) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_stop $inst]} {
      if {![[$inst getMaster] isBlock]} {
        dict set port_registers [string map {\\ {}} [$inst getName]] 1
      }
      continue
    }
    foreach input [$inst getITerms] {
      if {[is_input_signal $input] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}

if {[dict size $port_registers] == 0} {
  error "no register found on a port path"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_file w]
puts $report "Clock tree of $stage"
puts $report [format "Limit %.1f ps from the mean arrival" $spread_limit]
puts $report ""
puts $report [format "%-6s %-9s %-5s %6s %8s %8s %8s %7s %6s %8s  %s" \
  mode clock corner sinks min mean max skew ports spread "farthest port register"]

foreach mode $modes {
  set_mode $mode
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner $timing_corners {
      set latencies [register_latencies $clock ${mode}_$corner]
      if {[dict size $latencies] == 0} {
        puts $report [format "%-6s %-9s %-5s %6d  no register reached" $mode $name $corner 0]
        lappend failures "$mode $name $corner: no register"
        continue
      }
      set values [dict values $latencies]
      set least  [tcl::mathfunc::min {*}$values]
      set most   [tcl::mathfunc::max {*}$values]
      set mean   [mean_of $values]
      set clock_mean($mode,$name,$corner) $mean

      set ports  0
      set spread 0.0
      set worst  "-"
      dict for {register latency} $latencies {
        if {![dict exists $port_registers $register]} {
          continue
        }
        incr ports
        set offset [expr {$latency - $mean}]
        if {abs($offset) > abs($spread)} {
          set spread $offset
          set worst  $register
        }
      }

      puts $report [format "%-6s %-9s %-5s %6d %8.1f %8.1f %8.1f %7.1f %6d %+8.1f  %s" \
        $mode $name $corner [llength $values] $least $mean $most [expr {$most - $least}] \
        $ports $spread $worst]
      if {$ports == 0} {
        lappend failures "$mode $name $corner: no port register"
      } elseif {abs($spread) > $spread_limit} {
        lappend failures [format "%s %s %s: port register %s is %+.1f ps from the mean" \
          $mode $name $corner $worst $spread]
      }
    }
  }
}

# SRAM clock pins against the registers' mean, negative when they lead
puts $report ""
puts $report [format "%-6s %-5s %6s %8s %8s %8s" mode corner srams least mean most]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [get_pins [string map {\\ {}} [$inst getName]]/clk]
  }
}
foreach mode $modes {
  set_mode $mode
  foreach corner $timing_corners {
    set mean $clock_mean($mode,clk,$corner)
    set offsets {}
    foreach pin $sram_pins {
      with_output_to_variable text {report_arrival -scene ${mode}_$corner -digits 6 $pin}
      if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
        lappend failures "$mode $corner: no clock at [get_full_name $pin]"
        continue
      }
      lappend offsets [expr {($early + $late) / 2.0 - $mean}]
    }
    if {[llength $offsets] > 0} {
      puts $report [format "%-6s %-5s %6d %+8.1f %+8.1f %+8.1f" $mode $corner [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [mean_of $offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
}

if {[llength $failures] > 0} {
  puts $report ""
  puts $report "FAIL"
  foreach failure $failures {
    puts $report "  $failure"
  }
} else {
  puts $report ""
  puts $report "PASS"
}
close $report

set status [expr {[llength $failures] > 0}]
puts "clock report of $stage: [expr {$status ? "FAIL" : "PASS"}] ($report_file)"
exit $status
