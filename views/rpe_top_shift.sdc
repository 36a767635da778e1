# Written by make views from the layout of commit 38c054c30f1ac829e398fabfdc23abce1b94d73d
# libraries: asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz, asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib, asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz, asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib, asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz, asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib, fakeram_256x64.lib, fakeram7_128x64.lib, fakeram7_64x256.lib, asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz, asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz, asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz, asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib, asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz, asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz, asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz, asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib, asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz, asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz, asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz, asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib
###############################################################################
# Created by write_sdc
###############################################################################
current_design rpe_top
set_units -time ps -capacitance fF
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 10000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 25.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name ring_clk -period 10000.0000 [get_ports {ring_clk}]
set_clock_uncertainty -setup 25.0000 ring_clk
set_clock_uncertainty -hold 8.0000 ring_clk
set_propagated_clock [get_clocks {ring_clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tready}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tready}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {mbist_mode}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {mbist_mode}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_in[0]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_in[1]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_in[2]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_in[3]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_in[4]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_in[5]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_in[6]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_in[7]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_op[0]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_op[0]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_op[1]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_op[1]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_rst_n}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[0]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[100]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[100]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[101]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[101]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[102]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[102]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[103]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[103]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[104]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[104]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[105]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[105]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[106]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[106]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[107]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[107]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[108]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[108]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[109]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[109]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[10]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[110]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[110]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[111]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[111]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[112]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[112]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[113]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[113]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[114]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[114]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[115]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[115]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[116]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[116]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[117]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[117]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[118]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[118]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[119]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[119]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[11]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[120]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[120]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[121]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[121]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[122]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[122]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[123]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[123]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[124]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[124]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[125]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[125]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[126]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[126]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[127]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[127]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[128]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[128]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[129]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[129]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[12]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[130]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[130]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[131]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[131]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[132]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[132]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[133]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[133]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[134]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[134]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[135]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[135]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[136]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[136]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[137]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[137]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[138]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[138]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[139]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[139]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[13]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[140]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[140]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[141]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[141]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[142]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[142]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[143]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[143]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[144]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[144]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[145]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[145]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[146]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[146]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[147]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[147]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[148]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[148]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[149]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[149]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[14]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[150]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[150]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[151]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[151]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[152]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[152]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[153]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[153]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[154]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[154]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[155]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[155]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[156]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[156]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[157]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[157]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[158]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[158]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[159]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[159]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[15]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[160]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[160]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[161]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[161]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[162]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[162]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[163]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[163]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[164]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[164]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[165]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[165]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[166]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[166]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[167]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[167]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[168]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[168]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[169]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[169]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[16]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[170]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[170]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[171]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[171]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[172]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[172]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[173]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[173]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[174]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[174]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[175]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[175]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[176]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[176]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[177]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[177]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[178]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[178]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[179]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[179]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[17]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[180]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[180]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[181]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[181]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[182]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[182]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[183]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[183]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[184]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[184]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[185]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[185]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[186]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[186]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[187]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[187]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[188]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[188]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[189]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[189]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[18]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[190]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[190]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[191]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[191]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[192]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[192]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[193]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[193]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[194]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[194]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[195]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[195]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[196]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[196]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[197]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[197]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[198]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[198]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[199]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[199]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[19]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[1]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[200]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[200]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[201]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[201]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[202]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[202]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[203]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[203]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[204]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[204]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[205]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[205]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[206]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[206]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[207]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[207]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[208]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[208]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[209]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[209]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[20]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[210]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[210]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[211]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[211]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[212]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[212]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[213]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[213]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[214]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[214]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[215]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[215]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[216]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[216]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[217]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[217]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[218]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[218]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[219]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[219]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[21]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[220]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[220]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[221]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[221]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[222]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[222]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[223]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[223]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[224]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[224]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[225]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[225]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[226]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[226]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[227]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[227]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[228]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[228]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[229]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[229]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[22]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[230]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[230]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[231]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[231]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[232]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[232]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[233]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[233]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[234]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[234]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[235]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[235]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[236]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[236]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[237]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[237]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[238]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[238]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[239]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[239]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[23]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[240]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[240]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[241]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[241]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[242]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[242]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[243]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[243]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[244]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[244]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[245]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[245]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[246]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[246]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[247]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[247]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[248]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[248]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[249]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[249]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[24]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[250]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[250]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[251]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[251]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[252]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[252]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[253]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[253]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[254]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[254]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[255]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[255]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[25]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[26]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[27]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[28]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[29]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[2]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[30]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[31]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[32]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[33]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[34]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[35]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[36]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[37]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[38]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[39]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[3]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[40]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[41]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[42]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[43]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[44]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[45]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[46]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[47]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[48]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[49]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[4]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[50]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[51]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[52]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[52]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[53]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[53]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[54]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[54]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[55]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[55]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[56]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[56]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[57]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[57]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[58]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[58]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[59]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[59]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[5]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[60]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[60]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[61]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[61]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[62]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[62]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[63]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[63]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[64]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[64]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[65]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[65]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[66]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[66]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[67]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[67]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[68]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[68]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[69]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[69]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[6]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[70]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[70]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[71]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[71]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[72]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[72]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[73]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[73]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[74]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[74]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[75]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[75]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[76]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[76]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[77]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[77]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[78]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[78]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[79]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[79]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[7]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[80]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[80]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[81]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[81]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[82]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[82]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[83]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[83]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[84]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[84]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[85]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[85]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[86]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[86]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[87]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[87]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[88]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[88]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[89]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[89]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[8]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[90]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[90]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[91]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[91]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[92]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[92]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[93]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[93]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[94]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[94]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[95]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[95]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[96]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[96]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[97]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[97]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[98]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[98]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[99]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[99]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[9]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdest[0]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdest[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdest[1]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdest[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdest[2]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdest[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdest[3]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdest[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdest[4]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tdest[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tlast}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tlast}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tvalid}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[0]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[100]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[100]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[101]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[101]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[102]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[102]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[103]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[103]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[104]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[104]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[105]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[105]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[106]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[106]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[107]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[107]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[108]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[108]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[109]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[109]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[10]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[110]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[110]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[111]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[111]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[112]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[112]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[113]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[113]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[114]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[114]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[115]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[115]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[116]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[116]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[117]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[117]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[118]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[118]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[119]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[119]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[11]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[120]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[120]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[121]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[121]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[122]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[122]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[123]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[123]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[124]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[124]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[125]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[125]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[126]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[126]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[127]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[127]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[128]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[128]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[129]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[129]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[12]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[130]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[130]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[131]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[131]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[132]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[132]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[133]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[133]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[134]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[134]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[135]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[135]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[136]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[136]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[137]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[137]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[138]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[138]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[139]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[139]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[13]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[140]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[140]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[141]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[141]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[142]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[142]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[143]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[143]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[144]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[144]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[145]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[145]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[146]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[146]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[147]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[147]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[148]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[148]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[149]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[149]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[14]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[150]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[150]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[151]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[151]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[152]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[152]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[153]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[153]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[154]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[154]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[155]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[155]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[156]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[156]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[157]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[157]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[158]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[158]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[159]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[159]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[15]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[160]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[160]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[161]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[161]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[162]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[162]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[163]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[163]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[164]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[164]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[165]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[165]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[166]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[166]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[167]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[167]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[168]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[168]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[169]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[169]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[16]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[170]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[170]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[171]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[171]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[172]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[172]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[173]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[173]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[174]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[174]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[175]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[175]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[176]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[176]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[177]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[177]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[178]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[178]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[179]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[179]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[17]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[180]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[180]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[181]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[181]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[182]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[182]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[183]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[183]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[184]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[184]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[185]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[185]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[186]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[186]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[187]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[187]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[188]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[188]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[189]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[189]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[18]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[190]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[190]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[191]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[191]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[192]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[192]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[193]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[193]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[194]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[194]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[195]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[195]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[196]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[196]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[197]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[197]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[198]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[198]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[199]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[199]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[19]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[1]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[200]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[200]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[201]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[201]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[202]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[202]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[203]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[203]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[204]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[204]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[205]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[205]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[206]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[206]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[207]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[207]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[208]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[208]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[209]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[209]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[20]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[210]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[210]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[211]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[211]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[212]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[212]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[213]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[213]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[214]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[214]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[215]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[215]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[216]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[216]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[217]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[217]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[218]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[218]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[219]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[219]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[21]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[220]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[220]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[221]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[221]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[222]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[222]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[223]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[223]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[224]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[224]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[225]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[225]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[226]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[226]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[227]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[227]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[228]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[228]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[229]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[229]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[22]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[230]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[230]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[231]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[231]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[232]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[232]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[233]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[233]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[234]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[234]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[235]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[235]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[236]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[236]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[237]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[237]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[238]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[238]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[239]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[239]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[23]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[240]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[240]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[241]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[241]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[242]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[242]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[243]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[243]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[244]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[244]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[245]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[245]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[246]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[246]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[247]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[247]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[248]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[248]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[249]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[249]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[24]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[250]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[250]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[251]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[251]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[252]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[252]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[253]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[253]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[254]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[254]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[255]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[255]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[25]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[26]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[27]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[28]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[29]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[2]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[30]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[31]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[32]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[33]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[34]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[35]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[36]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[37]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[38]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[39]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[3]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[40]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[41]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[42]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[43]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[44]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[45]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[46]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[47]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[48]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[49]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[4]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[50]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[51]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[52]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[52]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[53]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[53]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[54]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[54]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[55]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[55]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[56]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[56]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[57]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[57]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[58]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[58]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[59]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[59]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[5]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[60]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[60]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[61]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[61]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[62]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[62]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[63]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[63]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[64]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[64]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[65]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[65]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[66]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[66]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[67]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[67]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[68]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[68]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[69]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[69]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[6]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[70]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[70]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[71]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[71]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[72]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[72]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[73]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[73]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[74]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[74]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[75]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[75]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[76]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[76]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[77]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[77]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[78]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[78]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[79]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[79]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[7]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[80]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[80]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[81]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[81]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[82]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[82]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[83]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[83]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[84]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[84]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[85]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[85]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[86]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[86]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[87]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[87]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[88]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[88]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[89]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[89]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[8]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[90]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[90]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[91]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[91]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[92]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[92]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[93]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[93]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[94]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[94]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[95]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[95]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[96]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[96]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[97]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[97]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[98]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[98]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[99]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[99]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[9]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdest[0]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdest[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdest[1]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdest[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdest[2]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdest[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdest[3]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdest[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdest[4]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tdest[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tlast}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tlast}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tvalid}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_en}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_in[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[0]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[100]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[100]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[101]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[101]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[102]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[102]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[103]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[103]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[104]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[104]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[105]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[105]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[106]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[106]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[107]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[107]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[108]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[108]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[109]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[109]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[10]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[110]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[110]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[111]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[111]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[112]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[112]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[113]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[113]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[114]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[114]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[115]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[115]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[116]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[116]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[117]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[117]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[118]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[118]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[119]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[119]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[11]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[120]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[120]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[121]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[121]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[122]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[122]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[123]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[123]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[124]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[124]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[125]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[125]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[126]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[126]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[127]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[127]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[128]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[128]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[129]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[129]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[12]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[130]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[130]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[131]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[131]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[132]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[132]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[133]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[133]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[134]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[134]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[135]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[135]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[136]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[136]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[137]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[137]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[138]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[138]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[139]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[139]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[13]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[140]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[140]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[141]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[141]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[142]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[142]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[143]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[143]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[144]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[144]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[145]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[145]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[146]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[146]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[147]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[147]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[148]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[148]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[149]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[149]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[14]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[150]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[150]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[151]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[151]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[152]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[152]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[153]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[153]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[154]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[154]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[155]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[155]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[156]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[156]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[157]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[157]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[158]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[158]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[159]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[159]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[15]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[160]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[160]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[161]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[161]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[162]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[162]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[163]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[163]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[164]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[164]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[165]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[165]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[166]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[166]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[167]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[167]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[168]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[168]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[169]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[169]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[16]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[170]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[170]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[171]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[171]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[172]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[172]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[173]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[173]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[174]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[174]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[175]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[175]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[176]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[176]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[177]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[177]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[178]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[178]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[179]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[179]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[17]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[180]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[180]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[181]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[181]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[182]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[182]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[183]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[183]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[184]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[184]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[185]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[185]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[186]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[186]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[187]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[187]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[188]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[188]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[189]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[189]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[18]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[190]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[190]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[191]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[191]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[192]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[192]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[193]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[193]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[194]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[194]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[195]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[195]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[196]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[196]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[197]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[197]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[198]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[198]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[199]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[199]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[19]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[1]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[200]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[200]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[201]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[201]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[202]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[202]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[203]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[203]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[204]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[204]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[205]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[205]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[206]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[206]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[207]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[207]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[208]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[208]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[209]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[209]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[20]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[210]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[210]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[211]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[211]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[212]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[212]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[213]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[213]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[214]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[214]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[215]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[215]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[216]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[216]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[217]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[217]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[218]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[218]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[219]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[219]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[21]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[220]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[220]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[221]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[221]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[222]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[222]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[223]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[223]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[224]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[224]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[225]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[225]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[226]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[226]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[227]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[227]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[228]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[228]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[229]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[229]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[22]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[230]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[230]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[231]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[231]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[232]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[232]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[233]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[233]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[234]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[234]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[235]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[235]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[236]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[236]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[237]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[237]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[238]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[238]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[239]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[239]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[23]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[240]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[240]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[241]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[241]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[242]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[242]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[243]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[243]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[244]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[244]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[245]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[245]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[246]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[246]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[247]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[247]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[248]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[248]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[249]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[249]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[24]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[250]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[250]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[251]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[251]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[252]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[252]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[253]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[253]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[254]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[254]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[255]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[255]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[25]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[26]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[27]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[28]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[29]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[2]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[30]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[31]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[32]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[33]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[34]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[35]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[36]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[37]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[38]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[39]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[3]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[40]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[41]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[42]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[43]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[44]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[45]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[46]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[47]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[48]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[49]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[4]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[50]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[51]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[52]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[53]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[54]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[55]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[56]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[57]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[58]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[59]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[5]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[60]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[61]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[62]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[63]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[64]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[64]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[65]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[65]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[66]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[66]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[67]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[67]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[68]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[68]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[69]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[69]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[6]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[70]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[70]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[71]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[71]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[72]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[72]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[73]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[73]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[74]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[74]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[75]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[75]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[76]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[76]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[77]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[77]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[78]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[78]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[79]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[79]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[7]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[80]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[80]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[81]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[81]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[82]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[82]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[83]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[83]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[84]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[84]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[85]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[85]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[86]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[86]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[87]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[87]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[88]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[88]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[89]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[89]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[8]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[90]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[90]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[91]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[91]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[92]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[92]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[93]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[93]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[94]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[94]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[95]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[95]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[96]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[96]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[97]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[97]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[98]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[98]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[99]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[99]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[9]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdest[0]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdest[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdest[1]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdest[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdest[2]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdest[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdest[3]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tdest[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[0]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[10]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[11]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[12]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[13]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[14]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[15]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[16]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[17]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[18]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[19]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[1]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[20]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[21]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[22]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[23]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[24]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[25]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[26]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[27]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[28]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[29]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[2]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[30]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[31]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[3]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[4]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[5]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[6]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[7]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[8]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[9]}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tkeep[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tlast}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tlast}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tvalid}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {m_tvalid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {mbist_done}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {mbist_done}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {mbist_fail}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {mbist_fail}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_busy}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_busy}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_out[0]}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_out[1]}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_out[2]}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_out[3]}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_out[4]}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_out[5]}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_out[6]}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_out[7]}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.g_section[3].bytes[0]$_SDFF_PP0_/CLK}] [get_ports {ring_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tready}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s0_tready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tready}]
set_output_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {s1_tready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane_gen[5].u_lane.u_col_gen[0].u_column.read_pending_data$_SDFF_PP0_/CLK}] [get_ports {scan_out[9]}]
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {ring_rst_n}]\
           [get_ports {rst_n}]] 10000.0000
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [list [get_pins {u_ring.status_bytes[0]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[10]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[11]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[12]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[13]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[14]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[15]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[16]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[17]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[18]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[19]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[1]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[20]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[21]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[22]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[23]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[24]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[25]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[26]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[27]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[28]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[29]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[2]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[30]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[31]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[32]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[33]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[34]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[35]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[36]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[37]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[38]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[39]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[3]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[40]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[41]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[42]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[43]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[44]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[45]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[46]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[47]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[48]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[49]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[4]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[50]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[51]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[52]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[53]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[54]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[55]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[56]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[57]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[58]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[59]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[5]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[60]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[61]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[62]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[63]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[64]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[65]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[66]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[67]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[68]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[69]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[6]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[70]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[71]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[72]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[73]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[74]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[75]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[76]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[77]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[78]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[79]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[7]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[8]$_SDFF_PP0_/D}]\
           [get_pins {u_ring.status_bytes[9]$_SDFF_PP0_/D}]]
