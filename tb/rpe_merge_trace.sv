// ----------------------------------------------------------------------------
// rpe_merge_trace.sv: per-cycle merge trace of every lane
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rpe_merge_trace
  import rpe_pkg::*;
(
  input logic clk
);

  localparam int FIFO_DEPTH = IN_FIFO_DEPTH;
  localparam int COLUMN_BIT = BEAT_W + 1;

  // ----------------------------------------------------------------------------
  // Lane state
  // ----------------------------------------------------------------------------

  logic [LANES-1:0]              seg_valid;
  logic [LANES-1:0]              lane_rst;
  logic [LANES-1:0]              out_ready;
  logic [LANES-1:0]              room;
  logic [LANES-1:0]              fifo_valid;
  logic [LANES-1:0][COLUMNS-1:0] head_valid;
  logic [LANES-1:0][COLUMNS-1:0] at_mark;
  logic [LANES-1:0][COLUMNS-1:0] sram_held;
  logic [LANES-1:0][COLUMNS-1:0] read_pending;
  logic [LANES-1:0][COLUMNS-1:0] pop;
  logic [LANES-1:0][COLUMNS-1:0] read_blocked;
  logic [LANES-1:0][COLUMNS-1:0] stage_busy;
  logic [LANES-1:0][COLUMNS-1:0] bypass_push;
  logic [LANES-1:0][COLUMNS-1:0] fifo_holds;

  for (genvar l = 0; l < LANES; l++) begin : lane_gen
    assign seg_valid[l]  = rpe_tb.dut.u_lane_gen[l].u_lane.seg_valid;
    assign lane_rst[l]   = rpe_tb.dut.u_lane_gen[l].u_lane.rst;
    assign out_ready[l]  = rpe_tb.dut.u_lane_gen[l].u_lane.out_ready;
    assign room[l]       = rpe_tb.dut.u_lane_gen[l].u_lane.run_room
                        && rpe_tb.dut.u_lane_gen[l].u_lane.sel_room;
    assign fifo_valid[l] = rpe_tb.dut.u_lane_gen[l].u_lane.fifo_valid;

    for (genvar c = 0; c < COLUMNS; c++) begin : column_gen
      assign head_valid[l][c]   = rpe_tb.dut.u_lane_gen[l].u_lane.u_col_gen[c].u_column.head_valid;
      assign at_mark[l][c]      = rpe_tb.dut.u_lane_gen[l].u_lane.u_col_gen[c].u_column.at_mark;
      assign sram_held[l][c]    = !rpe_tb.dut.u_lane_gen[l].u_lane.u_col_gen[c].u_column.sram_empty;
      assign read_pending[l][c] = rpe_tb.dut.u_lane_gen[l].u_lane.u_col_gen[c].u_column.read_pending;
      assign pop[l][c]          = rpe_tb.dut.u_lane_gen[l].u_lane.u_col_gen[c].u_column.pop;
      assign bypass_push[l][c]  = rpe_tb.dut.u_lane_gen[l].u_lane.u_col_gen[c].u_column.bypass_push;
      assign stage_busy[l][c]   = rpe_tb.dut.u_lane_gen[l].u_lane.u_col_gen[c].u_column.has_run
                               || rpe_tb.dut.u_lane_gen[l].u_lane.u_col_gen[c].u_column.stage_last;

      // A read that this cycle's pop would start, dropped for a backlog write
      assign read_blocked[l][c] = sram_held[l][c]
                               && rpe_tb.dut.u_lane_gen[l].u_lane.u_col_gen[c].u_column.cache_high
                               && rpe_tb.dut.u_lane_gen[l].u_lane.u_col_gen[c].u_column.backlog_write
                               && pop[l][c];
    end

    // Columns of the beats in the lane input FIFO and of those written to it
    always_comb begin
      int first;
      int entry;
      fifo_holds[l] = '0;
      if (rpe_tb.dut.u_lane_gen[l].u_lane.u_fifo.write0)
        fifo_holds[l][rpe_tb.dut.u_lane_gen[l].u_lane.u_fifo.beat_in[0].column] = 1'b1;
      if (rpe_tb.dut.u_lane_gen[l].u_lane.u_fifo.write1)
        fifo_holds[l][rpe_tb.dut.u_lane_gen[l].u_lane.u_fifo.beat_in[1].column] = 1'b1;
      first = 0;
      for (int e = 0; e < FIFO_DEPTH; e++)
        if (rpe_tb.dut.u_lane_gen[l].u_lane.u_fifo.read_ptr[e]) first = e;
      for (int k = 0; k < FIFO_DEPTH; k++) begin
        entry = (first + k) % FIFO_DEPTH;
        if (rpe_tb.dut.u_lane_gen[l].u_lane.u_fifo.level[k + 1])
          fifo_holds[l][rpe_tb.dut.u_lane_gen[l].u_lane.u_fifo.entries[entry][COLUMN_BIT +: 2]] = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Segments closed by accepted runs
  // ----------------------------------------------------------------------------

  // The testbench's count of segments, kept per lane from the port handshakes
  longint closed    [LANES];
  longint col_rows  [LANES][COLUMNS];
  bit     col_done  [LANES][COLUMNS];
  longint col_ends  [LANES][COLUMNS][$];

  function automatic void close_segments(input int lane);
    longint frontier;
    longint lowest;
    bit     found;
    frontier = col_rows[lane][0];
    for (int c = 1; c < COLUMNS; c++) if (col_rows[lane][c] < frontier) frontier = col_rows[lane][c];
    forever begin
      found = 1'b0;
      lowest = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (col_ends[lane][c].size() != 0 && (!found || col_ends[lane][c][0] < lowest)) begin
          lowest = col_ends[lane][c][0];
          found = 1'b1;
        end
      end
      if (!found || lowest >= frontier) break;
      closed[lane]++;
      for (int c = 0; c < COLUMNS; c++)
        if (col_ends[lane][c].size() != 0 && col_ends[lane][c][0] == lowest) void'(col_ends[lane][c].pop_front());
    end
  endfunction

  function automatic void take_beat(input logic [255:0] data, input logic [4:0] dest, input logic last);
    int     lane;
    int     column;
    longint length;
    lane = int'(dest[4:2]);
    column = int'(dest[1:0]);
    if (lane >= LANES) return;
    for (int k = 0; k < RUNS; k++) begin
      length = longint'(data[RUN_W*k +: LENGTH_W]);
      if (length != 0) begin
        col_ends[lane][column].push_back(col_rows[lane][column] + length - 1);
        col_rows[lane][column] += length;
      end
    end
    if (last) col_done[lane][column] = 1'b1;
    close_segments(lane);
    if (col_done[lane][0] && col_done[lane][1] && col_done[lane][2] && col_done[lane][3]) begin
      for (int c = 0; c < COLUMNS; c++) begin
        col_rows[lane][c] = 0;
        col_done[lane][c] = 1'b0;
        col_ends[lane][c].delete();
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Trace file
  // ----------------------------------------------------------------------------

  int     trace;
  string  trace_path;
  string  pending;
  bit     pending_valid;
  longint rows;
  int     log_size;
  string  state_text  [LANES];
  longint closed_then [LANES];
  longint merged      [LANES];

  initial begin
    string test;
    int    seed;
    foreach (closed[l]) begin
      closed[l] = 0;
      merged[l] = 0;
    end
    foreach (col_rows[l, c]) begin
      col_rows[l][c] = 0;
      col_done[l][c] = 1'b0;
    end
    pending_valid = 1'b0;
    rows = 0;
    log_size = 0;
    if (!$value$plusargs("merge_trace=%s", trace_path)) $fatal(1, "merge trace: +merge_trace=FILE is not given");
    trace = $fopen(trace_path, "w");
    if (trace == 0) $fatal(1, "merge trace: cannot write %s", trace_path);
    test = "workload";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    $fdisplay(trace, "# merge trace: test %s, seed %0d, lanes %0d, columns %0d", test, seed, LANES, COLUMNS);
    $fdisplay(trace, "# row: cycle log log_segs seg_total fires tready, then per lane");
    $fdisplay(trace, "# seg:rst:out_ready:room:fifo_valid:head_valid:at_mark:sram:read_pending:pop:read_blocked:stage:bypass:fifo_holds:closed:store");
  end

  // Sampled at the rising edge, before it acts, so a row holds the state of
  // the cycle that the edge ends. The testbench logs that cycle at the
  // falling edge before. seg_valid is registered, so a row is written one
  // cycle late with the segment strobe of the next edge.
  always @(posedge clk) begin
    int    log_index;
    int    size;
    int    fires;

    if (pending_valid) begin
      $fdisplay(trace, "%s %s", pending, lane_fields(seg_valid));
      rows++;
    end

    size = rpe_tb.log_segs.size();
    log_index = -1;
    if (size > 0 && size != log_size) begin
      if (size != log_size + 1 && size != 1)
        $fatal(1, "merge trace: the testbench log grew from %0d to %0d entries in one cycle", log_size, size);
      log_index = size - 1;
    end
    log_size = size;

    fires = 0;
    if (rpe_tb.s0_tvalid === 1'b1 && rpe_tb.s0_tready === 1'b1) begin
      take_beat(rpe_tb.s0_tdata, rpe_tb.s0_tdest, rpe_tb.s0_tlast);
      fires++;
    end
    if (rpe_tb.s1_tvalid === 1'b1 && rpe_tb.s1_tready === 1'b1) begin
      take_beat(rpe_tb.s1_tdata, rpe_tb.s1_tdest, rpe_tb.s1_tlast);
      fires++;
    end

    pending = $sformatf("%0d %0d %0d %0d %0d %0d", rpe_tb.cycle, log_index,
                        log_index >= 0 ? rpe_tb.log_segs[log_index] : -1, rpe_tb.seg_total, fires,
                        rpe_tb.s0_tready === 1'b1);
    snapshot();
    pending_valid = rpe_tb.power_up_done;
  end

  // ----------------------------------------------------------------------------
  // Row fields
  // ----------------------------------------------------------------------------

  function automatic void snapshot();
    for (int l = 0; l < LANES; l++) begin
      state_text[l] = $sformatf("%0d:%0d:%0d:%0d:%h:%h:%h:%h:%h:%h:%h:%h:%h", lane_rst[l], out_ready[l], room[l],
                                fifo_valid[l], head_valid[l], at_mark[l], sram_held[l], read_pending[l], pop[l],
                                read_blocked[l], stage_busy[l], bypass_push[l], fifo_holds[l]);
      closed_then[l] = closed[l];
    end
  endfunction

  // Store: segments closed by accepted runs and not yet merged
  function automatic string lane_fields(input logic [LANES-1:0] segment);
    string text;
    text = "";
    for (int l = 0; l < LANES; l++) begin
      merged[l] += longint'(segment[l]);
      text = {text, l == 0 ? "" : " ", $sformatf("%0d:%s:%0d:%0d", segment[l], state_text[l], closed_then[l],
                                                   closed_then[l] - merged[l])};
    end
    return text;
  endfunction

  final begin
    $fdisplay(trace, "# end: %0d rows", rows);
    $fclose(trace);
  end

endmodule

bind rpe_tb rpe_merge_trace u_merge_trace (.clk(clk));
