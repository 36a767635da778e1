// ----------------------------------------------------------------------------
// rpe_top.sv: run-length predicate evaluator top level
// ----------------------------------------------------------------------------

module rpe_top
  import rpe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,

  // Ingress
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0]         s0_tdata,
  input  logic [255:0]         s1_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [4:0]           s0_tdest,
  input  logic [4:0]           s1_tdest,
  input  logic                 s0_tlast,
  input  logic                 s1_tlast,
  input  logic                 s0_tvalid,
  input  logic                 s1_tvalid,
  output logic                 s0_tready,
  output logic                 s1_tready,

  // Egress
  output logic [255:0]         m_tdata,
  output logic [31:0]          m_tkeep,
  output logic [3:0]           m_tdest,
  output logic                 m_tlast,
  output logic                 m_tvalid,
  input  logic                 m_tready,

  // Configuration ring
  input  logic [1:0]           ring_op,
  input  logic [7:0]           ring_in,
  output logic [7:0]           ring_out,
  output logic                 ring_busy,

  // Test
  input  logic                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]          scan_out,
  input  logic                 mbist_mode,
  output logic                 mbist_done,
  output logic                 mbist_fail
);

  // Resets
  logic                                  core_rst;
  logic                                  ring_rst;
  logic                                  port_close;
  logic                                  unit_rst;
  logic [LANES-1:0]                      lane_rst;
  logic [LANES-1:0]                      lane_ready;
  logic                                  core_ready;

  // Ingress
  logic [1:0]                            s_tready;
  beat_t [1:0]                           beat;
  logic [LANES-1:0]                      credit_return;
  logic                                  err_bad_lane;

  // Lanes
  slot_t                                 bus [LANES+1];
  logic [LANES:0]                        bus_next;
  logic [LANES-1:0]                      credit_req;
  logic [LANES-1:0]                      credit_grant;
  logic [LANES-1:0]                      credit_pass;
  logic [LANES-1:0]                      lane_idle;
  logic [LANES-1:0]                      lane_err_order;
  logic [LANES-1:0]                      lane_err_mismatch;
  logic [LANES-1:0]                      lane_err_overflow;
  logic [LANES-1:0]                      lane_mbist_done;
  logic [LANES-1:0][LANE_MACROS-1:0]     lane_mbist_fail;

  // Configuration
  logic [LANES-1:0][LANE_CFG_W-1:0]      cfg_bits;
  logic                                  cfg_load_req;
  logic [LANES-1:0]                      cfg_loaded;
  logic                                  configured;
  logic                                  upd_req;
  logic                                  cap_req;
  logic                                  upd_ack;
  logic                                  cap_ack;
  logic [STATUS_W-1:0]                   snapshot;

  // Egress
  logic                                  stage_mbist_done;
  logic [STAGE_BANKS-1:0]                stage_mbist_fail;

  // ==========================================================================
  // Resets
  // ==========================================================================

  rpe_reset_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  rpe_reset_sync u_ring_rst_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  rpe_reset_ctrl u_reset (
    .clk        (clk),
    .core_rst   (core_rst),
    .lane_ready (lane_ready),
    .port_close (port_close),
    .unit_rst   (unit_rst),
    .lane_rst   (lane_rst),
    .core_ready (core_ready)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================

  rpe_ingress u_ingress (
    .clk           (clk),
    .rst           (unit_rst),
    .port_close    (port_close),
    .core_ready    (core_ready),
    .configured    (configured),
    .mbist_mode    (mbist_mode),
    .s_tdata       ({s1_tdata[BEAT_W-1:0], s0_tdata[BEAT_W-1:0]}),
    .s_tdest       ({s1_tdest, s0_tdest}),
    .s_tlast       ({s1_tlast, s0_tlast}),
    .s_tvalid      ({s1_tvalid, s0_tvalid}),
    .s_tready      (s_tready),
    .beat_out      (beat),
    .credit_return (credit_return),
    .err_bad_lane  (err_bad_lane)
  );

  assign s0_tready = s_tready[0];
  assign s1_tready = s_tready[1];

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // The collection bus runs from the last lane towards lane 0 and the packer
  assign bus[LANES]      = '0;
  assign bus_next[LANES] = 1'b0;

  for (genvar L = 0; L < LANES; L++) begin : u_lane_gen
    rpe_lane #(
      .LANE_ID (L)
    ) u_lane (
      .clk           (clk),
      .lane_rst      (lane_rst[L]),
      .lane_ready    (lane_ready[L]),
      .scan_en       (scan_en),
      .mbist_mode    (mbist_mode),
      .beat_in       (beat),
      .credit_return (credit_return[L]),
      .cfg_bits      (cfg_bits[L]),
      .cfg_load_req  (cfg_load_req),
      .cfg_loaded    (cfg_loaded[L]),
      .idle          (lane_idle[L]),
      .err_order     (lane_err_order[L]),
      .err_mismatch  (lane_err_mismatch[L]),
      .err_overflow  (lane_err_overflow[L]),
      .bus_in        (bus[L+1]),
      .bus_out       (bus[L]),
      .bus_in_next   (bus_next[L+1]),
      .bus_out_next  (bus_next[L]),
      .credit_req    (credit_req[L]),
      .credit_grant  (credit_grant[L]),
      .credit_pass   (credit_pass[L]),
      .mbist_done    (lane_mbist_done[L]),
      .mbist_fail    (lane_mbist_fail[L])
    );
  end

  // ==========================================================================
  // Egress
  // ==========================================================================

  rpe_egress u_egress (
    .clk          (clk),
    .rst          (unit_rst),
    .scan_en      (scan_en),
    .port_close   (port_close),
    .core_ready   (core_ready),
    .mbist_mode   (mbist_mode),
    .bus_in       (bus[0]),
    .credit_req   (credit_req),
    .credit_grant (credit_grant),
    .credit_pass  (credit_pass),
    .m_tdata      (m_tdata),
    .m_tkeep      (m_tkeep),
    .m_tdest      (m_tdest),
    .m_tlast      (m_tlast),
    .m_tvalid     (m_tvalid),
    .m_tready     (m_tready),
    .mbist_done   (stage_mbist_done),
    .mbist_fail   (stage_mbist_fail)
  );

  // ==========================================================================
  // Configuration ring and status
  // ==========================================================================

  rpe_ring u_ring (
    .ring_clk  (ring_clk),
    .ring_rst  (ring_rst),
    .scan_en   (scan_en),
    .ring_op   (ring_op),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .ring_busy (ring_busy),
    .upd_req   (upd_req),
    .cap_req   (cap_req),
    .upd_ack   (upd_ack),
    .cap_ack   (cap_ack),
    .snapshot  (snapshot),
    .cfg_bits  (cfg_bits)
  );

  rpe_config_ctrl u_config (
    .clk               (clk),
    .rst               (unit_rst),
    .scan_en           (scan_en),
    .upd_req           (upd_req),
    .cap_req           (cap_req),
    .upd_ack           (upd_ack),
    .cap_ack           (cap_ack),
    .snapshot          (snapshot),
    .cfg_load_req      (cfg_load_req),
    .cfg_loaded        (cfg_loaded),
    .configured        (configured),
    .lane_idle         (lane_idle),
    .lane_err_order    (lane_err_order),
    .lane_err_mismatch (lane_err_mismatch),
    .lane_err_overflow (lane_err_overflow),
    .err_bad_lane      (err_bad_lane),
    .lane_mbist_done   (lane_mbist_done),
    .lane_mbist_fail   (lane_mbist_fail),
    .stage_mbist_done  (stage_mbist_done),
    .stage_mbist_fail  (stage_mbist_fail),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
