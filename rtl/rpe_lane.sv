// ----------------------------------------------------------------------------
// rpe_lane.sv: one evaluator lane, input FIFO to collection bus
// ----------------------------------------------------------------------------

module rpe_lane
  import rpe_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic                      clk,
  input  logic                      lane_rst,
  output logic                      lane_ready,
  input  logic                      scan_en,
  input  logic                      mbist_mode,

  // Ingress broadcast
  input  beat_t [1:0]               beat_in,
  output logic                      credit_return,

  // Configuration
  input  logic [LANE_CFG_W-1:0]     cfg_bits,
  input  logic                      cfg_load_req,
  output logic                      cfg_loaded,

  // Status
  output logic                      idle,
  output logic                      err_order,
  output logic                      err_mismatch,
  output logic                      err_overflow,

  // Collection bus
  input  slot_t                     bus_in,
  output slot_t                     bus_out,
  input  logic                      bus_in_next,
  output logic                      bus_out_next,
  output logic                      credit_req,
  input  logic                      credit_grant,
  input  logic                      credit_pass,

  // MBIST
  output logic                      mbist_done,
  output logic [LANE_MACROS-1:0]    mbist_fail
);

  localparam int RUN_MACRO = COLUMNS;
  localparam int SEL_MACRO = COLUMNS + 1;

  logic                             rst;

  // Input FIFO
  logic                             fifo_valid;
  logic [1:0]                       fifo_column;
  logic                             fifo_last;
  logic [BEAT_W-1:0]                fifo_data;
  logic                             fifo_pop;
  logic                             fifo_empty;

  // Columns
  logic [COLUMNS-1:0]               beat_ready;
  logic [COLUMNS-1:0]               head_valid;
  logic [COLUMNS-1:0][VALUE_W-1:0]  head_value;
  logic [COLUMNS-1:0][ROW_W-1:0]    head_end;
  logic [COLUMNS-1:0]               at_mark;
  logic [COLUMNS-1:0]               column_full;
  logic [COLUMNS-1:0]               column_empty;
  logic [COLUMNS-1:0]               column_pop;
  logic [COLUMNS-1:0]               column_mark_pop;
  logic [COLUMNS-1:0]               column_overflow;

  // Merge
  logic                             out_ready;
  logic                             seg_valid;
  logic                             seg_batch_end;
  logic [ROW_W-1:0]                 seg_start;
  logic [ROW_W-1:0]                 seg_end;
  logic [COLUMNS-1:0][VALUE_W-1:0]  seg_value;
  logic                             merge_busy;
  logic                             merge_mismatch;
  logic                             merge_order;

  // Predicate and configuration
  logic [COLUMNS-1:0][VALUE_W-1:0]  lo;
  logic [COLUMNS-1:0][VALUE_W-1:0]  hi;
  logic [3*(1<<COLUMNS)-1:0]        truth_table;
  logic                             boundary;
  logic                             pred_valid;
  logic                             pred_batch_end;
  logic [ROW_W-1:0]                 pred_start;
  logic [ROW_W-1:0]                 pred_end;
  logic                             pred_filter;
  logic [1:0]                       pred_branch;

  // Compactor and record FIFOs
  logic                             run_push;
  logic [ROW_W+2:0]                 run_record;
  logic                             sel_push;
  logic [RECORD_W-1:0]              sel_record;
  logic                             mark_push;
  logic                             compactor_open;
  logic                             mid_valid;
  logic                             mid_batch_end;
  logic [2:0]                       need_records;
  logic [2:0]                       need_marks;
  logic                             run_room;
  logic                             sel_room;
  logic                             run_empty;
  logic                             sel_empty;
  logic                             run_valid;
  logic [ROW_W+2:0]                 run_data;
  logic                             run_at_mark;
  logic                             run_pop;
  logic                             run_mark_pop;
  logic                             sel_valid;
  logic [RECORD_W-1:0]              sel_data;
  logic                             sel_at_mark;
  logic                             sel_pop;
  logic                             sel_mark_pop;
  logic                             egress_empty;

  // MBIST
  logic                             bist_ce;
  logic                             bist_we;
  logic [7:0]                       bist_addr;
  logic                             bist_wbit;
  logic                             bist_cmp;
  logic                             bist_ebit;

  // ==========================================================================
  // Reset stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst        <= lane_rst;
    lane_ready <= !rst && !lane_rst;
  end

  // ==========================================================================
  // Input FIFO
  // ==========================================================================

  rpe_lane_fifo #(
    .LANE_ID (LANE_ID)
  ) u_fifo (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .beat_in       (beat_in),
    .head_valid    (fifo_valid),
    .head_column   (fifo_column),
    .head_last     (fifo_last),
    .head_data     (fifo_data),
    .pop           (fifo_pop),
    .empty         (fifo_empty),
    .credit_return (credit_return)
  );

  assign fifo_pop = fifo_valid && beat_ready[fifo_column];

  // ==========================================================================
  // Columns
  // ==========================================================================

  for (genvar c = 0; c < COLUMNS; c++) begin : u_col_gen
    rpe_column u_column (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .mbist_mode   (mbist_mode),
      .beat_valid   (fifo_valid && (fifo_column == 2'(c))),
      .beat_last    (fifo_last),
      .beat_data    (fifo_data),
      .beat_ready   (beat_ready[c]),
      .head_valid   (head_valid[c]),
      .head_value   (head_value[c]),
      .head_end     (head_end[c]),
      .at_mark      (at_mark[c]),
      .full         (column_full[c]),
      .empty        (column_empty[c]),
      .pop          (column_pop[c]),
      .mark_pop     (column_mark_pop[c]),
      .err_overflow (column_overflow[c]),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_wbit    (bist_wbit),
      .bist_cmp     (bist_cmp),
      .bist_ebit    (bist_ebit),
      .bist_fail    (mbist_fail[c])
    );
  end

  // ==========================================================================
  // Boundary merge
  // ==========================================================================

  rpe_merge u_merge (
    .clk           (clk),
    .rst           (rst),
    .head_valid    (head_valid),
    .head_value    (head_value),
    .head_end      (head_end),
    .at_mark       (at_mark),
    .full          (column_full),
    .pop           (column_pop),
    .mark_pop      (column_mark_pop),
    .out_ready     (out_ready),
    .seg_valid     (seg_valid),
    .seg_batch_end (seg_batch_end),
    .seg_start     (seg_start),
    .seg_end       (seg_end),
    .seg_value     (seg_value),
    .busy          (merge_busy),
    .err_mismatch  (merge_mismatch),
    .err_order     (merge_order)
  );

  // ==========================================================================
  // Configuration and predicate
  // ==========================================================================

  // New shadows apply from the segment after a batch-end token, or at once
  // when no batch is open ahead of the predicate.
  assign boundary = seg_batch_end
                 || (fifo_empty && (&column_empty) && !merge_busy && !seg_valid);

  rpe_lane_config u_config (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cfg_bits     (cfg_bits),
    .cfg_load_req (cfg_load_req),
    .boundary     (boundary),
    .cfg_loaded   (cfg_loaded),
    .lo           (lo),
    .hi           (hi),
    .truth_table  (truth_table)
  );

  rpe_predicate u_predicate (
    .clk            (clk),
    .rst            (rst),
    .seg_valid      (seg_valid),
    .seg_batch_end  (seg_batch_end),
    .seg_start      (seg_start),
    .seg_end        (seg_end),
    .seg_value      (seg_value),
    .lo             (lo),
    .hi             (hi),
    .truth_table    (truth_table),
    .pred_valid     (pred_valid),
    .pred_batch_end (pred_batch_end),
    .pred_start     (pred_start),
    .pred_end       (pred_end),
    .pred_filter    (pred_filter),
    .pred_branch    (pred_branch),
    .mid_valid      (mid_valid),
    .mid_batch_end  (mid_batch_end)
  );

  // ==========================================================================
  // Compactor
  // ==========================================================================

  rpe_compactor u_compactor (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .pred_valid     (pred_valid),
    .pred_batch_end (pred_batch_end),
    .pred_start     (pred_start),
    .pred_end       (pred_end),
    .pred_filter    (pred_filter),
    .pred_branch    (pred_branch),
    .run_push       (run_push),
    .run_record     (run_record),
    .sel_push       (sel_push),
    .sel_record     (sel_record),
    .mark_push      (mark_push),
    .open           (compactor_open)
  );

  // ==========================================================================
  // Room behind the merge
  // ==========================================================================

  // out_ready seen in cycle t lets the merge emit in t+1, which pushes into
  // the record FIFOs in t+2. The room is read from registers one cycle
  // earlier, so it must also cover the items in the merge output, in both
  // predicate stages and the one that the current out_ready still allows.
  // Each item pushes at most one record and one mark into each FIFO.
  assign need_records = 3'd1 + 3'(seg_valid || seg_batch_end) + 3'(mid_valid || mid_batch_end)
                      + 3'(pred_valid || pred_batch_end) + 3'(out_ready);
  assign need_marks   = 3'd1 + 3'(seg_batch_end) + 3'(mid_batch_end) + 3'(pred_batch_end)
                      + 3'(out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= run_room && sel_room;
    end
  end

  // ==========================================================================
  // Record FIFOs
  // ==========================================================================

  rpe_run_fifo u_run_fifo (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .mbist_mode   (mbist_mode),
    .push         (run_push),
    .push_data    (run_record),
    .mark_push    (mark_push),
    .head_valid   (run_valid),
    .head_data    (run_data),
    .at_mark      (run_at_mark),
    .pop          (run_pop),
    .mark_pop     (run_mark_pop),
    .need_records (need_records),
    .need_marks   (need_marks),
    .room         (run_room),
    .empty        (run_empty),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wbit    (bist_wbit),
    .bist_cmp     (bist_cmp),
    .bist_ebit    (bist_ebit),
    .bist_fail    (mbist_fail[RUN_MACRO])
  );

  rpe_sel_fifo u_sel_fifo (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .mbist_mode   (mbist_mode),
    .push         (sel_push),
    .push_data    (sel_record),
    .mark_push    (mark_push),
    .head_valid   (sel_valid),
    .head_data    (sel_data),
    .at_mark      (sel_at_mark),
    .pop          (sel_pop),
    .mark_pop     (sel_mark_pop),
    .need_records (need_records),
    .need_marks   (need_marks),
    .room         (sel_room),
    .empty        (sel_empty),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wbit    (bist_wbit),
    .bist_cmp     (bist_cmp),
    .bist_ebit    (bist_ebit),
    .bist_fail    (mbist_fail[SEL_MACRO])
  );

  // ==========================================================================
  // Lane egress
  // ==========================================================================

  rpe_lane_egress #(
    .LANE_ID (LANE_ID)
  ) u_egress (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .run_valid    (run_valid),
    .run_data     (run_data),
    .run_at_mark  (run_at_mark),
    .run_pop      (run_pop),
    .run_mark_pop (run_mark_pop),
    .sel_valid    (sel_valid),
    .sel_data     (sel_data),
    .sel_at_mark  (sel_at_mark),
    .sel_pop      (sel_pop),
    .sel_mark_pop (sel_mark_pop),
    .bus_in       (bus_in),
    .bus_out      (bus_out),
    .bus_in_next  (bus_in_next),
    .bus_out_next (bus_out_next),
    .credit_req   (credit_req),
    .credit_grant (credit_grant),
    .credit_pass  (credit_pass),
    .empty        (egress_empty)
  );

  // ==========================================================================
  // MBIST
  // ==========================================================================

  rpe_mbist_engine #(
    .ADDR_W (8)
  ) u_mbist (
    .clk        (clk),
    .rst        (rst),
    .mbist_mode (mbist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_cmp   (bist_cmp),
    .bist_ebit  (bist_ebit),
    .done       (mbist_done)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      idle         <= 1'b0;
      err_order    <= 1'b0;
      err_mismatch <= 1'b0;
      err_overflow <= 1'b0;
    end else begin
      idle         <= fifo_empty && (&column_empty) && !merge_busy
                   && !seg_valid && !seg_batch_end && !mid_valid && !mid_batch_end
                   && !pred_valid && !pred_batch_end
                   && !compactor_open && run_empty && sel_empty && egress_empty;
      err_order    <= merge_order;
      err_mismatch <= merge_mismatch;
      err_overflow <= |column_overflow;
    end
  end

endmodule
