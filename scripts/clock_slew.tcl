# ----------------------------------------------------------------------------
# clock_slew.tcl: clock slew at the register pins at TT
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set stage       $::env(CLOCK_STAGE)
set report_file $::env(CLOCK_SLEW_REPORT)

foreach lib $::env(LIB_TYPICAL) {
  read_liberty $lib
}
read_db $results_dir/$stage.odb
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $wire_rc_file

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

# Largest rise or fall slew at a pin
proc pin_slew {pin} {
  with_output_to_variable text {report_slews -digits 2 $pin}
  set values [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split $text \n] end-1]]
  if {[llength $values] == 0} {
    set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  }
  if {[llength $values] == 0} {
    error "no slew read at [get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$values]
}

# ----------------------------------------------------------------------------
# Clock pins of the registers and gates, behind a gate or not
# ----------------------------------------------------------------------------

# A clock pin is behind a gate when a clock gate's output drives its net
# through buffers. Each is judged against the specification's limit.
set gated_nets [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
    lappend queue [[$inst findITerm GCLK] getNet]
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  dict set gated_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}

foreach group {gated ungated} {
  set worst($group) 0.0
  set worst_pin($group) "-"
  set count($group) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm clk]
  } else {
    set iterm [$inst findITerm CLK]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set group [expr {[dict exists $gated_nets [[$iterm getNet] getName]] ? "gated" : "ungated"}]
  set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
  set slew [pin_slew [get_pins $name]]
  incr count($group)
  if {$slew > $worst($group)} {
    set worst($group) $slew
    set worst_pin($group) $name
  }
}
if {$count(gated) == 0 || $count(ungated) == 0} {
  error "no clock pin found behind a gate or outside one"
}

set failed 0
set report [open $report_file w]
puts $report "Clock slew at the clock pins of $stage at TT, limit $clock_slew_limit ps"
puts $report ""
puts $report [format "%-8s %7s %9s  %s" pins count "worst ps" "worst pin"]
foreach group {gated ungated} {
  puts $report [format "%-8s %7d %9.1f  %s" $group $count($group) $worst($group) $worst_pin($group)]
  if {$worst($group) > $clock_slew_limit} {
    set failed 1
  }
}
puts $report ""
puts $report [expr {$failed ? "FAIL" : "PASS"}]
close $report
puts "clock slew of $stage: [expr {$failed ? "FAIL" : "PASS"}] ($report_file)"
exit $failed
