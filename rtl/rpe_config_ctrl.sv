// ----------------------------------------------------------------------------
// rpe_config_ctrl.sv: core side of the ring update and capture
// ----------------------------------------------------------------------------

module rpe_config_ctrl
  import rpe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // Ring handshake
  input  logic                              upd_req,
  input  logic                              cap_req,
  output logic                              upd_ack,
  output logic                              cap_ack,
  output logic [STATUS_W-1:0]               snapshot,

  // Lane configuration
  output logic                              cfg_load_req,
  input  logic [LANES-1:0]                  cfg_loaded,
  output logic                              configured,

  // Status sources
  input  logic [LANES-1:0]                  lane_idle,
  input  logic [LANES-1:0]                  lane_err_order,
  input  logic [LANES-1:0]                  lane_err_mismatch,
  input  logic [LANES-1:0]                  lane_err_overflow,
  input  logic                              err_bad_lane,
  input  logic [LANES-1:0]                  lane_mbist_done,
  input  logic [LANES-1:0][LANE_MACROS-1:0] lane_mbist_fail,
  input  logic                              stage_mbist_done,
  input  logic [STAGE_BANKS-1:0]            stage_mbist_fail,
  output logic                              mbist_done,
  output logic                              mbist_fail
);

  localparam int SNAP_W   = ST_OVERFLOW + LANES;
  localparam int SETTLE_W = 6;

  logic                update_request;
  logic                capture_request;
  logic [SETTLE_W-1:0] settle_count;
  logic                answer;
  logic                all_loaded;
  logic                snap_load;
  logic                snap_clk;
  logic [SNAP_W-1:0]   snap_reg;
  logic [SNAP_W-1:0]   status;
  logic                bad_lane_sticky;
  logic [LANES-1:0]    order_sticky;
  logic [LANES-1:0]    mismatch_sticky;
  logic [LANES-1:0]    overflow_sticky;

  // ==========================================================================
  // Request synchronizers
  // ==========================================================================

  rpe_sync u_sync_update (
    .clk (clk),
    .d   (upd_req),
    .q   (update_request)
  );

  rpe_sync u_sync_capture (
    .clk (clk),
    .d   (cap_req),
    .q   (capture_request)
  );

  // Requests are answered only 63 cycles after a core reset ends. The reset
  // clears an acknowledge that the ring may still act on for up to three
  // ring_clk edges. Answering the same request again inside that window
  // would reload the snapshot or the shadows while the ring reads or shifts.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (!answer) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign answer = &settle_count;

  // ==========================================================================
  // Update
  // ==========================================================================

  // The lanes load their shadows at their own batch boundaries. An update cut
  // short by a ring reset leaves configured as it was.
  assign all_loaded = &cfg_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_load_req <= 1'b0;
      upd_ack      <= 1'b0;
      configured   <= 1'b0;
    end else begin
      cfg_load_req <= update_request && answer;
      upd_ack      <= update_request && (upd_ack || (cfg_load_req && all_loaded));
      if (update_request && cfg_load_req && all_loaded) begin
        configured <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Capture
  // ==========================================================================

  assign snap_load = !rst && answer && capture_request && !cap_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_ack <= 1'b0;
    end else begin
      cap_ack <= capture_request && (cap_ack || answer);
    end
  end

  // Status word
  always_comb begin
    status = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      status[lane*LANE_MACROS +: LANE_MACROS] = lane_mbist_fail[lane];
    end
    status[ST_STAGE_FAIL +: STAGE_BANKS]     = stage_mbist_fail;
    status[ST_MBIST_DONE]                    = mbist_done;
    status[ST_CONFIGURED]                    = configured;
    status[ST_IDLE +: LANES]                 = lane_idle;
    status[ST_BAD_LANE]                      = bad_lane_sticky;
    status[ST_ORDER +: LANES]                = order_sticky;
    status[ST_MISMATCH +: LANES]             = mismatch_sticky;
    status[ST_OVERFLOW +: LANES]             = overflow_sticky;
  end

  // The snapshot has no reset, so that a capture cut by a core reset still
  // delivers the word that was loaded.
  rpe_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_load),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_reg <= status;
  end

  assign snapshot = {{(STATUS_W-SNAP_W){1'b0}}, snap_reg};

  // ==========================================================================
  // Sticky error bits
  // ==========================================================================

  // A capture clears the bits it has read. An event in the same cycle stays.
  always_ff @(posedge clk) begin
    if (rst) begin
      bad_lane_sticky <= 1'b0;
      order_sticky    <= '0;
      mismatch_sticky <= '0;
      overflow_sticky <= '0;
    end else if (snap_load) begin
      bad_lane_sticky <= err_bad_lane;
      order_sticky    <= lane_err_order;
      mismatch_sticky <= lane_err_mismatch;
      overflow_sticky <= lane_err_overflow;
    end else begin
      bad_lane_sticky <= bad_lane_sticky | err_bad_lane;
      order_sticky    <= order_sticky | lane_err_order;
      mismatch_sticky <= mismatch_sticky | lane_err_mismatch;
      overflow_sticky <= overflow_sticky | lane_err_overflow;
    end
  end

  // ==========================================================================
  // MBIST result pins
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= (&lane_mbist_done) && stage_mbist_done;
      mbist_fail <= (|lane_mbist_fail) || (|stage_mbist_fail);
    end
  end

endmodule
