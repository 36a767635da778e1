// ----------------------------------------------------------------------------
// rpe_rate_tb.sv: egress rate, segment rate and status layout
// ----------------------------------------------------------------------------

// Run with make rate-check, which makes every run and prints one verdict a
// run. RATE_RTL_DIR points the RTL file list at another folder. The block
// is never built with a parameter override, so a lane count other than 6
// is built from a copy of rpe_pkg.sv with LANES changed, written to
// build/rate/pkg_L<N>/ and listed in place of the original.

`timescale 1ns/1ps

module rpe_rate_tb;

  // ----------------------------------------------------------------------------
  // Sizes and status layout
  // ----------------------------------------------------------------------------

  localparam int LANES        = rpe_pkg::LANES;
  localparam int COLUMNS      = 4;
  localparam int RUNS         = 5;
  localparam int LANE_BYTES   = 38;
  localparam int STATUS_BYTES = 10;
  localparam int RING_BYTES   = STATUS_BYTES + LANE_BYTES * LANES;
  localparam int STATUS_BITS  = 8 * STATUS_BYTES;

  // Fields are packed from bit 0 in this order, LANES bits for every
  // per-lane field, so they stand where the 80-bit table puts them at six
  // lanes.
  localparam int ST_BANK       = 6 * LANES;
  localparam int ST_DONE       = 6 * LANES + 2;
  localparam int ST_CONFIGURED = 6 * LANES + 3;
  localparam int ST_IDLE       = 6 * LANES + 4;
  localparam int ST_BAD_LANE   = 7 * LANES + 4;
  localparam int ST_ORDER      = 7 * LANES + 5;
  localparam int ST_MISMATCH   = 8 * LANES + 5;
  localparam int ST_OVERFLOW   = 9 * LANES + 5;
  localparam int ST_USED       = 10 * LANES + 5;

  localparam logic [1:0] RING_HOLD    = 2'd0;
  localparam logic [1:0] RING_SHIFT   = 2'd1;
  localparam logic [1:0] RING_UPDATE  = 2'd2;
  localparam logic [1:0] RING_CAPTURE = 2'd3;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int  STALL_LIMIT    = 5000;
  localparam int  MBIST_LIMIT    = 20000;
  localparam int  RING_WAIT      = 4000;
  localparam int  EDGE_BEATS     = 1000;
  localparam int  ORDER_BEATS    = 80;
  localparam int  STILL_CYCLES   = 100;
  localparam real EGRESS_FLOOR   = 0.999;
  localparam real SEGMENT_FLOOR  = 0.998;

  // Entries 15, 13, 12 and 14 in turn give branch 1, 0, 1 and 0, all with
  // filter 0
  localparam logic [11:0] BRANCH_TOGGLE = {3'd2, 3'd0, 3'd0, 3'd2};

  // Entries 15, 13, 12 and 14 in turn give filter 0, 1, 0 and 1
  localparam logic [11:0] FILTER_TOGGLE = {3'd2, 3'd3, 3'd1, 3'd0};

  // Branch 0 to 3 on entries 12 to 15 with filter 0, and on entries 8 to
  // 11 with filter 1
  localparam logic [11:0] BRANCH_STEP   = {3'd6, 3'd4, 3'd2, 3'd0};
  localparam logic [11:0] BRANCH_RANGE  = {3'd7, 3'd5, 3'd3, 3'd1};

  // ----------------------------------------------------------------------------
  // Ports of the block
  // ----------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [255:0] s0_tdata;
  logic [4:0]   s0_tdest;
  logic         s0_tlast;
  logic         s0_tvalid;
  logic         s0_tready;
  logic [255:0] s1_tdata;
  logic [4:0]   s1_tdest;
  logic         s1_tlast;
  logic         s1_tvalid;
  logic         s1_tready;
  logic [255:0] m_tdata;
  logic [31:0]  m_tkeep;
  logic [3:0]   m_tdest;
  logic         m_tlast;
  logic         m_tvalid;
  logic         m_tready;
  logic [1:0]   ring_op;
  logic [7:0]   ring_in;
  logic [7:0]   ring_out;
  logic         ring_busy;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         mbist_mode;
  logic         mbist_done;
  logic         mbist_fail;

  rpe_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .s0_tdata   (s0_tdata),
    .s0_tdest   (s0_tdest),
    .s0_tlast   (s0_tlast),
    .s0_tvalid  (s0_tvalid),
    .s0_tready  (s0_tready),
    .s1_tdata   (s1_tdata),
    .s1_tdest   (s1_tdest),
    .s1_tlast   (s1_tlast),
    .s1_tvalid  (s1_tvalid),
    .s1_tready  (s1_tready),
    .m_tdata    (m_tdata),
    .m_tkeep    (m_tkeep),
    .m_tdest    (m_tdest),
    .m_tlast    (m_tlast),
    .m_tvalid   (m_tvalid),
    .m_tready   (m_tready),
    .ring_op    (ring_op),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .ring_busy  (ring_busy),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_mode (mbist_mode),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  function automatic real clock_period();
    real value;
    value = 0.833;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  initial begin
    int period_ps;
    period_ps = int'(clock_period() * 1000.0);
    clk = 1'b0;
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // The offset keeps ring edges away from core edges
  initial begin
    ring_clk = 1'b0;
    #(3.1);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ----------------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------------

  string       run_name;
  int          seed;
  int unsigned random_state;
  bit          failed;
  bit          checks_on;
  string       misses;
  longint      cycle;
  longint      cycle_limit;
  longint      progress_cycle;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random_word();
    return value;
  endfunction

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("RATE FAIL: %s: %s (cycle %0d)", run_name, reason, cycle);
      $finish;
    end
  endfunction

  // A figure under its floor is reported at the end of the run, so that
  // every figure of the run is printed first.
  function automatic void judge(input bit good, input string what);
    if (!good) misses = misses == "" ? what : {misses, "; ", what};
  endfunction

  // ----------------------------------------------------------------------------
  // Traffic description
  // ----------------------------------------------------------------------------

  // Runs of every lane and column, value and length
  logic [31:0] run_value  [LANES][COLUMNS][$];
  int          run_length [LANES][COLUMNS][$];

  // Beats of every lane and column: tlast in bit 240, tdata below it
  logic [240:0] lane_beats [LANES][COLUMNS][$];

  // Configuration bytes of the lane sections, lane 0 first
  logic [7:0] lane_config [LANES * LANE_BYTES];

  bit fed [LANES];
  int rows_per_lane;
  int port_of_column [COLUMNS] = '{0, 1, 0, 1};

  function automatic logic [31:0] config_word(input int lane, input int offset);
    logic [31:0] word;
    for (int b = 0; b < 4; b++) word[8*b +: 8] = lane_config[lane*LANE_BYTES + offset + b];
    return word;
  endfunction

  function automatic logic [47:0] config_table(input int lane);
    logic [47:0] bits;
    for (int b = 0; b < 6; b++) bits[8*b +: 8] = lane_config[lane*LANE_BYTES + 32 + b];
    return bits;
  endfunction

  function automatic void set_bounds(input int lane, input int column, input logic [31:0] lo,
                                     input logic [31:0] hi);
    for (int b = 0; b < 4; b++) begin
      lane_config[lane*LANE_BYTES + 8*column + b] = lo[8*b +: 8];
      lane_config[lane*LANE_BYTES + 8*column + 4 + b] = hi[8*b +: 8];
    end
  endfunction

  function automatic void set_table(input int lane, input logic [47:0] bits);
    for (int b = 0; b < 6; b++) lane_config[lane*LANE_BYTES + 32 + b] = bits[8*b +: 8];
  endfunction

  function automatic logic [31:0] passing_value(input int lane, input int column);
    logic [31:0] lo;
    logic [31:0] hi;
    lo = config_word(lane, 8*column);
    hi = config_word(lane, 8*column + 4);
    return lo + random_word() % (hi - lo + 1);
  endfunction

  // Bounds leave room on both sides, so a failing value is found at once
  function automatic logic [31:0] failing_value(input int lane, input int column);
    logic [31:0] lo;
    logic [31:0] hi;
    lo = config_word(lane, 8*column);
    hi = config_word(lane, 8*column + 4);
    if (random_word() & 1) return random_word() % lo;
    return hi + 1 + random_word() % (32'hFFFF_FFFF - hi);
  endfunction

  // Columns 0 and 1 pass or fail by value, 2 and 3 always pass. Entries
  // 12 to 15 are given, the others are random and never used.
  function automatic void make_config(input logic [11:0] entries_12_to_15);
    logic [47:0] bits;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        logic [31:0] lo;
        logic [31:0] hi;
        lo = 32'h0100_0000 + (random_word() % 32'h3000_0000);
        hi = lo + 32'h0100_0000 + (random_word() % 32'h4000_0000);
        set_bounds(lane, c, lo, hi);
      end
      bits = 48'({random_word(), random_word()});
      bits[47:36] = entries_12_to_15;
      set_table(lane, bits);
    end
  endfunction

  // Column 0 in runs of two rows. Column 1 in one row, then runs of two
  // rows. Each alternates a passing and a failing value from run to run.
  // Columns 2 and 3 hold one run over the whole batch.
  function automatic void make_lane_runs(input int lane, input int rows);
    int left;
    for (int c = 0; c < COLUMNS; c++) begin
      run_value[lane][c].delete();
      run_length[lane][c].delete();
    end
    for (int c = 0; c < 2; c++) begin
      left = rows;
      for (int k = 0; left > 0; k++) begin
        int length;
        length = (c == 1 && k == 0) ? 1 : 2;
        if (length > left) length = left;
        run_value[lane][c].push_back(k % 2 == 0 ? passing_value(lane, c) : failing_value(lane, c));
        run_length[lane][c].push_back(length);
        left -= length;
      end
    end
    for (int c = 2; c < COLUMNS; c++) begin
      run_value[lane][c].push_back(passing_value(lane, c));
      run_length[lane][c].push_back(rows);
    end
  endfunction

  // Column 2 or 3 passes for the first rows of every period and fails for
  // the rest. With a quiet table this gives a selection range and two
  // output runs a period, or one range and two runs in the whole batch
  // where the period is the batch.
  function automatic void make_quiet_column(input int lane, input int column, input int rows,
                                            input int period, input int passing);
    int left;
    run_value[lane][column].delete();
    run_length[lane][column].delete();
    left = rows;
    while (left > 0) begin
      int length;
      length = passing < left ? passing : left;
      run_value[lane][column].push_back(passing_value(lane, column));
      run_length[lane][column].push_back(length);
      left -= length;
      if (left == 0) break;
      length = period - passing < left ? period - passing : left;
      run_value[lane][column].push_back(failing_value(lane, column));
      run_length[lane][column].push_back(length);
      left -= length;
    end
  endfunction

  // Filter 1 on entries 12 to 15, where columns 2 and 3 pass, and filter 0
  // with branch 0 everywhere else, so the segments cut by columns 0 and 1
  // merge
  function automatic void make_quiet_lane(input int lane, input int column, input int rows,
                                          input int period, input int passing);
    logic [47:0] bits;
    bits = '0;
    for (int entry = 12; entry < 16; entry++) bits[3*entry +: 3] = 3'b001;
    set_table(lane, bits);
    make_lane_runs(lane, rows);
    make_quiet_column(lane, column, rows, period, passing);
  endfunction

  // An output run in every segment, and a range of one row where column 2
  // fails, once in 63 rows
  function automatic void make_sparse_lane(input int lane, input int rows);
    logic [47:0] bits;
    bits = config_table(lane);
    bits[47:24] = {BRANCH_STEP, BRANCH_RANGE};
    set_table(lane, bits);
    make_lane_runs(lane, rows);
    make_quiet_column(lane, 2, rows, 63, 62);
  endfunction

  // Mismatch: columns 0 to 2 deliver 10 rows and column 3 only 8,
  // so the batch ends at row 7 and the reference sees the runs up to it
  function automatic void make_mismatch_runs(input int lane);
    for (int c = 0; c < COLUMNS; c++) begin
      run_value[lane][c].delete();
      run_length[lane][c].delete();
      for (int k = 0; k < (c == 3 ? 4 : 5); k++) begin
        run_value[lane][c].push_back(k % 2 == 0 ? passing_value(lane, c) : failing_value(lane, c));
        run_length[lane][c].push_back(2);
      end
    end
    make_lane_beats(lane);
    for (int c = 0; c < 3; c++) begin
      void'(run_value[lane][c].pop_back());
      void'(run_length[lane][c].pop_back());
    end
  endfunction

  // Every column runs past 2^32 - 1 rows alike. 65,536 runs of 65,535 rows
  // and one of 65,534 end at row 0xFFFFFFFD, so the next run of two rows
  // is clipped to row 0xFFFFFFFE and the run after it is dropped.
  function automatic void make_overflow_runs(input int lane);
    for (int c = 0; c < COLUMNS; c++) begin
      logic [31:0] value;
      value = passing_value(lane, c);
      run_value[lane][c].delete();
      run_length[lane][c].delete();
      for (int k = 0; k < 65536; k++) begin
        run_value[lane][c].push_back(value);
        run_length[lane][c].push_back(65535);
      end
      run_value[lane][c].push_back(value);
      run_length[lane][c].push_back(65534);
      run_value[lane][c].push_back(value);
      run_length[lane][c].push_back(2);
      run_value[lane][c].push_back(value);
      run_length[lane][c].push_back(7);
    end
    make_lane_beats(lane);
    for (int c = 0; c < COLUMNS; c++) begin
      void'(run_value[lane][c].pop_back());
      void'(run_length[lane][c].pop_back());
      run_length[lane][c][run_length[lane][c].size() - 1] = 1;
    end
  endfunction

  // Full beats of five runs, the last beat of a column padded and marked
  function automatic void make_lane_beats(input int lane);
    for (int c = 0; c < COLUMNS; c++) begin
      int count;
      lane_beats[lane][c].delete();
      count = run_length[lane][c].size();
      for (int first = 0; first < count; first += RUNS) begin
        logic [240:0] beat;
        beat = random_wide();
        for (int k = 0; k < RUNS; k++) begin
          if (first + k < count) begin
            beat[48*k +: 16] = run_length[lane][c][first + k];
            beat[48*k + 16 +: 32] = run_value[lane][c][first + k];
          end else begin
            beat[48*k +: 16] = 16'd0;
          end
        end
        beat[240] = (first + RUNS >= count);
        lane_beats[lane][c].push_back(beat);
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Reference
  // ----------------------------------------------------------------------------

  typedef struct {
    int           count;
    bit           last;
    logic [255:0] data;
  } egress_beat_t;

  // Stream index {kind, lane}, as m_tdest
  egress_beat_t expected [16][$];
  longint       expected_total;

  function automatic void push_records(input int stream, input logic [63:0] records [$]);
    egress_beat_t beat;
    int           count;
    count = records.size();
    if (count == 0) begin
      beat.count = 0;
      beat.last = 1'b1;
      beat.data = '0;
      expected[stream].push_back(beat);
      expected_total++;
      return;
    end
    for (int first = 0; first < count; first += 4) begin
      beat.count = 0;
      beat.data = '0;
      for (int i = 0; i < 4 && first + i < count; i++) begin
        beat.data[64*i +: 64] = records[first + i];
        beat.count++;
      end
      beat.last = (first + 4 >= count);
      expected[stream].push_back(beat);
      expected_total++;
    end
  endfunction

  // Segments cut at every end row, evaluated with the lane's bounds and
  // table, merged into output runs and selection ranges
  function automatic void build_reference(input int lane);
    logic [63:0] runs_out [$];
    logic [63:0] ranges   [$];
    logic [47:0] table_bits;
    logic [2:0]  open_entry;
    longint      end_row   [COLUMNS];
    int          index_of  [COLUMNS];
    longint      seg_start;
    longint      seg_end;
    longint      open_end;
    longint      range_start;
    longint      range_end;
    bit          run_open;
    bit          range_open;
    bit          more;

    table_bits = config_table(lane);
    for (int c = 0; c < COLUMNS; c++) begin
      index_of[c] = 0;
      end_row[c] = longint'(run_length[lane][c][0]) - 1;
    end
    seg_start = 0;
    run_open = 1'b0;
    range_open = 1'b0;
    open_entry = '0;
    open_end = 0;
    range_start = 0;
    range_end = 0;
    more = 1'b1;

    while (more) begin
      logic [3:0] index;
      logic [2:0] entry;
      seg_end = end_row[0];
      for (int c = 1; c < COLUMNS; c++) if (end_row[c] < seg_end) seg_end = end_row[c];
      for (int c = 0; c < COLUMNS; c++)
        index[c] = config_word(lane, 8*c) <= run_value[lane][c][index_of[c]] &&
                   run_value[lane][c][index_of[c]] <= config_word(lane, 8*c + 4);
      entry = table_bits[3*index +: 3];

      if (run_open && entry == open_entry) begin
        open_end = seg_end;
      end else begin
        if (run_open) runs_out.push_back({29'd0, open_entry, 32'(open_end)});
        run_open = 1'b1;
        open_entry = entry;
        open_end = seg_end;
      end
      if (entry[0]) begin
        if (!range_open) range_start = seg_start;
        range_open = 1'b1;
        range_end = seg_end;
      end else if (range_open) begin
        ranges.push_back({32'(range_end), 32'(range_start)});
        range_open = 1'b0;
      end

      seg_start = seg_end + 1;
      for (int c = 0; c < COLUMNS; c++) begin
        if (end_row[c] == seg_end) begin
          index_of[c]++;
          if (index_of[c] >= run_length[lane][c].size()) more = 1'b0;
          else end_row[c] += run_length[lane][c][index_of[c]];
        end
      end
    end
    if (run_open) runs_out.push_back({29'd0, open_entry, 32'(open_end)});
    if (range_open) ranges.push_back({32'(range_end), 32'(range_start)});

    push_records(lane, runs_out);
    push_records(8 + lane, ranges);
    $display("lane %0d: %0d rows, %0d output runs, %0d selection ranges", lane, seg_start,
             runs_out.size(), ranges.size());
  endfunction

  // ----------------------------------------------------------------------------
  // Core clock engine
  // ----------------------------------------------------------------------------

  // Inputs change at the falling edge. Outputs sampled there hold until the
  // next rising edge, so every handshake is known half a cycle ahead.
  bit engine_on;
  bit traffic_on;
  bit random_choice;
  bit rules_off;
  bit bad_lane_beat;

  // Delivery state
  longint rows_in    [LANES][COLUMNS];
  bit     column_end [LANES][COLUMNS];
  int     next_beat  [LANES][COLUMNS];
  bit     port_busy  [2];
  int     port_lane  [2];
  int     port_column [2];
  logic [240:0] port_beat [2];
  logic [15:0]  port_spare [2];
  int     turn       [2];
  longint beats_in;
  longint traffic_cycles;
  longint closed_cycles;
  longint waiting_cycles [2];
  longint empty_cycles   [2];

  // Egress log
  longint beat_cycle    [$];
  int     beat_records  [$];
  longint run_beat_cycle [LANES][$];
  longint run_beat_end   [LANES][$];
  longint beats_out;

  always @(negedge clk) begin
    if (engine_on && !failed) core_step();
  end

  task automatic core_step();
    cycle++;
    if (cycle > cycle_limit) fail($sformatf("cycle limit %0d reached", cycle_limit));
    if (checks_on && s0_tready !== s1_tready) fail($sformatf("s0_tready %b differs from s1_tready %b", s0_tready, s1_tready));
    ingress_step();
    egress_step();
    if (traffic_on && cycle - progress_cycle > STALL_LIMIT)
      fail($sformatf("no transfer for %0d cycles, %0d of %0d egress beats received, tready %b", STALL_LIMIT,
                     beats_out, expected_total, s0_tready));
  endtask

  // Rule 1 against the rows of earlier cycles. Every lane sends one batch,
  // so rules 2 and 3 hold by construction.
  function automatic bit beat_legal(input int lane, input int column);
    if (column_end[lane][column] || next_beat[lane][column] >= lane_beats[lane][column].size()) return 1'b0;
    if (rules_off) return 1'b1;
    for (int c = 0; c < COLUMNS; c++)
      if (c != column && !column_end[lane][c] && rows_in[lane][column] > rows_in[lane][c]) return 1'b0;
    return 1'b1;
  endfunction

  // Of the port's columns of one lane, the legal one with the fewest rows
  // delivered, the higher column on a tie, -1 for none
  function automatic int port_choice(input int port, input int lane);
    int best;
    best = -1;
    if (!fed[lane]) return -1;
    for (int c = 0; c < COLUMNS; c++) begin
      if (port_of_column[c] == port && beat_legal(lane, c))
        if (best < 0 || rows_in[lane][c] <= rows_in[lane][best]) best = c;
    end
    return best;
  endfunction

  function automatic void offer(input int port);
    int lanes [$];
    int lane;
    int column;
    if (port_busy[port]) return;
    if (bad_lane_beat && port == 1) begin
      bad_lane_beat = 1'b0;
      port_busy[port] = 1'b1;
      port_lane[port] = 7;
      port_column[port] = random_below(COLUMNS);
      port_beat[port] = random_wide();
      port_spare[port] = random_word();
      return;
    end
    if (random_choice) begin
      for (int l = 0; l < LANES; l++) if (port_choice(port, l) >= 0) lanes.push_back(l);
      if (lanes.size() == 0) return;
      lane = lanes[random_below(lanes.size())];
    end else begin
      lane = -1;
      for (int step = 1; step <= LANES && lane < 0; step++) begin
        int candidate;
        candidate = (turn[port] + step) % LANES;
        if (port_choice(port, candidate) >= 0) lane = candidate;
      end
      if (lane < 0) return;
      turn[port] = lane;
    end
    column = port_choice(port, lane);
    port_busy[port] = 1'b1;
    port_lane[port] = lane;
    port_column[port] = column;
    port_beat[port] = lane_beats[lane][column][next_beat[lane][column]];
    port_spare[port] = random_word();
  endfunction

  function automatic void take(input int port);
    int lane;
    int column;
    lane = port_lane[port];
    column = port_column[port];
    port_busy[port] = 1'b0;
    beats_in++;
    progress_cycle = cycle;
    if (lane >= LANES) return;
    for (int k = 0; k < RUNS; k++) rows_in[lane][column] += longint'(port_beat[port][48*k +: 16]);
    if (port_beat[port][240]) column_end[lane][column] = 1'b1;
    next_beat[lane][column]++;
  endfunction

  // Both ports choose against the same rows, those of earlier cycles
  task automatic ingress_step();
    logic [255:0] noise;
    bit           fire [2];
    if (traffic_on) begin
      offer(0);
      offer(1);
    end
    noise = random_wide();
    s0_tvalid = port_busy[0];
    s0_tdata  = port_busy[0] ? {port_spare[0], port_beat[0][239:0]} : noise;
    s0_tdest  = port_busy[0] ? {3'(port_lane[0]), 2'(port_column[0])} : noise[244:240];
    s0_tlast  = port_busy[0] ? port_beat[0][240] : noise[250];
    noise = random_wide();
    s1_tvalid = port_busy[1];
    s1_tdata  = port_busy[1] ? {port_spare[1], port_beat[1][239:0]} : noise;
    s1_tdest  = port_busy[1] ? {3'(port_lane[1]), 2'(port_column[1])} : noise[244:240];
    s1_tlast  = port_busy[1] ? port_beat[1][240] : noise[250];
    fire[0] = port_busy[0] && s0_tready === 1'b1;
    fire[1] = port_busy[1] && s1_tready === 1'b1;
    if (traffic_on) begin
      traffic_cycles++;
      closed_cycles += (s0_tready !== 1'b1);
      for (int p = 0; p < 2; p++) begin
        waiting_cycles[p] += port_busy[p] && !fire[p];
        empty_cycles[p] += !port_busy[p];
      end
    end
    if (fire[0]) take(0);
    if (fire[1]) take(1);
  endtask

  function automatic int keep_count(input logic [31:0] keep);
    case (keep)
      32'h0000_0000: return 0;
      32'h0000_00FF: return 1;
      32'h0000_FFFF: return 2;
      32'h00FF_FFFF: return 3;
      32'hFFFF_FFFF: return 4;
      default:       return -1;
    endcase
  endfunction

  task automatic egress_step();
    egress_beat_t want;
    int           stream;
    int           lane;
    int           count;
    m_tready = 1'b1;
    if (m_tvalid !== 1'b1) return;
    stream = int'(m_tdest);
    lane = int'(m_tdest[2:0]);
    count = keep_count(m_tkeep);
    if ($isunknown({m_tdest, m_tkeep, m_tlast})) begin
      fail("m_tdest, m_tkeep or m_tlast unknown on a valid beat");
      return;
    end
    if (count < 0) begin
      fail($sformatf("lane %0d kind %0d: m_tkeep %h is not whole records from record 0", lane, m_tdest[3], m_tkeep));
      return;
    end
    if (lane >= LANES || expected[stream].size() == 0) begin
      fail($sformatf("unexpected beat, m_tdest %h m_tkeep %h m_tlast %b data %h", m_tdest, m_tkeep, m_tlast, m_tdata));
      return;
    end
    want = expected[stream].pop_front();
    if (count != want.count || m_tlast !== want.last) begin
      fail($sformatf("lane %0d kind %0d beat %0d: %0d records with m_tlast %b, expected %0d with %b", lane,
                     m_tdest[3], beats_out, count, m_tlast, want.count, want.last));
      return;
    end
    for (int i = 0; i < count; i++) begin
      if (m_tdata[64*i +: 64] !== want.data[64*i +: 64]) begin
        fail($sformatf("lane %0d kind %0d: record %0d is %h, expected %h", lane, m_tdest[3], i,
                       m_tdata[64*i +: 64], want.data[64*i +: 64]));
        return;
      end
    end

    beats_out++;
    beat_cycle.push_back(cycle);
    beat_records.push_back(count);
    if (m_tdest[3] == 1'b0 && count > 0) begin
      run_beat_cycle[lane].push_back(cycle);
      run_beat_end[lane].push_back(longint'(m_tdata[64*(count-1) +: 32]));
    end
    progress_cycle = cycle;
  endtask

  // ----------------------------------------------------------------------------
  // Ring
  // ----------------------------------------------------------------------------

  logic [7:0] ring_image [RING_BYTES];
  logic [7:0] ring_read  [RING_BYTES];

  // Called at a falling ring edge, returns at the next one with the
  // operation presented for the rising edge between them. ring_out is read
  // before that edge.
  task automatic ring_do(input logic [1:0] op, input logic [7:0] data, output logic [7:0] seen);
    int count;
    count = 0;
    while (ring_busy !== 1'b0 && !failed) begin
      ring_op = RING_HOLD;
      @(negedge ring_clk);
      count++;
      if (count > RING_WAIT) fail($sformatf("ring_busy high for %0d ring cycles", RING_WAIT));
    end
    seen = ring_out;
    ring_op = op;
    ring_in = data;
    @(negedge ring_clk);
    ring_op = RING_HOLD;
  endtask

  task automatic ring_wait_idle(input string what);
    int count;
    count = 0;
    while (ring_busy !== 1'b0 && !failed) begin
      @(negedge ring_clk);
      count++;
      if (count > RING_WAIT) fail($sformatf("%s: ring_busy high for %0d ring cycles", what, RING_WAIT));
    end
  endtask

  task automatic ring_load();
    logic [7:0] seen;
    for (int p = 0; p < RING_BYTES; p++)
      ring_image[p] = p < STATUS_BYTES ? 8'h00 : lane_config[p - STATUS_BYTES];
    @(negedge ring_clk);
    for (int p = RING_BYTES - 1; p >= 0 && !failed; p--) ring_do(RING_SHIFT, ring_image[p], seen);
  endtask

  task automatic ring_update();
    logic [7:0] seen;
    @(negedge ring_clk);
    ring_do(RING_UPDATE, 8'h00, seen);
    ring_wait_idle("update");
  endtask

  // A capture, then a full turn of the ring with ring_out fed back, which
  // reads the snapshot and leaves the lane sections as loaded
  task automatic capture(output logic [STATUS_BITS-1:0] status);
    logic [7:0] seen;
    @(negedge ring_clk);
    ring_do(RING_CAPTURE, 8'h00, seen);
    ring_wait_idle("capture");
    for (int i = 0; i < RING_BYTES && !failed; i++) begin
      ring_do(RING_SHIFT, ring_out, seen);
      ring_read[RING_BYTES - 1 - i] = seen;
    end
    for (int k = 0; k < STATUS_BYTES; k++) status[8*k +: 8] = ring_read[k];
    for (int p = STATUS_BYTES; p < RING_BYTES; p++) begin
      if (ring_read[p] !== ring_image[p]) begin
        fail($sformatf("ring position %0d read back %h after a turn of %0d bytes, %h was loaded", p,
                       ring_read[p], RING_BYTES, ring_image[p]));
        return;
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Resets and set-up
  // ----------------------------------------------------------------------------

  task automatic power_up(input bit mbist);
    mbist_mode = mbist;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    engine_on = 1'b1;
    repeat (100) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_wait_idle("power-up");
    checks_on = 1'b1;
  endtask

  task automatic core_reset_to_functional();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    mbist_mode = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ports_open(input string what);
    int count;
    count = 0;
    while (s0_tready !== 1'b1 && !failed) begin
      @(negedge clk);
      count++;
      if (count > 2000) fail($sformatf("%s: tready low %0d cycles after the update", what, count));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Figures
  // ----------------------------------------------------------------------------

  // Beats and records per cycle between the EDGE_BEATS-th beat and the
  // EDGE_BEATS-th before the last
  task automatic figure_egress();
    int     first;
    int     last;
    longint records;
    longint cycles;
    real    beat_rate;
    real    record_rate;
    first = EDGE_BEATS;
    last = beat_cycle.size() - 1 - EDGE_BEATS;
    if (last - first < 1000) begin
      fail($sformatf("egress window: %0d beats are too few", beat_cycle.size()));
      return;
    end
    records = 0;
    for (int i = first + 1; i <= last; i++) records += beat_records[i];
    cycles = beat_cycle[last] - beat_cycle[first];
    beat_rate = real'(last - first) / real'(cycles);
    record_rate = real'(records) / real'(cycles);
    $display("egress window: beats %0d to %0d of %0d, cycles %0d to %0d, %0d beats and %0d records in %0d cycles",
             first, last, beat_cycle.size(), beat_cycle[first], beat_cycle[last], last - first, records, cycles);
    $display("FIGURE egress_beats_per_cycle %0.4f", beat_rate);
    $display("FIGURE egress_records_per_cycle %0.4f", record_rate);
    judge(beat_rate >= EGRESS_FLOOR && record_rate >= 4.0 * EGRESS_FLOOR,
          $sformatf("egress %0.4f beats and %0.4f records per cycle, floor %0.3f beats of four records",
                    beat_rate, record_rate, EGRESS_FLOOR));
  endtask

  function automatic int beat_nearest(input int lane, input longint row);
    int     best;
    longint distance;
    best = 0;
    for (int i = 0; i < run_beat_end[lane].size(); i++) begin
      distance = run_beat_end[lane][i] > row ? run_beat_end[lane][i] - row : row - run_beat_end[lane][i];
      if (distance < (run_beat_end[lane][best] > row ? run_beat_end[lane][best] - row : row - run_beat_end[lane][best]))
        best = i;
    end
    return best;
  endfunction

  // Every row is a segment, so the end row of a lane's output runs counts
  // the segments it has merged. The rate is taken between the output-run
  // beats whose last records lie nearest to 25% and 75% of its rows, as a
  // beat leaves when its last record is formed.
  task automatic figure_segments();
    real worst;
    int  worst_lane;
    worst = 2.0;
    worst_lane = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      int     early;
      int     late;
      longint rows;
      longint cycles;
      real    rate;
      if (!fed[lane]) continue;
      early = beat_nearest(lane, rows_per_lane / 4);
      late = beat_nearest(lane, 3 * rows_per_lane / 4);
      rows = run_beat_end[lane][late] - run_beat_end[lane][early];
      cycles = run_beat_cycle[lane][late] - run_beat_cycle[lane][early];
      if (cycles <= 0 || rows <= 0) begin
        fail($sformatf("lane %0d: no segment window", lane));
        return;
      end
      rate = real'(rows) / real'(cycles);
      $display("lane %0d segments: end rows %0d to %0d in cycles %0d to %0d, %0d segments in %0d cycles", lane,
               run_beat_end[lane][early], run_beat_end[lane][late], run_beat_cycle[lane][early],
               run_beat_cycle[lane][late], rows, cycles);
      $display("FIGURE lane_%0d_segments_per_cycle %0.4f", lane, rate);
      if (rate < worst) begin
        worst = rate;
        worst_lane = lane;
      end
    end
    judge(worst >= SEGMENT_FLOOR, $sformatf("lane %0d forms %0.4f segments per cycle, floor %0.3f", worst_lane,
                                             worst, SEGMENT_FLOOR));
  endtask

  // ----------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------

  task automatic reset_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      fed[lane] = 1'b0;
      for (int c = 0; c < COLUMNS; c++) begin
        rows_in[lane][c] = 0;
        column_end[lane][c] = 1'b0;
        next_beat[lane][c] = 0;
        lane_beats[lane][c].delete();
      end
      run_beat_cycle[lane].delete();
      run_beat_end[lane].delete();
    end
    for (int s = 0; s < 16; s++) expected[s].delete();
    expected_total = 0;
    beats_out = 0;
    beat_cycle.delete();
    beat_records.delete();
  endtask

  // One batch of the given rows on every listed lane, sent to the end and
  // checked record by record
  task automatic rate_run(input int lanes [$], input int rows, input logic [11:0] entries, input bit random_lanes);
    power_up(1'b0);
    make_config(entries);
    reset_traffic();
    rows_per_lane = rows;
    foreach (lanes[i]) begin
      if (lanes[i] >= LANES) begin
        fail($sformatf("lane %0d does not exist at %0d lanes", lanes[i], LANES));
        return;
      end
      fed[lanes[i]] = 1'b1;
      make_lane_runs(lanes[i], rows);
      make_lane_beats(lanes[i]);
      build_reference(lanes[i]);
    end
    send_traffic(random_lanes);
  endtask

  // Loads the configuration, then delivers every fed lane's beats and
  // waits for every expected egress beat
  task automatic send_traffic(input bit random_lanes);
    string choice;
    ring_load();
    ring_update();
    wait_ports_open("set-up");
    if (failed) return;

    // +lane_choice=turns or random replaces the run's own choice, to tell
    // a lane's own limit from one that follows the order of the lanes
    random_choice = random_lanes;
    if ($value$plusargs("lane_choice=%s", choice)) random_choice = choice == "random";
    $display("ports choose lanes %s", random_choice ? "at random among the legal beats" : "in turn");
    turn[0] = LANES - 1;
    turn[1] = LANES - 1;
    progress_cycle = cycle;
    traffic_on = 1'b1;
    begin
      string names;
      names = "";
      for (int lane = 0; lane < LANES; lane++)
        if (fed[lane]) names = {names, names == "" ? "" : ", ", $sformatf("%0d", lane)};
      $display("traffic from cycle %0d: lanes %s, %0d egress beats expected", cycle, names, expected_total);
    end
    while (beats_out < expected_total && !failed) @(negedge clk);
    repeat (200) @(negedge clk);
    traffic_on = 1'b0;
    if (failed) return;
    for (int s = 0; s < 16; s++)
      if (expected[s].size() != 0) fail($sformatf("stream %0d: %0d beats missing", s, expected[s].size()));
    $display("traffic done at cycle %0d: %0d beats in, %0d beats out", cycle, beats_in, beats_out);
    $display("ingress over %0d cycles: tready low in %0d, port 0 waiting in %0d and without a legal beat in %0d, port 1 waiting in %0d and without a legal beat in %0d",
             traffic_cycles, closed_cycles, waiting_cycles[0], empty_cycles[0], waiting_cycles[1], empty_cycles[1]);
  endtask

  task automatic run_egress(input int lanes [$], input int rows);
    rate_run(lanes, rows, FILTER_TOGGLE, 1'b0);
    if (failed) return;
    figure_egress();
  endtask

  // Beats and reference of every fed lane, then the traffic with the
  // lanes taken in turn
  task automatic send_egress();
    for (int lane = 0; lane < LANES; lane++) begin
      if (!fed[lane]) continue;
      make_lane_beats(lane);
      build_reference(lane);
    end
    send_traffic(1'b0);
    if (failed) return;
    figure_egress();
  endtask

  // Full lanes send one output run a cycle each, with filter 0 and the
  // branch changing on every row. Quiet lanes get longer batches, so that
  // they stay open over the whole egress window. A period of 0 gives each
  // quiet lane one range at the start of its batch.
  task automatic run_egress_mixed(input int full [$], input int quiet [$], input int period,
                                  input int passing);
    int rows;
    int quiet_rows;
    rows = 16000;
    quiet_rows = rows + rows / 8;
    power_up(1'b0);
    make_config(BRANCH_TOGGLE);
    reset_traffic();
    rows_per_lane = rows;
    foreach (full[i]) begin
      fed[full[i]] = 1'b1;
      make_lane_runs(full[i], rows);
    end
    foreach (quiet[i]) begin
      fed[quiet[i]] = 1'b1;
      make_quiet_lane(quiet[i], 3, quiet_rows, period == 0 ? quiet_rows : period, passing);
    end
    send_egress();
  endtask

  // Full lanes send one output run a cycle each, the branch stepping
  // through 0 to 3. Quiet lanes give a range and two output runs every 40
  // rows, column 2 failing in the last row of each 40.
  task automatic run_egress_unequal(input int full [$], input int quiet [$]);
    power_up(1'b0);
    make_config(BRANCH_STEP);
    reset_traffic();
    rows_per_lane = 12000;
    foreach (full[i]) begin
      fed[full[i]] = 1'b1;
      make_lane_runs(full[i], 12000);
    end
    foreach (quiet[i]) begin
      fed[quiet[i]] = 1'b1;
      make_quiet_lane(quiet[i], 2, 15000, 40, 39);
    end
    send_egress();
  endtask

  // Two lanes give an output run a segment and a range every second one,
  // the third an output run a segment and a range every 63 rows. Together
  // they offer just over four records a cycle.
  task automatic run_egress_kinds(input int toggled [$], input int sparse);
    power_up(1'b0);
    make_config(FILTER_TOGGLE);
    reset_traffic();
    rows_per_lane = 16000;
    foreach (toggled[i]) begin
      fed[toggled[i]] = 1'b1;
      make_lane_runs(toggled[i], 16000);
    end
    fed[sparse] = 1'b1;
    make_sparse_lane(sparse, 16000);
    send_egress();
  endtask

  task automatic run_segments();
    int lanes [$];
    for (int lane = 0; lane < LANES; lane++) lanes.push_back(lane);
    rate_run(lanes, 24000, {3'd3, 3'd1, 3'd3, 3'd1}, 1'b1);
    if (failed) return;
    figure_segments();
  endtask

  // Names the fields whose bits differ between a snapshot and its
  // expectation
  function automatic string status_fields(input logic [STATUS_BITS-1:0] diff);
    string text;
    text = "";
    for (int b = 0; b < STATUS_BITS; b++) begin
      if (diff[b] !== 1'b0) begin
        string name;
        if (b < ST_BANK)            name = $sformatf("lane %0d macro %0d fail", b / 6, b % 6);
        else if (b < ST_DONE)       name = $sformatf("staging bank %0d fail", b - ST_BANK);
        else if (b == ST_DONE)      name = "mbist_done";
        else if (b == ST_CONFIGURED) name = "configured";
        else if (b < ST_BAD_LANE)   name = $sformatf("lane %0d idle", b - ST_IDLE);
        else if (b == ST_BAD_LANE)  name = "bad lane";
        else if (b < ST_MISMATCH)   name = $sformatf("lane %0d order", b - ST_ORDER);
        else if (b < ST_OVERFLOW)   name = $sformatf("lane %0d mismatch", b - ST_MISMATCH);
        else if (b < ST_USED)       name = $sformatf("lane %0d overflow", b - ST_OVERFLOW);
        else                        name = "unused";
        text = {text, $sformatf(" %0d (%s)", b, name)};
      end
    end
    return text;
  endfunction

  task automatic compare_status(input logic [STATUS_BITS-1:0] status, input logic [STATUS_BITS-1:0] want,
                                input string when);
    $display("snapshot %s: %h", when, status);
    $display("expected %s: %h", when, want);
    if (status !== want) begin
      $display("bits that differ:%s", status_fields(status ^ want));
      judge(1'b0, $sformatf("snapshot %s differs in %0d bits", when, $countones(status ^ want)));
    end
  endtask

  // A staging bank fault found by MBIST, then a bad-lane beat with a
  // mismatch on lane 1 and an overflow on lane 0, then an order error on
  // the top lane, each read back through a capture
  task automatic run_status();
    logic [STATUS_BITS-1:0] status;
    logic [STATUS_BITS-1:0] want;
    string                  macro;
    int                     bank;
    int                     top;
    int                     waited;

    macro = "";
    void'($value$plusargs("stuck_macro=%s", macro));
    bank = macro == "u_egress.u_stage_gen[0].u_sram" ? 0 : macro == "u_egress.u_stage_gen[1].u_sram" ? 1 : -1;
    if (bank < 0) begin
      fail({"status runs need +stuck_macro naming one staging bank, not '", macro, "'"});
      return;
    end
    top = LANES - 1;
    $display("%0d lanes, %0d ring bytes, snapshot fields from bit 0: bank %0d, done %0d, configured %0d, idle %0d, bad lane %0d, order %0d, mismatch %0d, overflow %0d, zero from %0d",
             LANES, RING_BYTES, ST_BANK, ST_DONE, ST_CONFIGURED, ST_IDLE, ST_BAD_LANE, ST_ORDER, ST_MISMATCH,
             ST_OVERFLOW, ST_USED);

    // MBIST with the fault planted
    make_config({3'd3, 3'd1, 3'd3, 3'd1});
    reset_traffic();
    power_up(1'b1);
    ring_load();
    waited = 0;
    while (mbist_done !== 1'b1 && !failed) begin
      @(negedge clk);
      waited++;
      if (waited > MBIST_LIMIT) fail($sformatf("mbist_done low %0d cycles after the release of rst_n", MBIST_LIMIT));
    end
    if (failed) return;
    repeat (8) @(negedge clk);
    if (mbist_fail !== 1'b1) fail($sformatf("mbist_fail %b with a fault in staging bank %0d", mbist_fail, bank));
    capture(status);
    if (failed) return;
    want = '0;
    want[ST_BANK + bank] = 1'b1;
    want[ST_DONE] = 1'b1;
    want[ST_IDLE +: LANES] = '1;
    compare_status(status, want, "after MBIST");

    // Bad lane, mismatch and overflow, sent to the end and checked record
    // by record
    core_reset_to_functional();
    ring_update();
    wait_ports_open("after MBIST");
    if (failed) return;
    fed[0] = 1'b1;
    fed[1] = 1'b1;
    make_overflow_runs(0);
    make_mismatch_runs(1);
    build_reference(0);
    build_reference(1);
    bad_lane_beat = 1'b1;
    random_choice = 1'b0;
    traffic_on = 1'b1;
    progress_cycle = cycle;
    while ((beats_out < expected_total || bad_lane_beat || port_busy[0] || port_busy[1]) && !failed)
      @(negedge clk);
    repeat (200) @(negedge clk);
    traffic_on = 1'b0;
    if (failed) return;
    $display("errors sent by cycle %0d: %0d beats in, %0d beats out", cycle, beats_in, beats_out);
    capture(status);
    if (failed) return;
    want = '0;
    want[ST_CONFIGURED] = 1'b1;
    want[ST_IDLE +: LANES] = '1;
    want[ST_BAD_LANE] = 1'b1;
    want[ST_MISMATCH + 1] = 1'b1;
    want[ST_OVERFLOW + 0] = 1'b1;
    compare_status(status, want, "after the bad lane, mismatch and overflow");

    // Order error: column 0 of the top lane alone, until the ports stop
    reset_traffic();
    beats_in = 0;
    fed[top] = 1'b1;
    for (int i = 0; i < ORDER_BEATS; i++) begin
      logic [240:0] beat;
      beat = random_wide();
      for (int k = 0; k < RUNS; k++) beat[48*k +: 16] = 16'd1;
      beat[240] = 1'b0;
      lane_beats[top][0].push_back(beat);
    end
    rules_off = 1'b1;
    random_choice = 1'b0;
    traffic_on = 1'b1;
    progress_cycle = cycle;
    while (cycle - progress_cycle < STILL_CYCLES && !failed) @(negedge clk);
    traffic_on = 1'b0;
    $display("order break: %0d of %0d beats to lane %0d column 0 taken, tready %b", beats_in, ORDER_BEATS, top,
             s0_tready);
    if (beats_in >= ORDER_BEATS) fail($sformatf("all %0d beats for one column were taken", ORDER_BEATS));
    if (s0_tready !== 1'b0) fail("tready high with one column full and the others empty");
    capture(status);
    if (failed) return;
    want = '0;
    want[ST_CONFIGURED] = 1'b1;
    want[ST_IDLE +: LANES] = '1;
    want[ST_IDLE + top] = 1'b0;
    want[ST_ORDER + top] = 1'b1;
    compare_status(status, want, "after the order error");
  endtask

  // A name ending in a digit gives the lane count, other runs need six
  function automatic int run_lanes(input string name);
    string tail;
    if (name.len() == 0) return 6;
    tail = name.substr(name.len() - 1, name.len() - 1);
    if (tail < "0" || tail > "9") return 6;
    return tail.atoi();
  endfunction

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    failed = 1'b0;
    checks_on = 1'b0;
    misses = "";
    engine_on = 1'b0;
    traffic_on = 1'b0;
    random_choice = 1'b0;
    rules_off = 1'b0;
    bad_lane_beat = 1'b0;
    cycle = 0;
    cycle_limit = 400000;
    progress_cycle = 0;
    beats_in = 0;
    traffic_cycles = 0;
    closed_cycles = 0;
    waiting_cycles = '{0, 0};
    empty_cycles = '{0, 0};
    port_busy = '{1'b0, 1'b0};
    port_lane = '{0, 0};
    port_column = '{0, 0};
    turn = '{0, 0};
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    mbist_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s0_tvalid = 1'b0;
    s1_tvalid = 1'b0;
    s0_tdata = '0;
    s1_tdata = '0;
    s0_tdest = '0;
    s1_tdest = '0;
    s0_tlast = 1'b0;
    s1_tlast = 1'b0;
    m_tready = 1'b0;
    ring_op = RING_HOLD;
    ring_in = 8'h00;

    run_name = "egress_3of6";
    void'($value$plusargs("run=%s", run_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    $display("run %s, %0d lanes, seed %0d, clk period %0.3f ns", run_name, LANES, seed, clock_period());
    if (run_lanes(run_name) != LANES)
      fail($sformatf("the run is built for %0d lanes, the package gives %0d", run_lanes(run_name), LANES));

    case (run_name)
      "egress_3of6":      run_egress('{0, 3, 5}, 16000);
      "egress_4of6":      run_egress('{0, 1, 4, 5}, 16000);
      "egress_3of3":      run_egress('{0, 1, 2}, 16000);
      "egress_4of7":      run_egress('{0, 1, 5, 6}, 12000);
      "egress_hold_high": run_egress_mixed('{0, 1, 2, 3}, '{4, 5}, 0, 6);
      "egress_hold_low":  run_egress_mixed('{2, 3, 4, 5}, '{0, 1}, 0, 6);
      "egress_trickle":   run_egress_mixed('{0, 1, 2, 3}, '{4, 5}, 40, 4);
      "egress_unequal_6": run_egress_unequal('{1, 3, 4, 5}, '{0, 2});
      "egress_unequal_7": run_egress_unequal('{1, 3, 4, 5}, '{0, 2, 6});
      "egress_mixed_6",
      "egress_mixed_7":   run_egress_kinds('{0, 3}, 5);
      "egress_mixed_3":   run_egress_kinds('{0, 1}, 2);
      "segments_6",
      "segments_3",
      "segments_7":       run_segments();
      "status_7",
      "status_6",
      "status_3":         run_status();
      default:            fail("unknown run");
    endcase

    if (misses != "") fail(misses);
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("RATE PASS");
    end
    $finish;
  end

endmodule
