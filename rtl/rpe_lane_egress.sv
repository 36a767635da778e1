// ----------------------------------------------------------------------------
// rpe_lane_egress.sv: beat assembly and collection bus hop
// ----------------------------------------------------------------------------

module rpe_lane_egress
  import rpe_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Output-run FIFO head
  input  logic                run_valid,
  input  logic [ROW_W+2:0]    run_data,
  input  logic                run_at_mark,
  output logic                run_pop,
  output logic                run_mark_pop,

  // Selection queue head
  input  logic                sel_valid,
  input  logic [RECORD_W-1:0] sel_data,
  input  logic                sel_at_mark,
  output logic                sel_pop,
  output logic                sel_mark_pop,

  // Collection bus
  input  slot_t               bus_in,
  output slot_t               bus_out,
  output logic                credit_req,
  input  logic                credit_grant,

  output logic                empty
);

  localparam int KINDS = 2;

  logic [KINDS-1:0]                head_valid;
  logic [KINDS-1:0][RECORD_W-1:0]  head_data;
  logic [KINDS-1:0]                at_mark;
  logic [KINDS-1:0]                pop;
  logic [KINDS-1:0]                mark_pop;

  logic [KINDS-1:0]                want_start;
  logic [KINDS-1:0]                start;
  logic [KINDS-1:0]                started;
  logic [KINDS-1:0]                closed;
  logic [KINDS-1:0]                last;
  logic [KINDS-1:0]                sent;
  logic [KINDS-1:0][RECORDS-1:0]   keep;
  logic [KINDS-1:0][EGRESS_W-1:0]  beat;

  logic [1:0]                      credits;
  logic                            offer;
  logic                            insert;
  logic                            send_kind;
  logic                            turn;
  logic                            data_clk;
  logic                            hop_valid;
  logic                            hop_kind;
  logic [2:0]                      hop_lane;
  logic                            hop_last;
  logic [RECORDS-1:0]              hop_keep;
  logic [EGRESS_W-1:0]             hop_data;

  assign head_valid = {sel_valid, run_valid};
  assign head_data  = {sel_data, RECORD_W'(run_data)};
  assign at_mark    = {sel_at_mark, run_at_mark};

  assign run_pop      = pop[KIND_RUN];
  assign sel_pop      = pop[KIND_SELECTION];
  assign run_mark_pop = mark_pop[KIND_RUN];
  assign sel_mark_pop = mark_pop[KIND_SELECTION];

  // ==========================================================================
  // Beat start
  // ==========================================================================

  // credit_req is one pulse per cycle, so the two kinds never start in the
  // same cycle. Output runs go first and selection ranges follow a cycle later.
  assign want_start = ~started & (head_valid | at_mark);
  assign start[0]   = want_start[0];
  assign start[1]   = want_start[1] && !want_start[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_req <= 1'b0;
    end else begin
      credit_req <= |start;
    end
  end

  // ==========================================================================
  // Beat registers
  // ==========================================================================

  for (genvar k = 0; k < KINDS; k++) begin : g_kind
    localparam int WIDTH = (k == 0) ? ROW_W + 3 : RECORD_W;

    logic             filling;
    logic             take;
    logic             close_mark;
    logic             close_full;
    logic [2:0]       count;

    // A full beat closes only when the item after it is known. A mark closes
    // it with m_tlast, so no empty beat follows a batch that fills it exactly.
    assign filling    = (started[k] || start[k]) && !closed[k];
    assign close_mark = filling && at_mark[k];
    assign take       = filling && !at_mark[k] && head_valid[k] && (count != 3'd4);
    assign close_full = filling && !at_mark[k] && head_valid[k] && (count == 3'd4);

    assign pop[k]      = take;
    assign mark_pop[k] = close_mark;

    always_ff @(posedge clk) begin
      if (rst) begin
        started[k] <= 1'b0;
        closed[k]  <= 1'b0;
        last[k]    <= 1'b0;
        count      <= 3'd0;
      end else if (sent[k]) begin
        started[k] <= 1'b0;
        closed[k]  <= 1'b0;
        count      <= 3'd0;
      end else begin
        if (start[k]) begin
          started[k] <= 1'b1;
        end
        if (close_mark || close_full) begin
          closed[k] <= 1'b1;
          last[k]   <= close_mark;
        end
        if (take) begin
          count <= count + 3'd1;
        end
      end
    end

    for (genvar i = 0; i < RECORDS; i++) begin : g_record
      logic             record_clk;
      logic [WIDTH-1:0] record;

      rpe_clock_gate u_gate (
        .clk         (clk),
        .enable      ((take && count == 3'(i)) || rst),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
      );

      always_ff @(posedge record_clk) begin
        record <= head_data[k][WIDTH-1:0];
      end

      // Records past the count go out as zero
      assign keep[k][i]                      = (count > 3'(i));
      assign beat[k][RECORD_W*i +: RECORD_W] = keep[k][i] ? RECORD_W'(record) : '0;
    end
  end

  // ==========================================================================
  // Credits and insertion
  // ==========================================================================

  // A closed beat goes into an empty slot when a credit is held. With both
  // beats closed the kinds take turns.
  assign offer     = (|closed) && (credits != 2'd0);
  assign insert    = offer && !bus_in.valid;
  assign send_kind = closed[1] && (!closed[0] || turn);
  assign sent[0]   = insert && !send_kind;
  assign sent[1]   = insert && send_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 2'd0;
      turn    <= 1'b0;
    end else begin
      credits <= credits + 2'(credit_grant) - 2'(insert);
      if (insert) begin
        turn <= !send_kind;
      end
    end
  end

  // ==========================================================================
  // Collection bus hop
  // ==========================================================================

  // bus_in.valid arrives from the next lane late in the cycle, so it
  // selects the hop input directly and the offered beat is prepared from
  // registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      hop_valid <= 1'b0;
      hop_kind  <= 1'b0;
      hop_lane  <= 3'd0;
      hop_last  <= 1'b0;
      hop_keep  <= '0;
    end else if (bus_in.valid) begin
      hop_valid <= 1'b1;
      hop_kind  <= bus_in.kind;
      hop_lane  <= bus_in.lane;
      hop_last  <= bus_in.last;
      hop_keep  <= bus_in.keep;
    end else begin
      hop_valid <= offer;
      hop_kind  <= send_kind;
      hop_lane  <= 3'(LANE_ID);
      hop_last  <= last[send_kind];
      hop_keep  <= keep[send_kind];
    end
  end

  // Data loads only with a beat in the slot
  rpe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (offer || bus_in.valid || rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    hop_data <= bus_in.valid ? bus_in.data : beat[send_kind];
  end

  assign bus_out.valid = hop_valid;
  assign bus_out.kind  = hop_kind;
  assign bus_out.lane  = hop_lane;
  assign bus_out.last  = hop_last;
  assign bus_out.keep  = hop_keep;
  assign bus_out.data  = hop_data;

  assign empty = (started == '0);

endmodule
