# ----------------------------------------------------------------------------
# views.tcl: hand-off views of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_scenes.tcl]

set view      $::env(VIEW)
set view_dir  $::env(VIEW_DIR)
set routed_db $results_dir/6_final.odb

if {$view ni {lef liberty spef sdc}} {
  error "unknown view $view"
}
file mkdir $view_dir

# The platform's extraction rules hold a single model, so every corner is
# extracted with model 0 until the rules gain others.
set rc_models   {slow 0 typical 0 fast 0}
set corner_libs [list slow $slow_libs typical $::env(LIB_TYPICAL) fast $fast_libs]

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
  read_db $routed_db

  # Every layer that the block uses is blocked whole. Pins keep their
  # places, so the south edge keeps the data mover's order.
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
}

# ----------------------------------------------------------------------------
# Liberty timing model of one corner
# ----------------------------------------------------------------------------

if {$view eq "liberty"} {
  set corner $::env(VIEW_CORNER)

  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_db $routed_db

  define_process_corner -ext_model_index [dict get $rc_models $corner] $rc_rules_file
  extract_parasitics -ext_model_file $rc_rules_file -for_timing

  # The constraints come from a copy without set_driving_cell, because the
  # model would otherwise add the clock port's driver to every arc.
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)

  write_timing_model \
    -library_name ${design_top}_$corner \
    -cell_name    $design_top \
    $view_dir/${design_top}_$corner.lib
}

# ----------------------------------------------------------------------------
# SPEF of one corner
# ----------------------------------------------------------------------------

if {$view eq "spef"} {
  set corner $::env(VIEW_CORNER)

  read_db $routed_db

  # Shorts and opens stop the extraction unless the router's violations are
  # an open item, in which case they are kept and reported in the log.
  set fault_options {}
  if {$::env(VIEWS_ALLOW_FAULTS)} {
    lappend fault_options -allow_connection_faults
  }

  define_process_corner -ext_model_index [dict get $rc_models $corner] $rc_rules_file
  extract_parasitics -ext_model_file $rc_rules_file {*}$fault_options
  write_spef $view_dir/${design_top}_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints of every mode
# ----------------------------------------------------------------------------

if {$view eq "sdc"} {
  set modes     {func mbist shift}
  set views_work $::env(VIEWS_WORK)

  read_corner_libraries
  read_db $routed_db

  # The constraints are read before extraction, as the ECO stage reads them,
  # so that the port delays refer to the same registers as the routed flow's
  # slack. Read after extraction, at_mean_arrival chose other registers and
  # moved the fast setup slack of func by 7 ps.
  set ::clock_tree_built 1
  read_mode_constraints $modes

  # The writer leaves out set_units, so the line is put back behind
  # current_design. Its times are in ps, the unit of the first library read.
  # It also names the slow library in set_driving_cell, which a session of
  # another corner lacks, so the name is taken out and the cell is found in
  # whichever library is read.
  foreach mode $modes {
    set_mode $mode
    check_setup -verbose > $views_work/sdc_${mode}_checks.rpt

    set sdc_file $view_dir/${design_top}_$mode.sdc
    write_sdc -mode $mode $sdc_file

    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    if {![regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF" text]} {
      error "no current_design line in $sdc_file"
    }
    regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1} text
    if {[regexp -line {^set_driving_cell .*-library } $text]} {
      error "set_driving_cell still names a library in $sdc_file"
    }
    set channel [open $sdc_file w]
    puts -nonewline $channel $text
    close $channel
  }
}
