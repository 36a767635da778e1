// ----------------------------------------------------------------------------
// rpe_predicate.sv: range tests and truth table lookup
// ----------------------------------------------------------------------------

module rpe_predicate
  import rpe_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  // Segment from the merge
  input  logic                            seg_valid,
  input  logic                            seg_batch_end,
  input  logic [ROW_W-1:0]                seg_start,
  input  logic [ROW_W-1:0]                seg_end,
  input  logic [COLUMNS-1:0][VALUE_W-1:0] seg_value,

  // Configuration
  input  logic [COLUMNS-1:0][VALUE_W-1:0] lo,
  input  logic [COLUMNS-1:0][VALUE_W-1:0] hi,
  input  logic [3*(1<<COLUMNS)-1:0]       truth_table,

  // Evaluated segment
  output logic                            pred_valid,
  output logic                            pred_batch_end,
  output logic [ROW_W-1:0]                pred_start,
  output logic [ROW_W-1:0]                pred_end,
  output logic                            pred_filter,
  output logic [1:0]                      pred_branch,

  // Occupancy of the range-test stage
  output logic                            mid_valid,
  output logic                            mid_batch_end
);

  logic [COLUMNS-1:0] in_range;
  logic [COLUMNS-1:0] mid_in_range;
  logic [ROW_W-1:0]   mid_start;
  logic [ROW_W-1:0]   mid_end;
  logic [2:0]         result;

  // ==========================================================================
  // Range tests
  // ==========================================================================

  for (genvar c = 0; c < COLUMNS; c++) begin : g_range
    assign in_range[c] = (lo[c] <= seg_value[c]) && (seg_value[c] <= hi[c]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mid_valid     <= 1'b0;
      mid_batch_end <= 1'b0;
    end else begin
      mid_valid     <= seg_valid;
      mid_batch_end <= seg_batch_end;
    end
  end

  always_ff @(posedge clk) begin
    mid_in_range <= in_range;
    mid_start    <= seg_start;
    mid_end      <= seg_end;
  end

  // ==========================================================================
  // Truth table
  // ==========================================================================

  // Entry i is {branch, filter} at bits 3i+2:3i. The table loads one cycle
  // after the bounds, so a segment meets the table of its own bounds here.
  assign result = truth_table[3*mid_in_range +: 3];

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_valid     <= 1'b0;
      pred_batch_end <= 1'b0;
    end else begin
      pred_valid     <= mid_valid;
      pred_batch_end <= mid_batch_end;
    end
  end

  // Rows and result load every cycle and are read only with pred_valid
  always_ff @(posedge clk) begin
    pred_start  <= mid_start;
    pred_end    <= mid_end;
    pred_filter <= result[0];
    pred_branch <= result[2:1];
  end

endmodule
