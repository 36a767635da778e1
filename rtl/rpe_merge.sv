// ----------------------------------------------------------------------------
// rpe_merge.sv: boundary merge of the four column heads
// ----------------------------------------------------------------------------

module rpe_merge
  import rpe_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic [COLUMNS-1:0]              head_valid,
  input  logic [COLUMNS-1:0][VALUE_W-1:0] head_value,
  input  logic [COLUMNS-1:0][ROW_W-1:0]   head_end,
  input  logic [COLUMNS-1:0]              at_mark,
  input  logic [COLUMNS-1:0]              full,
  output logic [COLUMNS-1:0]              pop,
  output logic [COLUMNS-1:0]              mark_pop,
  input  logic                            out_ready,
  output logic                            seg_valid,
  output logic                            seg_batch_end,
  output logic [ROW_W-1:0]                seg_start,
  output logic [ROW_W-1:0]                seg_end,
  output logic [COLUMNS-1:0][VALUE_W-1:0] seg_value,
  output logic                            busy,
  output logic                            err_mismatch,
  output logic                            err_order
);

  // A column can lack a head for a cycle or two while its SRAM read is in
  // flight, so an order error is raised only after ORDER_HOLD cycles.
  localparam int ORDER_HOLD = 8;
  localparam int ORDER_W    = $clog2(ORDER_HOLD + 1);

  logic [COLUMNS-1:0]              ready_head;
  logic [COLUMNS-1:0]              waiting;
  logic                            mismatch;
  logic                            segment_go;
  logic                            token_go;
  logic [COLUMNS-1:0][COLUMNS-1:0] below;
  logic [COLUMNS-1:0][COLUMNS-1:0] same;
  logic [COLUMNS-1:0]              is_min;
  logic [ROW_W-1:0]                min_end;
  logic                            first_segment;
  logic                            flushing;
  logic                            batch_open;
  logic                            batch_open_next;
  logic                            order_stuck;
  logic [ORDER_W-1:0]              order_count;

  // ==========================================================================
  // Head state
  // ==========================================================================

  // Heads of the current batch. A column at its mark may already hold
  // entries of the next batch, which stay in place.
  assign ready_head = head_valid & ~at_mark;
  assign waiting    = ~head_valid & ~at_mark;

  assign mismatch   = (|at_mark) && (|ready_head);
  assign segment_go = (&ready_head) && out_ready;
  assign token_go   = (&at_mark) && out_ready;

  // ==========================================================================
  // Minimum end row
  // ==========================================================================

  // Pairwise compares
  always_comb begin
    below = '0;
    same  = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int d = c + 1; d < COLUMNS; d++) begin
        below[c][d] = head_end[c] < head_end[d];
        same[c][d]  = head_end[c] == head_end[d];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      is_min[c] = 1'b1;
      for (int d = 0; d < COLUMNS; d++) begin
        if (d > c) begin
          is_min[c] &= below[c][d] || same[c][d];
        end else if (d < c) begin
          is_min[c] &= !below[d][c];
        end
      end
    end
  end

  always_comb begin
    min_end = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      min_end |= {ROW_W{is_min[c]}} & head_end[c];
    end
  end

  // ==========================================================================
  // Pops
  // ==========================================================================

  // During a mismatch flush every head of the current batch is discarded
  always_comb begin
    if (segment_go) begin
      pop = is_min;
    end else if (mismatch) begin
      pop = ready_head;
    end else begin
      pop = '0;
    end
  end

  assign mark_pop = {COLUMNS{token_go}};

  // ==========================================================================
  // Segment output
  // ==========================================================================

  // The merge has no scan enable, so it holds no clock gate. seg_start and
  // seg_value load in every cycle and are read only with seg_valid. seg_end
  // holds the previous end row and loads through an enable mux.
  always_ff @(posedge clk) begin
    seg_start <= first_segment ? '0 : seg_end + 1'b1;
    seg_value <= head_value;
  end

  always_ff @(posedge clk) begin
    if (segment_go) begin
      seg_end <= min_end;
    end
  end

  assign batch_open_next = (batch_open || |pop) && !token_go;
  assign order_stuck     = (|full) && (|waiting);

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid     <= 1'b0;
      seg_batch_end <= 1'b0;
      first_segment <= 1'b1;
      flushing      <= 1'b0;
      batch_open    <= 1'b0;
      busy          <= 1'b0;
      err_mismatch  <= 1'b0;
      err_order     <= 1'b0;
      order_count   <= '0;
    end else begin
      seg_valid     <= segment_go;
      seg_batch_end <= token_go;
      first_segment <= token_go || (first_segment && !segment_go);
      flushing      <= (flushing || mismatch) && !token_go;
      batch_open    <= batch_open_next;
      busy          <= batch_open_next || segment_go || token_go;
      err_mismatch  <= mismatch && !flushing;
      order_count   <= !order_stuck ? '0
                       : (order_count == ORDER_W'(ORDER_HOLD)) ? order_count : order_count + 1'b1;
      err_order     <= order_stuck && (order_count == ORDER_W'(ORDER_HOLD));
    end
  end

endmodule
