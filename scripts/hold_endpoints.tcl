# ----------------------------------------------------------------------------
# hold_endpoints.tcl: clocked registers and hold endpoints by mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow timing_scenes.tcl]

set stage       $::env(HOLD_STAGE)
set report_file $::env(HOLD_REPORT)
set modes       {func mbist shift}
set corner      fast

if {![file isfile $results_dir/$stage.odb]} {
  puts stderr "no database $results_dir/$stage.odb"
  exit 1
}

read_corner_libraries
read_db $results_dir/$stage.odb
set ::clock_tree_built 1
read_mode_constraints $modes
source $wire_rc_file
estimate_parasitics -placement

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Clock sources
# ----------------------------------------------------------------------------

# A cell with one input and one output passes the clock on, any other
# driver ends the trace.
proc is_repeater {master} {
  set inputs  0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  return [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
}

# {kind name} of the cell or port that drives a clock net through repeaters,
# where kind is gate, port or the driving cell's master
proc clock_source {net} {
  global source_of
  set key [$net getName]
  if {[info exists source_of($key)]} {
    return $source_of($key)
  }
  set found {none -}
  if {[llength [$net getBTerms]] > 0} {
    set found [list port [[lindex [$net getBTerms] 0] getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match $::clock_gate_cells [$master getName]]} {
      set found [list gate [string map {\\ {}} [$inst getName]]]
    } elseif {[is_repeater $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set found [clock_source [$input getNet]]
        }
      }
    } else {
      set found [list [$master getName] [string map {\\ {}} [$inst getName]]]
    }
    break
  }
  set source_of($key) $found
  return $found
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Macros and clock gates hold sequential arcs too, and neither is counted.
set register_pins {}
foreach kind {edge_triggered level_sensitive} {
  foreach pin [all_registers -$kind -clock_pins] {
    set cell [$pin instance]
    set ref  [get_property $cell ref_name]
    if {$ref in $macro_masters || [string match $clock_gate_cells $ref]} {
      continue
    }
    lappend register_pins $pin
    set register_kind([get_full_name $pin]) $kind
  }
}
if {[llength $register_pins] == 0} {
  error "no register found in $stage"
}

# The database escapes the brackets of instance names, and the timer does not.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]
        && [$iterm getNet] ne "NULL"} {
      set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
      set clock_net($name) [$iterm getNet]
    }
  }
}

set sources [dict create]
foreach pin $register_pins {
  set name [get_full_name $pin]
  if {![info exists clock_net($name)]} {
    error "no clock net on $name in the database"
  }
  lassign [clock_source $clock_net($name)] kind driver
  set gate_of($name) [expr {$kind eq "gate" ? $driver : ""}]
  dict incr sources $kind
}

# ----------------------------------------------------------------------------
# Clock arrival by mode
# ----------------------------------------------------------------------------

# Clocks whose rising source edge reaches the pin, in either direction.
# A data arrival is labelled by its clock as well, so the pin must also
# be on a clock network of the current mode.
proc rising_clocks {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set clocks {}
  if {![sta::is_clock $pin]} {
    return [list {} "not on a clock network\n$text"]
  }
  set number {[-0-9.e]+}
  foreach {match clock} [regexp -all -inline -- \
      "\\((\\S+) \\^\\) (?:r $number:$number|r ---:--- f $number:$number)" $text] {
    lappend clocks $clock
  }
  return [list [lsort -unique $clocks] $text]
}

foreach mode $modes {
  set_mode $mode
  set scene ${mode}_$corner
  foreach pin $register_pins {
    set name [get_full_name $pin]
    lassign [rising_clocks $pin $scene] clocks text
    set arrival($mode,$name) $clocks
    if {[llength $clocks] == 0 && ![info exists lost_sample($mode)]} {
      set lost_sample($mode) [list $name $text]
    }
  }
}

# Gates held open by case analysis, and whether the clock passes them
set gates [get_cells -hierarchical -filter "ref_name =~ $clock_gate_cells"]
foreach mode $modes {
  set_mode $mode
  set open_gates($mode)   {}
  set closed_gates($mode) {}
  foreach gate $gates {
    set name [get_full_name $gate]
    with_output_to_variable text {report_constant $gate}
    if {![regexp -line {^ENA (\S+)} $text -> enable] || ![regexp -line {^SE (\S+)} $text -> test]} {
      error "no logic value of ENA and SE in report_constant of $name:\n$text"
    }
    if {$enable ne "1" && $test ne "1"} {
      continue
    }
    lappend open_gates($mode) $name
    lassign [rising_clocks [get_pins $name/GCLK] ${mode}_$corner] clocks text
    if {[llength $clocks] == 0} {
      lappend closed_gates($mode) $name
    }
  }
}

# ----------------------------------------------------------------------------
# Hold endpoints by mode
# ----------------------------------------------------------------------------

# One path for each endpoint, and enough per group for every endpoint of
# the design, so that the search returns all checked pins.
set path_limit 10000000
set kinds {reg_D reg_SI reg_SE latch_D macro port gate other}

proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [$pin instance]
  set ref  [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  if {$ref in $::macro_masters} {
    return macro
  }
  if {[string match $::clock_gate_cells $ref]} {
    return gate
  }
  set clock_pin [get_full_name $cell]/CLK
  if {[info exists ::register_kind($clock_pin)]} {
    if {$::register_kind($clock_pin) eq "level_sensitive"} {
      return [expr {$port eq "D" ? "latch_D" : "other"}]
    }
    if {$port in {D SI SE}} {
      return reg_$port
    }
  }
  return other
}