set_false_path -hold\
    -from [get_clocks {ring_clk}]\
    -to [list [get_pins {u_lane_gen[0].u_lane.u_config.bounds[0]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[100]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[101]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[102]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[103]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[104]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[105]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[106]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[107]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[108]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[109]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[10]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[110]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[111]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[112]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[113]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[114]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[115]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[116]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[117]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[118]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[119]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[11]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[120]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[121]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[122]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[123]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[124]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[125]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[126]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[127]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[128]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[129]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[12]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[130]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[131]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[132]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[133]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[134]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[135]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[136]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[137]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[138]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[139]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[13]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[140]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[141]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[142]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[143]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[144]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[145]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[146]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[147]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[148]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[149]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[14]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[150]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[151]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[152]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[153]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[154]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[155]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[156]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[157]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[158]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[159]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[15]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[160]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[161]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[162]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[163]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[164]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[165]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[166]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[167]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[168]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[169]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[16]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[170]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[171]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[172]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[173]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[174]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[175]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[176]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[177]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[178]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[179]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[17]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[180]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[181]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[182]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[183]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[184]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[185]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[186]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[187]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[188]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[189]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[18]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[190]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[191]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[192]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[193]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[194]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[195]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[196]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[197]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[198]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[199]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[19]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[1]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[200]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[201]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[202]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[203]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[204]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[205]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[206]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[207]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[208]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[209]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[20]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[210]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[211]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[212]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[213]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[214]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[215]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[216]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[217]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[218]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[219]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[21]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[220]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[221]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[222]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[223]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[224]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[225]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[226]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[227]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[228]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[229]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[22]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[230]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[231]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[232]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[233]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[234]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[235]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[236]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[237]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[238]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[239]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[23]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[240]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[241]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[242]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[243]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[244]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[245]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[246]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[247]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[248]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[249]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[24]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[250]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[251]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[252]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[253]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[254]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[255]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[25]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[26]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[27]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[28]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[29]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[2]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[30]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[31]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[32]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[33]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[34]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[35]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[36]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[37]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[38]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[39]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[3]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[40]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[41]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[42]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[43]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[44]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[45]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[46]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[47]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[48]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[49]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[4]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[50]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[51]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[52]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[53]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[54]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[55]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[56]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[57]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[58]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[59]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[5]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[60]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[61]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[62]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[63]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[64]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[65]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[66]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[67]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[68]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[69]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[6]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[70]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[71]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[72]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[73]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[74]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[75]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[76]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[77]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[78]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[79]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[7]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[80]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[81]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[82]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[83]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[84]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[85]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[86]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[87]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[88]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[89]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[8]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[90]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[91]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[92]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[93]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[94]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[95]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[96]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[97]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[98]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[99]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.bounds[9]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[0]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[10]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[11]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[12]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[13]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[14]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[15]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[16]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[17]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[18]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[19]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[1]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[20]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[21]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[22]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[23]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[24]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[25]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[26]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[27]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[28]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[29]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[2]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[30]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[31]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[32]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[33]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[34]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[35]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[36]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[37]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[38]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[39]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[3]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[40]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[41]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[42]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[43]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[44]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[45]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[46]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[47]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[4]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[5]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[6]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[7]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[8]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[0].u_lane.u_config.truth_table[9]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[0]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[100]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[101]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[102]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[103]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[104]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[105]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[106]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[107]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[108]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[109]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[10]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[110]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[111]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[112]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[113]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[114]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[115]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[116]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[117]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[118]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[119]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[11]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[120]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[121]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[122]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[123]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[124]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[125]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[126]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[127]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[128]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[129]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[12]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[130]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[131]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[132]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[133]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[134]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[135]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[136]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[137]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[138]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[139]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[13]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[140]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[141]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[142]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[143]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[144]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[145]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[146]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[147]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[148]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[149]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[14]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[150]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[151]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[152]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[153]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[154]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[155]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[156]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[157]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[158]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[159]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[15]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[160]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[161]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[162]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[163]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[164]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[165]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[166]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[167]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[168]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[169]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[16]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[170]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[171]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[172]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[173]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[174]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[175]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[176]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[177]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[178]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[179]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[17]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[180]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[181]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[182]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[183]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[184]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[185]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[186]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[187]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[188]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[189]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[18]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[190]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[191]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[192]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[193]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[194]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[195]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[196]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[197]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[198]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[199]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[19]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[1]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[200]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[201]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[202]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[203]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[204]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[205]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[206]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[207]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[208]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[209]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[20]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[210]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[211]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[212]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[213]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[214]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[215]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[216]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[217]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[218]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[219]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[21]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[220]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[221]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[222]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[223]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[224]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[225]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[226]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[227]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[228]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[229]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[22]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[230]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[231]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[232]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[233]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[234]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[235]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[236]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[237]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[238]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[239]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[23]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[240]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[241]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[242]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[243]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[244]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[245]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[246]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[247]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[248]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[249]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[24]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[250]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[251]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[252]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[253]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[254]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[255]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[25]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[26]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[27]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[28]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[29]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[2]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[30]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[31]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[32]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[33]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[34]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[35]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[36]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[37]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[38]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[39]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[3]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[40]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[41]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[42]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[43]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[44]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[45]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[46]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[47]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[48]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[49]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[4]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[50]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[51]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[52]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[53]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[54]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[55]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[56]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[57]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[58]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[59]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[5]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[60]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[61]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[62]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[63]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[64]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[65]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[66]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[67]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[68]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[69]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[6]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[70]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[71]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[72]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[73]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[74]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[75]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[76]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[77]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[78]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[79]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[7]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[80]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[81]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[82]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[83]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[84]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[85]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[86]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[87]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[88]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[89]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[8]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[90]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[91]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[92]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[93]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[94]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[95]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[96]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[97]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[98]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[99]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.bounds[9]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[0]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[10]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[11]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[12]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[13]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[14]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[15]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[16]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[17]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[18]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[19]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[1]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[20]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[21]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[22]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[23]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[24]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[25]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[26]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[27]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[28]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[29]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[2]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[30]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[31]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[32]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[33]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[34]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[35]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[36]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[37]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[38]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[39]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[3]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[40]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[41]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[42]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[43]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[44]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[45]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[46]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[47]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[4]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[5]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[6]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[7]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[8]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[1].u_lane.u_config.truth_table[9]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[0]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[100]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[101]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[102]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[103]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[104]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[105]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[106]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[107]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[108]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[109]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[10]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[110]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[111]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[112]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[113]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[114]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[115]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[116]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[117]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[118]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[119]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[11]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[120]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[121]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[122]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[123]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[124]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[125]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[126]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[127]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[128]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[129]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[12]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[130]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[131]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[132]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[133]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[134]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[135]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[136]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[137]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[138]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[139]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[13]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[140]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[141]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[142]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[143]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[144]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[145]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[146]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[147]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[148]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[149]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[14]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[150]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[151]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[152]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[153]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[154]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[155]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[156]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[157]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[158]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[159]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[15]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[160]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[161]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[162]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[163]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[164]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[165]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[166]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[167]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[168]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[169]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[16]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[170]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[171]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[172]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[173]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[174]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[175]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[176]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[177]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[178]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[179]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[17]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[180]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[181]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[182]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[183]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[184]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[185]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[186]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[187]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[188]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[189]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[18]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[190]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[191]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[192]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[193]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[194]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[195]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[196]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[197]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[198]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[199]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[19]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[1]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[200]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[201]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[202]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[203]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[204]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[205]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[206]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[207]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[208]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[209]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[20]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[210]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[211]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[212]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[213]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[214]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[215]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[216]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[217]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[218]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[219]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[21]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[220]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[221]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[222]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[223]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[224]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[225]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[226]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[227]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[228]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[229]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[22]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[230]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[231]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[232]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[233]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[234]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[235]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[236]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[237]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[238]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[239]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[23]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[240]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[241]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[242]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[243]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[244]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[245]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[246]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[247]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[248]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[249]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[24]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[250]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[251]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[252]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[253]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[254]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[255]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[25]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[26]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[27]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[28]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[29]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[2]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[30]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[31]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[32]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[33]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[34]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[35]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[36]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[37]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[38]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[39]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[3]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[40]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[41]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[42]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[43]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[44]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[45]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[46]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[47]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[48]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[49]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[4]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[50]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[51]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[52]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[53]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[54]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[55]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[56]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[57]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[58]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[59]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[5]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[60]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[61]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[62]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[63]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[64]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[65]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[66]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[67]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[68]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[69]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[6]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[70]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[71]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[72]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[73]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[74]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[75]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[76]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[77]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[78]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[79]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[7]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[80]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[81]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[82]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[83]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[84]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[85]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[86]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[87]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[88]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[89]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[8]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[90]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[91]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[92]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[93]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[94]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[95]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[96]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[97]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[98]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[99]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.bounds[9]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[0]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[10]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[11]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[12]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[13]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[14]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[15]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[16]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[17]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[18]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[19]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[1]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[20]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[21]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[22]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[23]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[24]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[25]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[26]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[27]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[28]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[29]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[2]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[30]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[31]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[32]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[33]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[34]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[35]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[36]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[37]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[38]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[39]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[3]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[40]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[41]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[42]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[43]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[44]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[45]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[46]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[47]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[4]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[5]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[6]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[7]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[8]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[2].u_lane.u_config.truth_table[9]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[0]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[100]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[101]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[102]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[103]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[104]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[105]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[106]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[107]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[108]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[109]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[10]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[110]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[111]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[112]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[113]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[114]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[115]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[116]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[117]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[118]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[119]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[11]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[120]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[121]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[122]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[123]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[124]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[125]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[126]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[127]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[128]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[129]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[12]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[130]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[131]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[132]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[133]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[134]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[135]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[136]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[137]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[138]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[139]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[13]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[140]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[141]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[142]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[143]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[144]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[145]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[146]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[147]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[148]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[149]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[14]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[150]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[151]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[152]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[153]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[154]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[155]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[156]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[157]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[158]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[159]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[15]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[160]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[161]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[162]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[163]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[164]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[165]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[166]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[167]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[168]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[169]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[16]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[170]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[171]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[172]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[173]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[174]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[175]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[176]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[177]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[178]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[179]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[17]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[180]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[181]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[182]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[183]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[184]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[185]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[186]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[187]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[188]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[189]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[18]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[190]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[191]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[192]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[193]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[194]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[195]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[196]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[197]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[198]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[199]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[19]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[1]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[200]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[201]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[202]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[203]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[204]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[205]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[206]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[207]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[208]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[209]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[20]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[210]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[211]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[212]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[213]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[214]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[215]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[216]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[217]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[218]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[219]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[21]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[220]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[221]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[222]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[223]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[224]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[225]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[226]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[227]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[228]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[229]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[22]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[230]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[231]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[232]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[233]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[234]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[235]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[236]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[237]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[238]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[239]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[23]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[240]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[241]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[242]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[243]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[244]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[245]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[246]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[247]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[248]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[249]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[24]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[250]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[251]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[252]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[253]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[254]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[255]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[25]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[26]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[27]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[28]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[29]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[2]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[30]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[31]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[32]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[33]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[34]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[35]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[36]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[37]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[38]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[39]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[3]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[40]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[41]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[42]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[43]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[44]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[45]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[46]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[47]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[48]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[49]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[4]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[50]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[51]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[52]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[53]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[54]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[55]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[56]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[57]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[58]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[59]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[5]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[60]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[61]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[62]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[63]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[64]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[65]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[66]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[67]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[68]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[69]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[6]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[70]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[71]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[72]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[73]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[74]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[75]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[76]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[77]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[78]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[79]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[7]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[80]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[81]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[82]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[83]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[84]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[85]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[86]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[87]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[88]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[89]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[8]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[90]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[91]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[92]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[93]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[94]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[95]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[96]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[97]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[98]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[99]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.bounds[9]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[0]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[10]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[11]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[12]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[13]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[14]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[15]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[16]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[17]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[18]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[19]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[1]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[20]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[21]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[22]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[23]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[24]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[25]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[26]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[27]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[28]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[29]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[2]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[30]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[31]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[32]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[33]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[34]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[35]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[36]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[37]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[38]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[39]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[3]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[40]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[41]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[42]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[43]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[44]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[45]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[46]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[47]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[4]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[5]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[6]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[7]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[8]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[3].u_lane.u_config.truth_table[9]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[0]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[100]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[101]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[102]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[103]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[104]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[105]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[106]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[107]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[108]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[109]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[10]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[110]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[111]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[112]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[113]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[114]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[115]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[116]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[117]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[118]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[119]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[11]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[120]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[121]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[122]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[123]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[124]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[125]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[126]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[127]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[128]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[129]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[12]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[130]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[131]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[132]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[133]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[134]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[135]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[136]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[137]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[138]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[139]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[13]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[140]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[141]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[142]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[143]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[144]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[145]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[146]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[147]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[148]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[149]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[14]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[150]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[151]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[152]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[153]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[154]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[155]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[156]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[157]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[158]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[159]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[15]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[160]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[161]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[162]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[163]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[164]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[165]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[166]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[167]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[168]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[169]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[16]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[170]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[171]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[172]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[173]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[174]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[175]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[176]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[177]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[178]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[179]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[17]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[180]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[181]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[182]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[183]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[184]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[185]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[186]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[187]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[188]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[189]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[18]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[190]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[191]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[192]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[193]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[194]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[195]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[196]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[197]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[198]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[199]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[19]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[1]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[200]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[201]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[202]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[203]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[204]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[205]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[206]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[207]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[208]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[209]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[20]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[210]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[211]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[212]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[213]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[214]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[215]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[216]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[217]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[218]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[219]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[21]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[220]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[221]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[222]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[223]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[224]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[225]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[226]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[227]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[228]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[229]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[22]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[230]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[231]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[232]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[233]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[234]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[235]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[236]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[237]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[238]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[239]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[23]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[240]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[241]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[242]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[243]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[244]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[245]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[246]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[247]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[248]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[249]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[24]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[250]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[251]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[252]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[253]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[254]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[255]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[25]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[26]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[27]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[28]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[29]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[2]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[30]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[31]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[32]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[33]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[34]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[35]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[36]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[37]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[38]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[39]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[3]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[40]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[41]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[42]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[43]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[44]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[45]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[46]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[47]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[48]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[49]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[4]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[50]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[51]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[52]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[53]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[54]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[55]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[56]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[57]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[58]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[59]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[5]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[60]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[61]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[62]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[63]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[64]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[65]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[66]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[67]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[68]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[69]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[6]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[70]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[71]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[72]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[73]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[74]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[75]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[76]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[77]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[78]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[79]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[7]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[80]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[81]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[82]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[83]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[84]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[85]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[86]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[87]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[88]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[89]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[8]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[90]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[91]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[92]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[93]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[94]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[95]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[96]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[97]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[98]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[99]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.bounds[9]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[0]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[10]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[11]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[12]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[13]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[14]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[15]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[16]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[17]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[18]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[19]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[1]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[20]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[21]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[22]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[23]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[24]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[25]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[26]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[27]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[28]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[29]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[2]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[30]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[31]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[32]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[33]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[34]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[35]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[36]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[37]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[38]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[39]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[3]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[40]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[41]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[42]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[43]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[44]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[45]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[46]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[47]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[4]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[5]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[6]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[7]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[8]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[4].u_lane.u_config.truth_table[9]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[0]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[100]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[101]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[102]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[103]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[104]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[105]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[106]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[107]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[108]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[109]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[10]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[110]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[111]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[112]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[113]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[114]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[115]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[116]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[117]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[118]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[119]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[11]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[120]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[121]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[122]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[123]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[124]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[125]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[126]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[127]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[128]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[129]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[12]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[130]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[131]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[132]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[133]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[134]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[135]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[136]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[137]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[138]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[139]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[13]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[140]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[141]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[142]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[143]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[144]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[145]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[146]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[147]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[148]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[149]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[14]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[150]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[151]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[152]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[153]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[154]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[155]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[156]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[157]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[158]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[159]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[15]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[160]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[161]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[162]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[163]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[164]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[165]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[166]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[167]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[168]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[169]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[16]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[170]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[171]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[172]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[173]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[174]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[175]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[176]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[177]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[178]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[179]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[17]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[180]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[181]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[182]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[183]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[184]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[185]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[186]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[187]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[188]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[189]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[18]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[190]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[191]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[192]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[193]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[194]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[195]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[196]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[197]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[198]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[199]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[19]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[1]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[200]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[201]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[202]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[203]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[204]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[205]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[206]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[207]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[208]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[209]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[20]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[210]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[211]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[212]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[213]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[214]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[215]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[216]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[217]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[218]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[219]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[21]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[220]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[221]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[222]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[223]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[224]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[225]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[226]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[227]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[228]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[229]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[22]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[230]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[231]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[232]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[233]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[234]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[235]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[236]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[237]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[238]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[239]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[23]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[240]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[241]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[242]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[243]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[244]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[245]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[246]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[247]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[248]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[249]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[24]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[250]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[251]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[252]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[253]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[254]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[255]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[25]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[26]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[27]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[28]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[29]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[2]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[30]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[31]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[32]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[33]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[34]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[35]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[36]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[37]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[38]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[39]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[3]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[40]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[41]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[42]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[43]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[44]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[45]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[46]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[47]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[48]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[49]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[4]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[50]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[51]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[52]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[53]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[54]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[55]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[56]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[57]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[58]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[59]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[5]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[60]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[61]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[62]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[63]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[64]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[65]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[66]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[67]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[68]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[69]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[6]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[70]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[71]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[72]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[73]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[74]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[75]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[76]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[77]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[78]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[79]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[7]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[80]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[81]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[82]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[83]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[84]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[85]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[86]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[87]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[88]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[89]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[8]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[90]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[91]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[92]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[93]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[94]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[95]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[96]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[97]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[98]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[99]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.bounds[9]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[0]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[10]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[11]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[12]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[13]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[14]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[15]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[16]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[17]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[18]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[19]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[1]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[20]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[21]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[22]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[23]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[24]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[25]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[26]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[27]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[28]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[29]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[2]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[30]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[31]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[32]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[33]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[34]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[35]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[36]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[37]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[38]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[39]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[3]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[40]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[41]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[42]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[43]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[44]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[45]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[46]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[47]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[4]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[5]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[6]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[7]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[8]$_DFF_P_/D}]\
           [get_pins {u_lane_gen[5].u_lane.u_config.truth_table[9]$_DFF_P_/D}]]
