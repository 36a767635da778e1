# ----------------------------------------------------------------------------
# clock_levels.tcl: clk insertion delay by level of the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow timing_scenes.tcl]

set stage       $::env(CLOCK_STAGE)
set report_file $::env(CLOCK_LEVELS_REPORT)

read_corner_libraries
read_db $results_dir/$stage.odb
set ::clock_tree_built 1
read_mode_constraints func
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

# ----------------------------------------------------------------------------
# Arrival at a pin
# ----------------------------------------------------------------------------

# Midway between early and late, as the clock check takes it
proc arrival {pin_name corner} {
  with_output_to_variable text {report_arrival -scene func_$corner -digits 6 [get_pins $pin_name]}
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "no arrival of clk at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc input_of {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}

proc output_of {inst} {
  foreach name {Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock output"
}

# ----------------------------------------------------------------------------
# Path of each register back to the clk pin
# ----------------------------------------------------------------------------

# Level of a cell on the clock path, from its name and master
proc level_of {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  }
  if {[regexp {^clock_(root|line_\d+)$} $name]} {
    return line
  }
  if {[regexp {^clock_split} $name]} {
    return split
  }
  if {[regexp {^clock_tap_\d+$} $name]} {
    return tap
  }
  if {[regexp {^clock_pad_\d+_\d+$} $name]} {
    return pad
  }
  if {[regexp {^clock_sram_} $name]} {
    return sram
  }
  return tree
}

# Cells from the register up to the clk pin, nearest first
proc path_up {iterm} {
  set cells {}
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return $cells
    }
    lappend cells $driver
    set iterm [input_of $driver]
  }
}

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set path [path_up $clock_pin]
  if {[llength $path] == 0 || [[lindex $path end] getName] ne "clock_root"} {
    continue
  }
  lappend registers [list $clock_pin $path]
}

# ----------------------------------------------------------------------------
# Delay of each level
# ----------------------------------------------------------------------------

# A level's delay on one path runs from the output of the cell before it to
# the output of its own last cell, so that the wire into a level counts with
# it. The clk pin to the root's output counts with the line.
set levels {line split tap pad tree gate below register}
foreach corner $timing_corners {
  foreach level $levels {
    set total($corner,$level) 0.0
  }
  set gated($corner) 0
  set count($corner) 0
}
foreach corner $timing_corners {
  array unset cached
  foreach entry $registers {
    lassign $entry clock_pin path
    set previous 0.0
    set seen_gate 0
    set steps {}
    foreach inst [lreverse $path] {
      set level [level_of $inst]
      if {$level eq "tree" && $seen_gate} {
        set level below
      }
      if {$level eq "gate"} {
        set seen_gate 1
      }
      set key [$inst getName]
      if {![info exists cached($key)]} {
        set cached($key) [arrival [pin_name [output_of $inst]] $corner]
      }
      lappend steps $level $cached($key)
    }
    set latency [arrival [pin_name $clock_pin] $corner]
    lappend steps register $latency
    foreach {level value} $steps {
      set total($corner,$level) [expr {$total($corner,$level) + $value - $previous}]
      set previous $value
    }
    incr gated($corner) $seen_gate
    incr count($corner)
  }
}

if {[llength $registers] == 0} {
  error "no register of $stage is reached from clock_root"
}

set report [open $report_file w]
puts $report "clk insertion delay at the registers by level, $stage, func, mean over [llength $registers] registers (ps)"
puts $report ""
puts $report [format "%-10s %8s %8s" level slow fast]
foreach level $levels {
  puts $report [format "%-10s %8.1f %8.1f" $level \
    [expr {$total(slow,$level) / $count(slow)}] [expr {$total(fast,$level) / $count(fast)}]]
}
set sum_slow 0.0
set sum_fast 0.0
foreach level $levels {
  set sum_slow [expr {$sum_slow + $total(slow,$level) / $count(slow)}]
  set sum_fast [expr {$sum_fast + $total(fast,$level) / $count(fast)}]
}
puts $report [format "%-10s %8.1f %8.1f" total $sum_slow $sum_fast]
puts $report ""
puts $report "registers behind a clock gate: $gated(slow)"
close $report
puts "clock levels written"