foreach mode $modes {
  set_mode $mode
  set scene ${mode}_$corner
  set start [clock seconds]
  set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count $path_limit \
              -endpoint_path_count 1]
  foreach end $ends {
    set pin   [get_property $end endpoint]
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    set name [get_full_name $pin]
    if {[info exists timed($mode,$name)]} {
      set timed($mode,$name) [expr {min($timed($mode,$name), $slack)}]
      continue
    }
    set timed($mode,$name) $slack
    lappend timed_kind($mode,[endpoint_kind $pin]) $name
  }
  set search_time($mode) [expr {[clock seconds] - $start}]
  if {[llength [array names timed $mode,*]] == 0} {
    lappend failures "$mode: no endpoint has a hold check in $scene"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_file w]
puts $report "Hold endpoints of $stage at the $corner corner ($results_dir)"
puts $report ""
puts $report [format "Register clock pins %d, latches among them %d, clock sources %s" \
  [llength $register_pins] [llength [lsearch -all [array get register_kind] level_sensitive]] \
  [lsort -stride 2 $sources]]
puts $report ""

puts $report "Gates held open by case analysis (ENA or SE at 1) out of [llength $gates]"
puts $report [format "%-6s %9s %9s %9s" mode "held open" "clock on" "no clock"]
foreach mode $modes {
  set held [llength $open_gates($mode)]
  set stopped [llength $closed_gates($mode)]
  puts $report [format "%-6s %9d %9d %9d" $mode $held [expr {$held - $stopped}] $stopped]
}
puts $report ""

puts $report "Register clock pins with the rising edge of a clock"
puts $report [format "%-6s %9s %9s %9s %9s %9s" \
  mode "gated" "ungated" "no clock" "of gated" "of ungated"]
foreach mode $modes {
  set counts {gated 0 ungated 0 lost_gated 0 lost_ungated 0}
  foreach pin $register_pins {
    set name  [get_full_name $pin]
    set group [expr {$gate_of($name) ne "" ? "gated" : "ungated"}]
    if {[llength $arrival($mode,$name)] == 0} {
      set group lost_$group
    }
    dict incr counts $group
  }
  dict with counts {
    puts $report [format "%-6s %9d %9d %9d %9d %9d" $mode $gated $ungated \
      [expr {$lost_gated + $lost_ungated}] $lost_gated $lost_ungated]
  }
}
puts $report ""

puts $report "Endpoints with a finite hold slack"
puts $report [format "%-6s %8s %8s %8s %8s %8s %8s %8s %8s %8s %6s" \
  mode {*}$kinds total "search s"]
foreach mode $modes {
  set row {}
  set total 0
  foreach kind $kinds {
    set count [expr {[info exists timed_kind($mode,$kind)] ? [llength $timed_kind($mode,$kind)] : 0}]
    lappend row $count
    incr total $count
  }
  puts $report [format "%-6s %8d %8d %8d %8d %8d %8d %8d %8d %8d %6d" \
    $mode {*}$row $total $search_time($mode)]
}

# Endpoints that func times and another mode does not
foreach mode [lrange $modes 1 end] {
  puts $report ""
  puts $report "Endpoints timed in func and not in $mode"
  foreach kind $kinds {
    if {![info exists timed_kind(func,$kind)]} {
      continue
    }
    set missing {}
    foreach name $timed_kind(func,$kind) {
      if {![info exists timed($mode,$name)]} {
        lappend missing $name
      }
    }
    if {[llength $missing] > 0} {
      puts $report [format "  %-8s %6d  %s" $kind [llength $missing] [lrange [lsort $missing] 0 2]]
    }
  }
}

# Registers without a clock, by gate, with their inputs' timing in func
foreach mode $modes {
  set lost_by_source [dict create]
  foreach pin $register_pins {
    set name [get_full_name $pin]
    if {[llength $arrival($mode,$name)] == 0} {
      set source [expr {$gate_of($name) ne "" ? $gate_of($name) : "(no gate)"}]
      dict lappend lost_by_source $source [file dirname $name]
    }
  }
  if {[dict size $lost_by_source] == 0} {
    continue
  }
  lassign $lost_sample($mode) name text
  puts $report ""
  puts $report "Registers without a clock in $mode, by clock source"
  puts $report "  report_arrival -scene ${mode}_$corner $name:"
  foreach line [split [string trim $text] \n] {
    puts $report "    $line"
  }
  puts $report [format "  %-48s %6s %8s %8s %8s  %s" \
    source regs "D func" "SI func" "timed" "first register"]
  dict for {source cells} $lost_by_source {
    set d_func 0
    set si_func 0
    set d_here 0
    foreach cell $cells {
      foreach {port counter} {D d_func SI si_func} {
        if {[info exists timed(func,$cell/$port)]} {
          incr $counter
        }
      }
      if {[info exists timed($mode,$cell/D)] || [info exists timed($mode,$cell/SI)]} {
        incr d_here
      }
    }
    puts $report [format "  %-48s %6d %8d %8d %8d  %s" \
      $source [llength $cells] $d_func $si_func $d_here [lindex [lsort $cells] 0]]
  }
}

if {[llength $failures] > 0} {
  puts $report ""
  puts $report "FAIL"
  foreach failure [lrange $failures 0 19] {
    puts $report "  $failure"
  }
  if {[llength $failures] > 20} {
    puts $report "  and [expr {[llength $failures] - 20}] more"
  }
} else {
  puts $report ""
  puts $report "PASS"
}
close $report

set status [expr {[llength $failures] > 0}]
puts "hold endpoints of $stage: [expr {$status ? "FAIL" : "PASS"}] ($report_file)"
exit $status
