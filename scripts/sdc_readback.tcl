# ----------------------------------------------------------------------------
# sdc_readback.tcl: slack of the written constraints at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set corner      $::env(VIEW_CORNER)
set views_dir   $::env(VIEWS_DIR)
set views_work  $::env(VIEWS_WORK)
set report_file $::env(READBACK_REPORT)
set modes       {func mbist shift}

# Only this corner's libraries are read, so that a constraint that names
# another corner's library fails here.
set corner_libs [dict get [list slow $slow_libs fast $fast_libs] $corner]
foreach lib $corner_libs {
  read_liberty $lib
}
read_verilog $views_dir/$design_top.v
link_design $design_top
read_spef -name $corner $views_dir/${design_top}_$corner.spef

foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $corner_libs -spef $corner
  read_sdc -mode $mode $views_dir/${design_top}_$mode.sdc
}

set report [open $report_file w]
puts $report [format "%-6s %-8s %12s %12s" mode corner "setup WNS" "hold WNS"]
foreach mode $modes {
  set_mode $mode
  set scene ${mode}_$corner
  puts $report [format "%-6s %-8s %12.3f %12.3f" $mode $corner \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  check_setup -verbose > $views_work/sdc_${mode}_${corner}_checks.rpt
}
close $report
