# ----------------------------------------------------------------------------
# derate_classes.tcl: derate cost on the worst path of each endpoint class
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow timing_scenes.tcl]

set stage       [expr {[info exists ::env(DERATE_STAGE)] ? $::env(DERATE_STAGE) : "5_eco"}]
set report_file $::env(DERATE_REPORT)
set path_dir    [file join $reports_dir derate_paths]
set modes       {func mbist shift}
set database    $results_dir/$stage.odb

if {![file isfile $database]} {
  error "no database $database"
}

read_corner_libraries
read_db $database
set ::clock_tree_built 1
read_mode_constraints $modes
source $wire_rc_file
extract_parasitics -ext_model_file $rc_rules_file -for_timing

file mkdir $path_dir
set failures {}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# The values of the common constraints, set again after each nominal pass
set derated {cell {0.95 1.05} net {0.95 1.05} macro {0.90 1.10}}
set nominal {cell {1.0 1.0}   net {1.0 1.0}   macro {1.0 1.0}}

proc set_derates {factors} {
  lassign [dict get $factors cell] early late
  set_timing_derate -early $early -cell_delay
  set_timing_derate -late  $late  -cell_delay
  lassign [dict get $factors net] early late
  set_timing_derate -early $early -net_delay
  set_timing_derate -late  $late  -net_delay
  lassign [dict get $factors macro] early late
  foreach master $::macro_masters {
    set_timing_derate -early $early -cell_delay [get_lib_cells */$master]
    set_timing_derate -late  $late  -cell_delay [get_lib_cells */$master]
  }
}

# ----------------------------------------------------------------------------
# Endpoint sets
# ----------------------------------------------------------------------------

set scan_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] \
                 -filter "lib_pin_name == SI"]
lappend scan_pins {*}[get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ DLL*"] \
                        -filter "lib_pin_name == D"]
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] \
                 -filter "direction == input && lib_pin_name != clk"]
set clk_data_pins [get_pins [all_registers -clock clk -data_pins] -filter "lib_pin_name == D"]
set clk_registers [all_registers -clock clk]
set input_ports   [all_inputs -no_clocks]

set mbist_pattern {(^|\.)(u_mbist|u_sram)\.}
set mbist_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[regexp $mbist_pattern [get_full_name $cell]]} {
    lappend mbist_cells $cell
  }
}

foreach {name pins} [list scan $scan_pins sram $sram_pins data $clk_data_pins port $input_ports \
                       mbist $mbist_cells] {
  if {[llength $pins] == 0} {
    error "no $name endpoints found"
  }
}

