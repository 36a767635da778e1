# ----------------------------------------------------------------------------
# power_estimate.tcl: workload power of a layout stage at TT
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set stage         $::env(POWER_STAGE)
set activity_file $::env(POWER_ACTIVITY)
set report_file   $::env(POWER_REPORT)
set typical_libs  $::env(LIB_TYPICAL)

# The open timer runs this script, since the layout tool has no power
# annotation commands, so the stage is read from its DEF.
read_physical_libraries
foreach lib $typical_libs {
  read_liberty $lib
}
read_def $results_dir/$stage.def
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
# Placement estimates came within 0.3% of sign-off's power on release 1.1
# (runs/ run 36), closer than this timer's own extraction, so a routed
# stage may be judged by them too (POWER_WIRES=placement).
set wires [expr {[info exists ::env(POWER_WIRES)] ? $::env(POWER_WIRES) : "auto"}]
if {$routed && $wires ne "placement"} {
  extract_parasitics -ext_model_file $rc_rules_file
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The activity file is the sign-off simulation's, one entry per pin, named
# with dots. A copy of a clock gate takes the activity of the gate that the
# netlist holds. Pins that the file does not name get the activity that the
# timer propagates to them.
set annotated 0
set names 0
set handle [open $activity_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{([-0-9.e+]+) ([-0-9.e+]+)\}$} $line -> name rate duty]} {
    set activity([string map {\\ {}} $name]) [list $rate $duty]
    incr names
  }
}
close $handle
if {$names == 0} {
  error "no activity in $activity_file"
}

# Only the pins that drive a net are set. Every input then takes its net's
# activity, as the simulation gave it.
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  regsub {_copy_\d+\.} $name . name
  if {[info exists activity($name)]} {
    lassign $activity($name) rate duty
    sta::set_power_pin_activity $pin $rate $duty
    incr annotated
  }
}
# Buffers that a layout added below a clock gate switch as the gate's
# output does, which the timer, taking them for clock, would not know.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match $clock_gate_cells [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regsub {_copy_\d+$} $name {} name
  if {![info exists activity($name.GCLK)]} {
    continue
  }
  lassign $activity($name.GCLK) rate duty
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$cell getMaster] getName]]} {
        continue
      }
      set cell_name [string map {\\ {}} [$cell getName]]
      foreach pin {A Y} {
        sta::set_power_pin_activity [get_pins $cell_name/$pin] $rate $duty
      }
      lappend queue [[$cell findITerm Y] getNet]
    }
  }
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists activity($name)]} {
    lassign $activity($name) rate duty
    sta::set_power_input_port_activity $port $rate $duty
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The groups are sign-off's: a cell with a clock on an output is clock, a
# register sequential, a macro its own, and every other cell combinational.
foreach group {clock sequential combinational macro} {
  foreach part {internal switching leakage} {
    set power($group,$part) 0.0
  }
  set cells($group) 0
}
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    continue
  }
  set group combinational
  if {[string match fakeram* $master]} {
    set group macro
  } else {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set group clock
      }
    }
    if {$group ne "clock" && [regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      set group sequential
    }
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set power($group,internal)  [expr {$power($group,internal) + $internal}]
  set power($group,switching) [expr {$power($group,switching) + $switching}]
  set power($group,leakage)   [expr {$power($group,leakage) + $leakage}]
  incr cells($group)
}

set report [open $report_file w]
puts $report "Workload power of $stage at TT (mW), from [file tail $activity_file]; $annotated pins annotated"
puts $report ""
puts $report [format "%-14s %7s %9s %9s %9s %9s" group cells internal switching leakage total]
set logic 0.0
foreach group {clock sequential combinational macro} {
  set total [expr {($power($group,internal) + $power($group,switching) + $power($group,leakage)) * 1e3}]
  puts $report [format "%-14s %7d %9.3f %9.3f %9.3f %9.3f" $group $cells($group) \
    [expr {$power($group,internal) * 1e3}] [expr {$power($group,switching) * 1e3}] \
    [expr {$power($group,leakage) * 1e3}] $total]
  if {$group ne "macro"} {
    set logic [expr {$logic + $total}]
  }
}
puts $report ""
puts $report [format "clock, sequential and combinational together: %.3f mW" $logic]
close $report
puts "power estimate written"
