# ----------------------------------------------------------------------------
# rpe_common.sdc: constraints shared by every mode
# ----------------------------------------------------------------------------

# The mode file sets clk_period and ring_period, creates both clocks and sets
# the case analysis before it sources this file.

# Times are in ps and loads in fF, the units of the standard-cell Liberty,
# which must be read before the SRAM Liberty (ns and pF).
set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load         5                                  [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

set clk_reference  [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Data mover interface
# ----------------------------------------------------------------------------

set mover_inputs  [get_ports {s0_tdata s0_tdest s0_tlast s0_tvalid
                              s1_tdata s1_tdest s1_tlast s1_tvalid m_tready}]
set mover_outputs [get_ports {m_tdata m_tkeep m_tdest m_tlast m_tvalid
                              s0_tready s1_tready}]

set_input_delay  {*}$clk_reference -max [expr {0.40 * $clk_period}] $mover_inputs
set_input_delay  {*}$clk_reference -min 0                           $mover_inputs
set_output_delay {*}$clk_reference -max [expr {0.45 * $clk_period}] $mover_outputs
set_output_delay {*}$clk_reference -min 0                           $mover_outputs

# ----------------------------------------------------------------------------
# Configuration ring
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_op ring_in ring_rst_n}]
set ring_outputs [get_ports {ring_out ring_busy}]

set_input_delay  {*}$ring_reference -max 5000 $ring_inputs
set_input_delay  {*}$ring_reference -min 0    $ring_inputs
set_output_delay {*}$ring_reference -max 5000 $ring_outputs
set_output_delay {*}$ring_reference -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Test and status pins
# ----------------------------------------------------------------------------

set other_inputs  [get_ports {scan_en mbist_mode}]
set other_outputs [get_ports {mbist_done mbist_fail}]

set_input_delay  {*}$clk_reference -max [expr {0.40 * $clk_period}] $other_inputs
set_input_delay  {*}$clk_reference -min 0                           $other_inputs
set_output_delay {*}$clk_reference -max [expr {0.45 * $clk_period}] $other_outputs
set_output_delay {*}$clk_reference -min 0                           $other_outputs

# Chain 0 starts with the ring flip-flops, so scan_in[0] is timed against
# ring_clk and the other scan inputs against clk. Every chain ends on clk.
set ring_scan_in [get_ports {scan_in[0]}]
set clk_scan_in  {}
foreach port [get_ports scan_in] {
  if {[get_full_name $port] ne {scan_in[0]}} {
    lappend clk_scan_in $port
  }
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous to clk and is read only by the first stage of its
# reset synchronizer, which resolves any arrival time. It gets no input delay:
# the path is bounded to one core period instead of being timed against the
# clock, and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous reset input into a two-flop synchronizer, as above.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n enters its own synchronizer on ring_clk in the same way, so it
# gets the same treatment with the ring period as its bound.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Asynchronous reset input into a two-flop synchronizer, as above.
set_false_path -hold -from [get_ports ring_rst_n]