set scan_names [dict create]
foreach pin $scan_pins {
  dict set scan_names [get_full_name $pin] 1
}
set sram_names [dict create]
foreach pin $sram_pins {
  dict set sram_names [get_full_name $pin] 1
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set classes {"scan input" "SRAM input pin" "input port path" ring "MBIST only" "same tap" "across taps"}

# Modes in which a class must have paths. Elsewhere a class is reported
# where the timer finds paths of it.
set expected {
  "scan input"      shift
  "SRAM input pin"  {func mbist}
  "input port path" func
  ring              func
  "MBIST only"      mbist
  "same tap"        func
  "across taps"     func
}

# Tap above a cell's clock pin, through buffers and clock gates: the tap
# number, ring for ring_clk, or an empty string.
proc tap_of {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set iterm ""
  foreach candidate [$inst getITerms] {
    if {[[$candidate getMTerm] getSigType] eq "CLOCK" && [$candidate isInputSignal]} {
      set iterm $candidate
      break
    }
  }
  if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set steps 0
  while {[incr steps] < 100} {
    set net [$iterm getNet]
    if {[info exists ::tap_cache([$net getName])]} {
      return $::tap_cache([$net getName])
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      set tap ""
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "ring_clk"} {
          set tap ring
        }
      }
      set ::tap_cache([$net getName]) $tap
      return $tap
    }
    if {[regexp {^clock_tap_(\d+)$} [$driver getName] -> number]} {
      set ::tap_cache([$net getName]) $number
      return $number
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Class of a path end, in the order of the cell census: the first rule that
# holds wins. A path that no rule takes is kept with its reason.
proc path_class {end} {
  set start  [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set finish_name [get_full_name $finish]
  if {[dict exists $::scan_names $finish_name]} {
    return [list "scan input" ""]
  }
  if {[dict exists $::sram_names $finish_name]} {
    return [list "SRAM input pin" ""]
  }
  if {[get_property $start is_port]} {
    return [list "input port path" ""]
  }
  set clocks [list [get_name [get_property $end startpoint_clock]] \
                   [get_name [get_property $end endpoint_clock]]]
  if {"ring_clk" in $clocks} {
    return [list ring ""]
  }
  if {[get_property $finish is_port]} {
    return [list "" "register to output port"]
  }
  set launch  [$start instance]
  set capture [$finish instance]
  if {[regexp $::mbist_pattern [get_full_name $launch]]
      && [regexp $::mbist_pattern [get_full_name $capture]]} {
    return [list "MBIST only" ""]
  }
  set launch_tap  [tap_of $launch]
  set capture_tap [tap_of $capture]
  if {![string is integer -strict $launch_tap] || ![string is integer -strict $capture_tap]} {
    return [list "" "register on clk outside the taps"]
  }
  if {$launch_tap == $capture_tap} {
    return [list "same tap" ""]
  }
  return [list "across taps" ""]
}

# Candidate path ends of a class, worst first
proc candidates {class scene side} {
  set common [list -path_delay $side -scenes $scene -endpoint_path_count 1 -sort_by_slack]
  switch -- $class {
    "scan input" {
      set ends [find_timing_paths {*}$common -group_path_count 50 -to $::scan_pins]
    }
    "SRAM input pin" {
      set ends [find_timing_paths {*}$common -group_path_count 50 -to $::sram_pins]
    }
    "input port path" {
      set ends [find_timing_paths {*}$common -group_path_count 100 -from $::input_ports]
    }
    ring {
      set ring_clock [get_clocks ring_clk]
      set ends [concat \
        [find_timing_paths {*}$common -group_path_count 100 -from $ring_clock] \
        [find_timing_paths {*}$common -group_path_count 100 -to $ring_clock]]
      set ends [lsort -command {apply {{a b} {
        expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] ? 1 : 0}}}} $ends]
    }
    "MBIST only" {
      set ends [find_timing_paths {*}$common -group_path_count 50 -from $::mbist_cells \
                  -to $::mbist_cells]
    }
    default {
      set ends [find_timing_paths {*}$common -group_path_count 200 -from $::clk_registers \
                  -to $::clk_data_pins]
      set ends [lrange $ends 0 199]
    }
  }
  return $ends
}

# ----------------------------------------------------------------------------
# One path, again
# ----------------------------------------------------------------------------

# The same pins and edges, from the launching cell (or port) to the endpoint
proc path_args {end side scene} {
  set points  [get_property $end points]
  set options [list -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  set first [lindex $points 0]
  set edge  [expr {[$first edge] eq "^" ? "rise" : "fall"}]
  if {[get_property [$first pin] is_port]} {
    lappend options -${edge}_from [$first pin]
  } else {
    lappend options -from [[$first pin] instance] -${edge}_through [$first pin]
  }
  foreach point [lrange $points 1 end-1] {
    set edge [expr {[$point edge] eq "^" ? "rise" : "fall"}]
    lappend options -${edge}_through [$point pin]
  }
  set last [lindex $points end]
  set edge [expr {[$last edge] eq "^" ? "rise" : "fall"}]
  lappend options -${edge}_to [$last pin]
  return $options
}

proc end_slack {args} {
  set ends [find_timing_paths {*}$args]
  if {[llength $ends] != 1} {
    error "[llength $ends] paths where one was asked for"
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Slack, clock latencies at the two registers and the CRPR credit, read from
# the expanded report. A latency is empty where the path has no clock edge
# (a max delay that ignores the clock latency).
proc read_report {text start_name} {
  set part launch
  set edges {}
  set marks(launch) {}
  set marks(capture) {}
  set crpr 0.0
  set slack ""
  set number {(-?[0-9]+\.[0-9]+)}
  foreach line [split $text \n] {
    if {[regexp "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)" $line -> value]} {
      set slack $value
    } elseif {$part eq "done"} {
      continue
    } elseif {[regexp {data arrival time\s*$} $line]} {
      set part capture
    } elseif {[regexp {data required time\s*$} $line]} {
      set part done
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)" $line -> \
                 delay time]} {
      dict set edges $part $time
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock reconvergence pessimism" $line -> delay]} {
      set crpr [expr {abs($delay)}]
    } elseif {[regexp "^\\s*$number\\s+$number\\s+\[\\^v\]\\s+(.*\\S)\\s*$" $line -> \
                 delay time description]} {
      lappend marks($part) [list $time $description]
    }
  }
  if {![string is double -strict $slack]} {
    error "no slack read from the report of a path from $start_name"
  }

  set launch ""
  set index -1
  foreach mark $marks(launch) {
    incr index
    if {[lindex [split [lindex $mark 1]] 0] eq $start_name} {
      break
    }
  }
  if {$index < 0 || [lindex [split [lindex $marks(launch) $index 1]] 0] ne $start_name} {
    error "start point $start_name not found in its report"
  }
  if {[dict exists $edges launch]} {
    foreach mark [lreverse [lrange $marks(launch) 0 [expr {$index - 1}]]] {
      lassign $mark time description
      if {$description ne "input external delay"} {
        set launch [expr {$time - [dict get $edges launch]}]
        break
      }
    }
  }
  set capture ""
  if {[dict exists $edges capture] && [llength $marks(capture)] > 0} {
    set capture [expr {[lindex $marks(capture) end 0] - [dict get $edges capture]}]
  }
  return [dict create slack $slack launch $launch capture $capture crpr $crpr]
}

# Last clock pin shared by the launch and capture clock paths
proc branch_point {end} {
  set launch  [lreverse [lmap pin [[$end path] pins] {get_full_name $pin}]]
  set capture [$end target_clk_path]
  if {$capture eq "NULL" || $capture eq ""} {
    return "-"
  }
  set capture [lreverse [lmap pin [$capture pins] {get_full_name $pin}]]
  set shared "-"
  foreach a $launch b $capture {
    if {$a ne $b} {
      break
    }
    set shared $a
  }
  return $shared
}

proc report_path {options file start_name} {
  with_output_to_variable text {report_checks {*}$options -format full_clock_expanded -digits 3}
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  return [read_report $text $start_name]
}

# ----------------------------------------------------------------------------
# Worst paths by mode
# ----------------------------------------------------------------------------

# Setup at the slow corner, hold at both
set checks {{setup max slow} {hold min fast} {hold min slow}}

set rows       {}
set missing    {}
set unclassed  [dict create]
set split      [dict create]
set start_time [clock seconds]

foreach mode $modes {
  set_mode $mode
  set found {}
  foreach check $checks {
    lassign $check check_name side corner
    set scene ${mode}_$corner
    set register_ends {}
    foreach class $classes {
      if {$class eq "across taps" && [llength $register_ends] > 0} {
        set ends $register_ends
      } else {
        set ends [candidates $class $scene $side]
      }
      if {$class eq "same tap"} {
        set register_ends $ends
      }
      set chosen ""
      foreach end $ends {
        lassign [path_class $end] label reason
        if {$label eq ""} {
          set path "[get_full_name [get_property $end startpoint]] ->"
          append path " [get_full_name [get_property $end endpoint]]"
          dict set unclassed $path $reason
        }
        if {$class eq "same tap"} {
          dict incr split "$scene $check_name [expr {$label eq "" ? "unclassed" : $label}]"
        }
        if {$label eq $class && $chosen eq ""} {
          set chosen $end
          if {$class ni {"same tap" "across taps"}} {
            break
          }
        }
      }
      if {$chosen eq ""} {
        if {$mode in [dict get $expected $class]} {
          lappend failures "$class, $mode: no $check_name path at $corner among [llength $ends]"
        }
        lappend missing [list $class $mode $check_name $corner [llength $ends]]
        continue
      }
      set options [path_args $chosen $side $scene]
      set slack [expr {[$chosen slack] * 1e12}]
      set again [end_slack {*}$options]
      if {abs($again - $slack) > 0.01} {
        error [format "%s, %s %s %s: path found again at %.3f ps, not %.3f" \
                 $class $mode $check_name $corner $again $slack]
      }
      set start_name [get_full_name [get_property $chosen startpoint]]
      set tag [string map {" " _} "${mode}_${class}_${check_name}_$corner"]
      set on [report_path $options $path_dir/$tag.derated.rpt $start_name]
      if {abs([dict get $on slack] - $slack) > 0.01} {
        error "$tag: report slack [dict get $on slack] against $slack"
      }
      lappend found [list $class $check_name $corner $options $start_name \
        [get_full_name [get_property $chosen endpoint]] [branch_point $chosen] $on $tag $slack]
    }
  }

  # Same paths with every derate at 1, then the constraints' derates again
  set_derates $nominal
  set measured {}
  foreach entry $found {
    lassign $entry class check_name corner options start_name end_name branch on tag slack
    set off [report_path $options $path_dir/$tag.nominal.rpt $start_name]
    lappend measured [linsert $entry end $off]
  }
  set_derates $derated
  foreach entry $measured {
    lassign $entry class check_name corner options start_name end_name branch on tag slack off
    set again [end_slack {*}$options]
    if {abs($again - $slack) > 0.01} {
      error [format "%s: %.3f ps after the derates were set again, %.3f before" $tag $again $slack]
    }
    lappend rows [list $class $mode $check_name $corner $on $off $branch $start_name $end_name]
  }
}
set search_time [expr {[clock seconds] - $start_time}]

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

set_mode func
set clk_clock [get_clocks clk]
foreach corner $timing_corners {
  set latencies [register_latencies $clk_clock func_$corner]
  set values [dict values $latencies]
  set insertion($corner) [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set sinks($corner) [llength $values]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc ps {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set report [open $report_file w]
puts $report "Derates on the worst path of each endpoint class, $stage"
puts $report [format "Derates of the constraints, early/late: cells %s/%s, nets %s/%s, SRAM macros %s/%s" \
  {*}[dict get $derated cell] {*}[dict get $derated net] {*}[dict get $derated macro]]
puts $report "Slacks in ps, derated and with every derate at 1. Taken is nominal less derated."
puts $report "Latencies are clock arrival less the edge at the launch and capture clock pins"
puts $report "(at the reference register for a port delay), from the derated path, and are"
puts $report "left out where a max delay ignores the clock latency. CRPR is the credit with"
puts $report "derates on and off, and the clock branch the last pin the two clock paths share."
puts $report ""
foreach corner $timing_corners {
  puts $report [format "Mean clk insertion delay, func %-4s %7.1f ps over %d registers" \
    $corner $insertion($corner) $sinks($corner)]
}
puts $report ""
puts $report [format "%-15s %-5s %-5s %-6s %9s %9s %7s %7s %7s %7s %7s  %-32s %s" \
  class mode check corner derated nominal taken launch capture "crpr on" "off" "clock branch" \
  "start -> end"]
foreach row $rows {
  lassign $row class mode check_name corner on off branch start_name end_name
  puts $report [format "%-15s %-5s %-5s %-6s %9.1f %9.1f %7.1f %7s %7s %7.1f %7.1f  %-32s %s -> %s" \
    $class $mode $check_name $corner [dict get $on slack] [dict get $off slack] \
    [expr {[dict get $off slack] - [dict get $on slack]}] \
    [ps [dict get $on launch]] [ps [dict get $on capture]] [dict get $on crpr] \
    [dict get $off crpr] $branch $start_name $end_name]
}

foreach entry $missing {
  lassign $entry class mode check_name corner count
  puts $report [format "%-15s %-5s %-5s %-6s  no path of the class among the %d worst found" \
    $class $mode $check_name $corner $count]
}

puts $report ""
puts $report "Classes of the 200 worst paths from clk registers to their D pins"
puts $report [format "%-12s %-5s %-18s %5s" scene check class paths]
dict for {key count} $split {
  regexp {^(\S+) (\S+) (.*)$} $key -> scene check_name label
  puts $report [format "%-12s %-5s %-18s %5d" $scene $check_name $label $count]
}

puts $report ""
puts $report "Paths not classed: [dict size $unclassed]"
dict for {path reason} $unclassed {
  puts $report "  $path ($reason)"
}

puts $report ""
if {[llength $failures] > 0} {
  puts $report "FAIL"
  foreach failure $failures {
    puts $report "  $failure"
  }
} else {
  puts $report "PASS"
}
close $report

set channel [open $report_file]
puts [read $channel]
close $channel

set status [expr {[llength $failures] > 0}]
puts "derate classes of $stage: [expr {$status ? "FAIL" : "PASS"}] ($report_file, search $search_time s)"
exit $status
