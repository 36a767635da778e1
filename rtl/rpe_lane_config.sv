// ----------------------------------------------------------------------------
// rpe_lane_config.sv: predicate configuration shadows of one lane
// ----------------------------------------------------------------------------

module rpe_lane_config
  import rpe_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic [LANE_CFG_W-1:0]           cfg_bits,
  input  logic                            cfg_load_req,
  input  logic                            boundary,
  output logic                            cfg_loaded,
  output logic [COLUMNS-1:0][VALUE_W-1:0] lo,
  output logic [COLUMNS-1:0][VALUE_W-1:0] hi,
  output logic [3*(1<<COLUMNS)-1:0]       truth_table
);

  localparam int TABLE_W = 3 * (1 << COLUMNS);

  logic                  load;
  logic                  table_load;
  logic                  bounds_clk;
  logic                  table_clk;
  logic [64*COLUMNS-1:0] bounds;

  // A lane loads once per request, at a batch boundary, so that every
  // segment of one batch sees one configuration.
  assign load = cfg_load_req && !cfg_loaded && boundary;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_loaded <= 1'b0;
      table_load <= 1'b0;
    end else begin
      cfg_loaded <= cfg_load_req && (cfg_loaded || boundary);
      table_load <= load;
    end
  end

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  // cfg_bits comes from the ring clock domain. It is stable while
  // cfg_load_req is high, so it is sampled without a synchronizer. The
  // shadows have no reset: the ports stay closed after a core reset until an
  // update has loaded them again.
  rpe_clock_gate u_bounds_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    bounds <= cfg_bits[64*COLUMNS-1:0];
  end

  // The table is read one pipeline stage after the bounds, so it loads one
  // cycle later.
  rpe_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    truth_table <= cfg_bits[64*COLUMNS +: TABLE_W];
  end

  // Byte 8c holds bits 7:0 of lo[c], byte 8c+4 bits 7:0 of hi[c]
  for (genvar c = 0; c < COLUMNS; c++) begin : g_bounds
    assign lo[c] = bounds[64*c +: VALUE_W];
    assign hi[c] = bounds[64*c + 32 +: VALUE_W];
  end

endmodule
