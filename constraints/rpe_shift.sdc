# ----------------------------------------------------------------------------
# rpe_shift.sdc: scan shift mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clocks in phase during shift. They are declared with
# the same period and waveform and no exception between them, so that the
# paths through the lockup latches between the two domains are timed.
set clk_period  10000
set ring_period 10000

create_clock -name clk      -period $clk_period  -waveform {0 5000} [get_ports clk]
create_clock -name ring_clk -period $ring_period -waveform {0 5000} [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# scan_en is high, so every scan flip-flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# mbist_mode is low, as scan and memory test never run together.
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] rpe_common.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$ring_reference -max [expr {0.50 * $ring_period}] $ring_scan_in
set_input_delay  {*}$ring_reference -min 0                            $ring_scan_in
set_input_delay  {*}$clk_reference  -max [expr {0.50 * $clk_period}]  $clk_scan_in
set_input_delay  {*}$clk_reference  -min 0                            $clk_scan_in
set_output_delay {*}$clk_reference -max [expr {0.50 * $clk_period}] [get_ports scan_out]
set_output_delay {*}$clk_reference -min 0                           [get_ports scan_out]

# ----------------------------------------------------------------------------
# Functional paths between the clocks
# ----------------------------------------------------------------------------

# With scan_en high every scan flip-flop loads its scan input, so a D pin
# captures nothing in this mode. The D pins that the other clock feeds (the
# lane shadows from the ring bytes, the status bytes from the snapshot) are
# asynchronous crossings in func and mbist, with no hold check there, and
# holding them in phase here cost about 4,500 delay cells in release 1.1.
# The scan paths between the clocks, through the lockup latch, keep theirs.
set shadow_data_pins [get_pins {u_lane_gen*.u_lane.u_config.bounds*/D
                                 u_lane_gen*.u_lane.u_config.truth_table*/D}]
set status_data_pins [get_pins u_ring.status_bytes*/D]
# No hold check from the ring bytes into the lane shadows' D pins, as above.
set_false_path -hold -from [get_clocks ring_clk] -to $shadow_data_pins
# No hold check from the snapshot into the ring's status bytes, as above.
set_false_path -hold -from [get_clocks clk] -to $status_data_pins
