# ----------------------------------------------------------------------------
# worst_paths.tcl: full reports of chosen paths, with and without derates
# ----------------------------------------------------------------------------

set out_dir  $::env(WORST_OUT)
set job_file $::env(WORST_JOBS)

# Design and parasitics
suppress_msg 1212
set libs [open $::env(WORST_LIBS)]
foreach lib [split [string trim [read $libs]] \n] {
  read_liberty $lib
}
close $libs
read_verilog $::env(WORST_NETLIST)
link_design $::env(WORST_TOP)

# The effective SDC is written in ns and fF, whatever the Liberty units.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(WORST_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(WORST_SPEF)

# Jobs: "path ID SIDE FROM TO" or "fanout ID SIDE PORT"
set paths {}
set jobs [open $job_file]
foreach line [split [string trim [read $jobs]] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    path {
      lassign $fields kind id side from to
      lappend paths [list $id $side $from $to]
    }
    fanout {
      lassign $fields kind id side port
      set count 0
      foreach end [get_fanout -from [get_ports $port] -endpoints_only -flat] {
        lappend paths [list $id.[incr count] $side $port [get_full_name $end]]
      }
      if {$count == 0} {
        error "$port reaches no endpoint"
      }
    }
    default {
      error "$job_file: unparsed line: $line"
    }
  }
}
close $jobs

# A register start is named by its output pin, so the search starts at the
# instance and passes that pin.
proc path_args {side from to} {
  set args [list -path_delay $side -to [get_pins $to]]
  set port [get_ports -quiet $from]
  if {[llength $port]} {
    lappend args -from $port
  } else {
    set pin [get_pins $from]
    lappend args -from [get_cells -of_objects $pin] -through $pin
  }
  return $args
}

proc report_all {paths suffix slacks} {
  foreach path $paths {
    lassign $path id side from to
    set args [path_args $side $from $to]
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts $slacks [join [list $id $suffix none $side $from $to] \t]
      continue
    }
    set slack [expr {[[lindex $ends 0] slack] * 1e9}]
    puts $slacks [join [list $id $suffix [format %.6f $slack] $side $from $to] \t]
    report_checks {*}$args -format full_clock_expanded -fields {slew cap fanout} \
      -digits 4 > $::out_dir/$id.$suffix.rpt
  }
}

set slacks [open $out_dir/slacks.tsv w]
report_all $paths derated $slacks

# Same paths with every derate at 1
unset_timing_derate
report_all $paths nominal $slacks
close $slacks
puts "worst_paths: [llength $paths] paths reported"
