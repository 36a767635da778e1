// ----------------------------------------------------------------------------
// rpe_ring.sv: configuration ring and its request flops
// ----------------------------------------------------------------------------

module rpe_ring
  import rpe_pkg::*;
(
  input  logic                             ring_clk,
  input  logic                             ring_rst,
  input  logic                             scan_en,

  // Ring pins
  input  logic [1:0]                       ring_op,
  input  logic [7:0]                       ring_in,
  output logic [7:0]                       ring_out,
  output logic                             ring_busy,

  // Handshake with the core
  output logic                             upd_req,
  output logic                             cap_req,
  input  logic                             upd_ack,
  input  logic                             cap_ack,
  input  logic [STATUS_W-1:0]              snapshot,

  // Lane sections
  output logic [LANES-1:0][LANE_CFG_W-1:0] cfg_bits
);

  logic                         update_ack;
  logic                         capture_ack;
  logic                         ring_clear;
  logic                         take;
  logic                         shift;
  logic                         start_update;
  logic                         start_capture;
  logic                         status_load;
  logic                         status_clk;
  logic [STATUS_BYTES-1:0][7:0] status_bytes;
  logic [7:0]                   section_out [LANES+1];

  // ==========================================================================
  // Acknowledge synchronizers
  // ==========================================================================

  rpe_sync u_sync_update_ack (
    .clk (ring_clk),
    .d   (upd_ack),
    .q   (update_ack)
  );

  rpe_sync u_sync_capture_ack (
    .clk (ring_clk),
    .d   (cap_ack),
    .q   (capture_ack)
  );

  // ==========================================================================
  // Operations and handshake
  // ==========================================================================

  assign take          = !ring_busy && !ring_rst;
  assign shift         = take && (ring_op == RING_SHIFT);
  assign start_update  = take && (ring_op == RING_UPDATE);
  assign start_capture = take && (ring_op == RING_CAPTURE);
  assign status_load   = cap_req && capture_ack;

  // The reset clears the requests on its first edge and the ring bytes on the
  // next one. The core drops cfg_load_req within a few clk cycles of seeing
  // the request fall, so the lanes never load bytes that are being cleared.
  always_ff @(posedge ring_clk) begin
    ring_clear <= ring_rst;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      upd_req <= 1'b0;
      cap_req <= 1'b0;
    end else begin
      if (start_update) begin
        upd_req <= 1'b1;
      end else if (update_ack) begin
        upd_req <= 1'b0;
      end
      if (start_capture) begin
        cap_req <= 1'b1;
      end else if (capture_ack) begin
        cap_req <= 1'b0;
      end
    end
  end

  // Busy until the request has dropped and its acknowledge is seen low
  always_ff @(posedge ring_clk) begin
    ring_busy <= ring_rst || ring_clear || start_update || start_capture ||
                 upd_req || cap_req || update_ack || capture_ack;
  end

  // ==========================================================================
  // Status section
  // ==========================================================================

  // The snapshot is held stable by the core while cap_ack is high
  rpe_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (shift || status_load || ring_clear),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (ring_clear) begin
      status_bytes <= '0;
    end else if (status_load) begin
      status_bytes <= snapshot;
    end else begin
      status_bytes <= {status_bytes[STATUS_BYTES-2:0], ring_in};
    end
  end

  assign section_out[0] = status_bytes[STATUS_BYTES-1];

  // ==========================================================================
  // Lane sections
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_section
    logic                           section_clk;
    logic [LANE_CFG_BYTES-1:0][7:0] bytes;

    rpe_clock_gate u_section_gate (
      .clk         (ring_clk),
      .enable      (shift || ring_clear),
      .test_enable (scan_en),
      .gated_clk   (section_clk)
    );

    always_ff @(posedge section_clk) begin
      if (ring_clear) begin
        bytes <= '0;
      end else begin
        bytes <= {bytes[LANE_CFG_BYTES-2:0], section_out[lane]};
      end
    end

    assign section_out[lane+1] = bytes[LANE_CFG_BYTES-1];
    assign cfg_bits[lane]      = bytes;
  end

  assign ring_out = section_out[LANES];

endmodule
