# ----------------------------------------------------------------------------
# settings.tcl: layout settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and run
# ----------------------------------------------------------------------------

set design_top          rpe_top
# LAYOUT_THREADS lets runs side by side share the machine.
set thread_count        [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]
set results_dir         $::env(RESULTS_DIR)
set reports_dir         $::env(REPORTS_DIR)
set netlist_file        $::env(NETLIST)
set sdc_func            $::env(SDC_FUNC)
set sdc_mbist           $::env(SDC_MBIST)
set sdc_shift           $::env(SDC_SHIFT)

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

set platform_dir        $::env(PLATFORM_DIR)
set tech_lef            $::env(TECH_LEF)
set cell_lefs           $::env(SC_LEFS)
set macro_lefs          $::env(MACRO_LEFS)
set slow_libs           $::env(LIB_SLOW)
set fast_libs           $::env(LIB_FAST)
set macro_masters       {fakeram_256x64 fakeram7_128x64 fakeram7_64x256}
set site_name           asap7sc7p5t
set tracks_file         $platform_dir/openRoad/make_tracks.tcl
set wire_rc_file        $platform_dir/setRC.tcl
set rc_rules_file       $platform_dir/rcx_patterns.rules
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilization counts cells after the scan swap plus the macros' LEF areas.
# The core is the outline frozen with the RTL (Specification, section 13),
# which 62% utilization gave at that RTL.
set core_utilization    0.62
set frozen_core         {434.16 174.96}
set aspect_ratio        2.5
set core_margin         2.16
set placement_grid      2.16
set macro_halo          2.16
set south_strip         40.0
set egress_width        48.0
set min_channel         20.0
set lanes               6
# The scan flip-flop keeps the threshold voltage of the flip-flop it replaces.
set scan_cell           SDFHx1_ASAP7_75t
# Synchronizers stay out of the chains. The ring's reset synchronizer is
# named u_ring_rst_sync, so the pattern takes any rst_sync.
set sync_pattern        {u_sync|rst_sync}
set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set south_pin_layer     M5
set west_pin_layer      M4
set pin_width           0.024
set pin_depth           0.288

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.018
set m5_strap            {width 0.12  spacing 0.072 pitch 5.4  offset 0.3}
set m6_strap            {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap            {width 0.544 spacing 2.176 pitch 5.44 offset 1.36}
set m6_m7_cut_pitch     {0.34 0.08}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.60
set scan_chains         16
set scan_balance        0.05
set lockup_master       DLLx1_ASAP7_75t_R
set scan_buffer         BUFx4_ASAP7_75t_R
set scan_leaf_fanout    24
set port_buffer         BUFx4_ASAP7_75t_R
set scan_tree_fanout    12

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set timing_corners      {slow fast}
set static_ports        {scan_en mbist_mode}
set clock_wire_layer    M5
set clock_gate_cells    ICGx*_ASAP7_75t_*
set clock_trunk_cell    BUFx12f_ASAP7_75t_L
set clock_taps          8
set clock_line_step     110.0
set clock_trunk_layers  {M6 M7}
set clock_trunk_width   3
set clock_trunk_spacing 2
set clock_tree_cells    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_pad_cells     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_max_skew      20
set clock_leaf_slew     55
# The leaf slew aim does not reach the upper nets of a tap's tree, which
# spanned up to 120 um and gave 72 ps at the clock gates hung on them.
set clock_buffer_distance 50
# Clock gates are copied once for each tap column that their registers
# reach (column), also split into clusters (cluster), or not at all (none).
set gate_copy_by        column
set gate_copy_cell      ICGx1_ASAP7_75t_R
set gate_copy_sinks     32
set gate_copy_span      24.0
set sram_clock_lead     1
set port_clock_lead     0
set port_spread_limit   30
set clock_slew_limit    60
set cts_setup_margin    0
set cts_hold_margin     0
# Hold repair keeps this much setup slack, so that its cells go onto the
# branches that only the short paths take.
set hold_setup_margin   10
set hold_delay_cells    {HB*xp67_ASAP7_75t_*}
set scan_input_buffer   BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M1 has no routing tracks on this platform, so signals reach the cell pins
# on M1 through vias from M2 and are routed on M2 to M7.
set max_routing_layer   M7
set min_signal_layer    M2
set min_clock_layer     M4
set layer_adjustment    0.25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_setup_margin  0
set route_hold_margin   0
set route_iterations    64

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# The margins stay small, since they only cover the difference between this
# extraction and sign-off's own, in ps. The setup margin also holds setup at
# SS to release 1.1's +8.0 ps, which routing alone missed in run 55.
# Sign-off's extraction read slews up to 8% above the flow's own (run 16),
# so the design rules are repaired with a margin after routing.
set slew_margin         15
set cap_margin          15
set eco_setup_margin    10
set eco_hold_margin     3

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Plain fillers only, since decap cells put in after routing can break
# spacing to the wires above them. A gap takes fillers of the threshold
# voltage beside it, so every flavour is listed.
set fill_cells          {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set netlist_skip_cells  [concat $fill_cells TAPCELL_ASAP7_75t_R]

# ----------------------------------------------------------------------------
# Trial settings
# ----------------------------------------------------------------------------

# A trial run names a file of changed settings in LAYOUT_SETTINGS.
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}
