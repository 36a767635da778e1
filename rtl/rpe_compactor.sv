// ----------------------------------------------------------------------------
// rpe_compactor.sv: output runs and selection ranges of a lane
// ----------------------------------------------------------------------------

module rpe_compactor
  import rpe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Evaluated segment
  input  logic                pred_valid,
  input  logic                pred_batch_end,
  input  logic [ROW_W-1:0]    pred_start,
  input  logic [ROW_W-1:0]    pred_end,
  input  logic                pred_filter,
  input  logic [1:0]          pred_branch,

  // Records and batch-end marks
  output logic                run_push,
  output logic [ROW_W+2:0]    run_record,
  output logic                sel_push,
  output logic [RECORD_W-1:0] sel_record,
  output logic                mark_push,
  output logic                open
);

  logic [2:0]       result;
  logic [2:0]       run_result;
  logic             range_open;
  logic             range_starts;
  logic [ROW_W-1:0] last_end;
  logic [ROW_W-1:0] range_start;
  logic             end_clk;
  logic             start_clk;

  // run_result is {branch, filter} of the open run. While a run with filter 1
  // is open, so is a selection range, and both end at the last segment's end.
  assign result       = {pred_branch, pred_filter};
  assign range_open   = open && run_result[0];
  assign range_starts = pred_valid && pred_filter && !range_open;

  // ==========================================================================
  // Closing records
  // ==========================================================================

  assign run_push  = open && ((pred_valid && result != run_result) || pred_batch_end);
  assign sel_push  = range_open && ((pred_valid && !pred_filter) || pred_batch_end);
  assign mark_push = pred_batch_end;

  assign run_record = {run_result, last_end};
  assign sel_record = {last_end, range_start};

  // ==========================================================================
  // Open run and range
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      open       <= 1'b0;
      run_result <= 3'd0;
    end else if (pred_valid) begin
      open       <= 1'b1;
      run_result <= result;
    end else if (pred_batch_end) begin
      open       <= 1'b0;
    end
  end

  rpe_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (pred_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk) begin
    last_end <= pred_end;
  end

  rpe_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (range_starts || rst),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    range_start <= pred_start;
  end

endmodule
