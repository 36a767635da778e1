# ----------------------------------------------------------------------------
# layout_hooks.tcl: laypnr's own commands and options for the flow
# ----------------------------------------------------------------------------

# The flow scripts keep to OpenROAD's commands. Where laypnr has more, the
# flow calls one of these procedures, and flow/common.tcl gives each a
# plain default when this file is not sourced.

# Options of clock_tree_synthesis: a bound on all skew, and the slew that
# the leaves aim at on the register pins (0 leaves that to the libraries)
proc tool_clock_tree_options {} {
  set options [list -max_skew $::clock_max_skew]
  if {$::clock_leaf_slew > 0} {
    lappend options -max_slew $::clock_leaf_slew
  }
  if {[info exists ::clock_buffer_distance] && $::clock_buffer_distance > 0} {
    lappend options -distance_between_buffers $::clock_buffer_distance
  }
  return $options
}

# Routing layers of a list of nets, kept by both routers and by repair
proc tool_net_layers {nets low high} {
  set_net_routing -layers $low-$high $nets
}

# Count of open, dangling or shorted wires in the routed design
proc tool_wiring_faults {} {
  return [check_wiring]
}