set_false_path -hold\
    -from [list [get_ports {ring_rst_n}]\
           [get_ports {rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {m_tlast}]
set_load -pin_load 5.0000 [get_ports {m_tvalid}]
set_load -pin_load 5.0000 [get_ports {mbist_done}]
set_load -pin_load 5.0000 [get_ports {mbist_fail}]
set_load -pin_load 5.0000 [get_ports {ring_busy}]
set_load -pin_load 5.0000 [get_ports {s0_tready}]
set_load -pin_load 5.0000 [get_ports {s1_tready}]
set_load -pin_load 5.0000 [get_ports {m_tdata[255]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[254]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[253]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[252]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[251]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[250]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[249]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[248]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[247]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[246]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[245]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[244]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[243]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[242]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[241]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[240]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[239]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[238]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[237]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[236]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[235]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[234]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[233]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[232]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[231]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[230]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[229]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[228]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[227]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[226]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[225]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[224]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[223]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[222]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[221]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[220]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[219]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[218]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[217]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[216]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[215]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[214]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[213]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[212]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[211]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[210]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[209]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[208]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[207]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[206]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[205]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[204]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[203]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[202]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[201]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[200]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[199]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[198]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[197]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[196]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[195]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[194]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[193]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[192]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[191]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[190]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[189]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[188]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[187]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[186]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[185]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[184]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[183]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[182]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[181]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[180]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[179]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[178]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[177]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[176]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[175]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[174]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[173]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[172]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[171]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[170]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[169]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[168]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[167]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[166]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[165]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[164]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[163]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[162]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[161]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[160]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[159]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[158]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[157]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[156]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[155]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[154]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[153]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[152]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[151]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[150]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[149]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[148]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[147]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[146]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[145]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[144]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[143]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[142]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[141]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[140]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[139]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[138]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[137]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[136]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[135]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[134]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[133]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[132]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[131]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[130]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[129]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[128]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[127]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[126]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[125]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[124]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[123]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[122]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[121]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[120]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[119]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[118]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[117]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[116]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[115]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[114]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[113]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[112]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[111]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[110]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[109]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[108]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[107]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[106]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[105]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[104]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[103]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[102]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[101]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[100]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[99]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[98]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[97]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[96]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[95]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[94]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[93]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[92]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[91]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[90]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[89]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[88]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[87]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[86]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[85]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[84]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[83]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[82]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[81]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[80]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[79]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[78]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[77]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[76]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[75]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[74]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[73]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[72]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[71]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[70]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[69]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[68]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[67]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[66]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[65]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[64]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[63]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[62]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[61]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[60]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[59]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[58]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[57]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[56]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[55]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[54]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[53]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[52]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[51]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[50]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[49]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[48]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[47]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[46]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[45]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[44]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[43]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[42]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[41]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[40]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[39]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[38]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[37]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[36]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[35]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[34]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[33]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[32]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[31]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[30]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[29]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[28]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[27]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[26]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[25]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[24]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[23]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[22]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[21]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[20]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[19]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[18]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[17]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[16]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[15]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[14]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[13]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[12]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[11]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[10]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[9]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[8]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[7]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[6]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[5]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[4]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[3]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[2]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[1]}]
set_load -pin_load 5.0000 [get_ports {m_tdata[0]}]
set_load -pin_load 5.0000 [get_ports {m_tdest[3]}]
set_load -pin_load 5.0000 [get_ports {m_tdest[2]}]
set_load -pin_load 5.0000 [get_ports {m_tdest[1]}]
set_load -pin_load 5.0000 [get_ports {m_tdest[0]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[31]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[30]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[29]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[28]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[27]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[26]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[25]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[24]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[23]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[22]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[21]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[20]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[19]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[18]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[17]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[16]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[15]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[14]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[13]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[12]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[11]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[10]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[9]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[8]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[7]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[6]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[5]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[4]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[3]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[2]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[1]}]
set_load -pin_load 5.0000 [get_ports {m_tkeep[0]}]
set_load -pin_load 5.0000 [get_ports {ring_out[7]}]
set_load -pin_load 5.0000 [get_ports {ring_out[6]}]
set_load -pin_load 5.0000 [get_ports {ring_out[5]}]
set_load -pin_load 5.0000 [get_ports {ring_out[4]}]
set_load -pin_load 5.0000 [get_ports {ring_out[3]}]
set_load -pin_load 5.0000 [get_ports {ring_out[2]}]
set_load -pin_load 5.0000 [get_ports {ring_out[1]}]
set_load -pin_load 5.0000 [get_ports {ring_out[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[15]}]
set_load -pin_load 5.0000 [get_ports {scan_out[14]}]
set_load -pin_load 5.0000 [get_ports {scan_out[13]}]
set_load -pin_load 5.0000 [get_ports {scan_out[12]}]
set_load -pin_load 5.0000 [get_ports {scan_out[11]}]
set_load -pin_load 5.0000 [get_ports {scan_out[10]}]
set_load -pin_load 5.0000 [get_ports {scan_out[9]}]
set_load -pin_load 5.0000 [get_ports {scan_out[8]}]
set_load -pin_load 5.0000 [get_ports {scan_out[7]}]
set_load -pin_load 5.0000 [get_ports {scan_out[6]}]
set_load -pin_load 5.0000 [get_ports {scan_out[5]}]
set_load -pin_load 5.0000 [get_ports {scan_out[4]}]
set_load -pin_load 5.0000 [get_ports {scan_out[3]}]
set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {m_tready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mbist_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_op[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_op[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[255]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[254]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[253]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[252]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[251]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[250]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[249]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[248]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[247]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[246]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[245]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[244]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[243]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[242]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[241]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[240]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[239]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[238]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[237]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[236]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[235]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[234]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[233]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[232]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[231]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[230]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[229]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[228]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[227]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[226]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[225]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[224]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[223]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[222]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[221]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[220]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[219]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[218]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[217]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[216]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[215]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[214]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[213]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[212]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[211]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[210]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[209]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[208]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[207]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[206]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[205]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[204]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[203]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[202]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[201]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[200]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[199]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[198]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[197]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[196]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[195]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[194]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[193]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[192]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[191]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[190]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[189]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[188]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[187]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[186]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[185]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[184]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[183]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[182]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[181]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[180]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[179]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[178]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[177]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[176]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[175]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[174]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[173]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[172]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[171]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[170]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[169]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[168]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[167]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[166]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[165]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[164]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[163]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[162]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[161]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[160]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[159]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[158]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[157]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[156]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[155]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[154]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[153]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[152]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[151]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[150]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[149]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[148]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[147]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[146]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[145]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[144]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[143]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[142]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[141]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[140]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[139]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[138]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[137]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[136]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[135]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[134]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[133]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[132]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[131]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[130]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[129]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[128]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[127]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[126]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[125]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[124]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[123]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[122]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[121]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[120]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[119]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[118]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[117]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[116]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[115]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[114]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[113]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[112]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[111]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[110]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[109]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[108]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[107]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[106]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[105]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[104]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[103]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[102]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[101]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[100]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[99]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[98]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[97]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[96]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[95]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[94]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[93]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[92]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[91]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[90]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[89]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[88]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[87]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[86]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[85]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[84]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[83]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[82]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[81]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[80]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[79]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[78]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[77]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[76]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[75]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[74]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[73]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[72]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[71]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[70]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[69]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[68]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[67]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[66]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[65]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[64]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdest[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdest[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdest[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdest[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s0_tdest[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[255]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[254]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[253]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[252]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[251]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[250]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[249]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[248]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[247]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[246]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[245]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[244]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[243]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[242]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[241]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[240]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[239]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[238]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[237]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[236]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[235]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[234]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[233]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[232]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[231]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[230]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[229]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[228]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[227]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[226]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[225]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[224]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[223]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[222]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[221]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[220]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[219]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[218]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[217]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[216]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[215]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[214]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[213]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[212]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[211]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[210]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[209]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[208]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[207]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[206]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[205]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[204]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[203]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[202]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[201]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[200]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[199]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[198]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[197]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[196]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[195]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[194]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[193]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[192]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[191]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[190]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[189]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[188]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[187]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[186]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[185]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[184]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[183]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[182]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[181]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[180]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[179]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[178]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[177]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[176]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[175]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[174]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[173]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[172]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[171]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[170]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[169]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[168]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[167]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[166]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[165]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[164]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[163]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[162]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[161]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[160]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[159]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[158]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[157]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[156]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[155]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[154]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[153]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[152]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[151]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[150]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[149]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[148]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[147]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[146]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[145]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[144]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[143]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[142]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[141]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[140]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[139]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[138]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[137]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[136]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[135]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[134]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[133]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[132]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[131]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[130]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[129]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[128]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[127]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[126]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[125]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[124]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[123]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[122]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[121]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[120]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[119]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[118]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[117]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[116]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[115]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[114]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[113]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[112]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[111]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[110]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[109]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[108]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[107]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[106]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[105]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[104]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[103]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[102]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[101]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[100]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[99]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[98]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[97]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[96]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[95]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[94]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[93]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[92]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[91]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[90]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[89]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[88]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[87]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[86]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[85]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[84]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[83]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[82]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[81]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[80]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[79]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[78]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[77]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[76]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[75]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[74]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[73]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[72]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[71]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[70]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[69]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[68]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[67]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[66]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[65]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[64]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdest[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdest[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdest[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdest[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s1_tdest[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {mbist_mode}]
set_case_analysis 1 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
###############################################################################
# Design Rules
###############################################################################
