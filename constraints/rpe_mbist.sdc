# ----------------------------------------------------------------------------
# rpe_mbist.sdc: memory BIST mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period  833
set ring_period 10000

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# scan_en is low, as scan and memory test never run together.
set_case_analysis 0 [get_ports scan_en]
# mbist_mode is high, so the BIST engines drive every SRAM through its collar.
set_case_analysis 1 [get_ports mbist_mode]

source [file join [file dirname [info script]] rpe_common.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains are idle in this mode, so their ports take the budget of every
# other port.
set_input_delay  {*}$ring_reference -max [expr {0.40 * $ring_period}] $ring_scan_in
set_input_delay  {*}$ring_reference -min 0                            $ring_scan_in
set_input_delay  {*}$clk_reference  -max [expr {0.40 * $clk_period}]  $clk_scan_in
set_input_delay  {*}$clk_reference  -min 0                            $clk_scan_in
set_output_delay {*}$clk_reference -max [expr {0.45 * $clk_period}] [get_ports scan_out]
set_output_delay {*}$clk_reference -min 0                           [get_ports scan_out]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# ring_clk to clk is asynchronous. The lane shadows load ring bytes that the
# update handshake holds stable, and the update and capture requests pass
# two-flop synchronizers, so one core period bounds every path.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check on the asynchronous ring_clk to clk crossing above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# clk to ring_clk is asynchronous. The ring loads the snapshot only after the
# synchronized capture acknowledge, while the core holds it, and the
# acknowledges pass two-flop synchronizers, so one core period bounds every path.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check on the asynchronous clk to ring_clk crossing above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
