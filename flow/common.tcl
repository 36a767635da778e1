# ----------------------------------------------------------------------------
# common.tcl: procedures shared by the layout stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

# Commands and options that only the installed layout tool has live in its
# hook file (tools/), which the make include names. Without it, the flow
# runs on OpenROAD's own commands, and a check that needs the tool stops.
proc tool_clock_tree_options {} {
  return {}
}
proc tool_net_layers {nets low high} {
}
proc tool_wiring_faults {} {
  error "no wiring check without the layout tool's hooks"
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Libraries and results
proc read_physical_libraries {} {
  foreach lef [concat $::tech_lef $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_timing_libraries {corner} {
  foreach lib [dict get [list slow $::slow_libs fast $::fast_libs] $corner] {
    read_liberty $lib
  }
}

proc write_stage {name} {
  write_db  $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

# Scan flip-flop candidates
proc is_scan_candidate {inst} {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} {
    return 0
  }
  if {[regexp $::sync_pattern [$inst getName]]} {
    return 0
  }
  if {![string match DFFHQNx*_ASAP7_75t_* $master]} {
    error "no scan flip-flop of the same polarity for [$inst getName] ($master)"
  }
  return 1
}

# Scan flip-flop of the same threshold voltage
proc scan_master_for {inst} {
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
  return ${::scan_cell}_$vt
}
