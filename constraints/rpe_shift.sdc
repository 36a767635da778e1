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
