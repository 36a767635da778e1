// ----------------------------------------------------------------------------
// rpe_ingress.sv: ingress pin capture, broadcast and lane credits
// ----------------------------------------------------------------------------

module rpe_ingress
  import rpe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_close,
  input  logic                   core_ready,
  input  logic                   configured,
  input  logic                   mbist_mode,

  // Ingress ports, index 0 and 1
  input  logic [1:0][BEAT_W-1:0] s_tdata,
  input  logic [1:0][4:0]        s_tdest,
  input  logic [1:0]             s_tlast,
  input  logic [1:0]             s_tvalid,
  output logic [1:0]             s_tready,

  // Broadcast to the lanes
  output beat_t [1:0]            beat_out,
  input  logic [LANES-1:0]       credit_return,
  output logic                   err_bad_lane
);

  localparam int CREDIT_W = $clog2(IN_FIFO_DEPTH + 1);

  logic [1:0]                            accept;
  logic [1:0]                            lane_ok;
  logic [1:0][BEAT_W-1:0]                data_q;
  logic [1:0][4:0]                       dest_q;
  logic [1:0]                            last_q;
  logic [1:0]                            valid_q;
  logic [1:0]                            bad_q;
  logic [LANES-1:0][CREDIT_W-1:0]        credits;
  logic [LANES-1:0][CREDIT_W-1:0]        credits_next;
  logic [LANES-1:0]                      room;
  logic [LANES-1:0]                      room_held;
  logic                                  open;

  // ==========================================================================
  // Pin capture and broadcast
  // ==========================================================================

  // The broadcast takes most of a cycle of wire, so the lanes see the capture
  // flops directly. The lane range check is done ahead of the valid flop.
  for (genvar port = 0; port < 2; port++) begin : g_port
    assign accept[port]  = s_tvalid[port] && s_tready[port];
    assign lane_ok[port] = s_tdest[port][4:2] < 3'(LANES);

    always_ff @(posedge clk) begin
      data_q[port] <= s_tdata[port];
      dest_q[port] <= s_tdest[port];
      last_q[port] <= s_tlast[port];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q[port] <= 1'b0;
        bad_q[port]   <= 1'b0;
      end else begin
        valid_q[port] <= accept[port] && lane_ok[port];
        bad_q[port]   <= accept[port] && !lane_ok[port];
      end
    end

    assign beat_out[port].valid  = valid_q[port];
    assign beat_out[port].lane   = dest_q[port][4:2];
    assign beat_out[port].column = dest_q[port][1:0];
    assign beat_out[port].last   = last_q[port];
    assign beat_out[port].data   = data_q[port];
  end

  assign err_bad_lane = |bad_q;

  // ==========================================================================
  // Lane credits
  // ==========================================================================

  // Each counter holds the free entries of one lane input FIFO, less the
  // beats on their way to it. It is reloaded while core_ready is low, so a
  // lane is counted only after every lane has left reset.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    logic                take0;
    logic                take1;
    logic [CREDIT_W-1:0] returned;
    logic                room_none;
    logic                room_one;
    logic                room_two;

    assign take0 = accept[0] && (s_tdest[0][4:2] == 3'(lane));
    assign take1 = accept[1] && (s_tdest[1][4:2] == 3'(lane));

    // tvalid arrives late in the cycle, so the room is prepared for zero,
    // one and two beats taken and selected by the beats of this cycle.
    assign returned  = credits[lane] + CREDIT_W'(credit_return[lane]);
    assign room_none = returned >= CREDIT_W'(2);
    assign room_one  = returned >= CREDIT_W'(3);
    assign room_two  = returned >= CREDIT_W'(4);

    assign credits_next[lane] = returned - CREDIT_W'(take0) - CREDIT_W'(take1);

    // With tready low, a beat on a port stays there into the next cycle,
    // so it claims room in its own lane alone. A port with no beat may
    // bring one for any lane and claims room in each.
    logic claim0;
    logic claim1;
    logic room_any;

    assign claim0   = !s_tvalid[0] || (s_tdest[0][4:2] == 3'(lane));
    assign claim1   = !s_tvalid[1] || (s_tdest[1][4:2] == 3'(lane));
    assign room_any = returned != '0;

    assign room_held[lane] = (claim0 && claim1) ? room_none : ((claim0 || claim1) ? room_any : 1'b1);

    always_comb begin
      case ({take1, take0})
        2'b00:   room[lane] = room_none;
        2'b11:   room[lane] = room_two;
        default: room[lane] = room_one;
      endcase
    end

    always_ff @(posedge clk) begin
      if (!core_ready) begin
        credits[lane] <= CREDIT_W'(IN_FIFO_DEPTH);
      end else begin
        credits[lane] <= credits_next[lane];
      end
    end
  end

  // ==========================================================================
  // Ready flops
  // ==========================================================================

  always_ff @(posedge clk) begin
    open <= core_ready && configured && !mbist_mode;
  end

  // Both ports may send to one lane in one cycle, so every lane must keep two
  // credits after this cycle's beats and returns. While the ports are closed
  // the beats that wait on them are known, and they open where those beats
  // fit, so that one full lane does not hold back the others.
  for (genvar port = 0; port < 2; port++) begin : g_ready
    always_ff @(posedge clk) begin
      if (rst || port_close) begin
        s_tready[port] <= 1'b0;
      end else begin
        s_tready[port] <= open && (s_tready[0] ? (&room) : (&room_held));
      end
    end
  end

endmodule
