# ----------------------------------------------------------------------------
# report_timing.tcl: slack of a stage in one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage $::env(TIMING_STAGE)
set mode  $::env(TIMING_MODE)

read_timing_libraries slow
read_db $results_dir/$stage.odb
read_sdc [set sdc_$mode]
source $wire_rc_file
estimate_parasitics -placement

set report_file $reports_dir/${stage}_timing_$mode.rpt
file delete $report_file
tee -file $report_file -append {report_worst_slack -max -digits 3}
tee -file $report_file -append {report_tns -max -digits 3}
tee -file $report_file -append -quiet {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
}
tee -file $report_file -append -quiet {
  report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {slew cap fanout} -digits 3
}
