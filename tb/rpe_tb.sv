// ----------------------------------------------------------------------------
// rpe_tb.sv: top-level testbench of the evaluator
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rpe_tb;
  import rpe_pkg::*;

  // ----------------------------------------------------------------------------
  // Limits
  // ----------------------------------------------------------------------------

  localparam int  MAX_BEATS      = 32768;
  localparam int  MAX_EXPECT     = 8192;
  localparam int  CFG_BYTES      = LANES * LANE_CFG_BYTES;
  localparam int  STREAMS        = 16;

  // Arrays of queues indexed by a lane number have eight entries, so every
  // 3-bit index is in range. Verilator 5.046 loses pushes and pops made
  // through an index that it has to bounds-check.
  localparam int  LANE_SLOTS     = 8;

  localparam int  CORE_RESET_MIN = 8;
  localparam int  RING_RESET_MIN = 4;
  localparam int  CLOSE_CYCLES   = 5;
  localparam int  CREDIT_LIMIT   = 5;
  localparam int  READY_LEVEL    = 2;
  localparam int  MBIST_LIMIT    = 20000;
  localparam int  STALL_LIMIT    = 20000;
  localparam int  IDLE_RING_WAIT = 60;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int  ORDER_BEATS    = 80;
  localparam int  MARK_BURSTS    = 4;
  localparam int  MARK_FLOW      = 40;
  localparam int  STILL_CYCLES   = 100;

  // Cycles of tready history that two closings of the ports must share to
  // stand at the same point of the ports' pattern. Must exceed the pattern's
  // period, which is 20, 30 and 43 cycles in the back-pressured phases.
  localparam int  PATTERN_CYCLES = 64;
  localparam int  STEADY_PERCENT = 90;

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

  real period_ns;
  real clk_high_ns;
  real clk_low_ns;

  function automatic real clock_period();
    real value;
    value = 0.833;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  initial begin
    int period_ps;
    period_ns = clock_period();
    period_ps = int'(period_ns * 1000.0);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Offset keeps ring edges away from core edges at the default period
  initial begin
    ring_clk = 1'b0;
    #(3.1);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ----------------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------------

  string       test_name;
  string       case_root;
  int          seed;
  int unsigned random_state;
  bit          failed;
  bit          engine_on;
  bit          ring_engine_on;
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
      $display("BENCH FAIL: %s (cycle %0d)", reason, cycle);
      $finish;
    end
  endfunction

  // Silent after a failure, so that the failure stays the last line
  function automatic void note(input string text);
    if (!failed) $display("%s", text);
  endfunction

  // ----------------------------------------------------------------------------
  // Case data
  // ----------------------------------------------------------------------------

  logic [255:0] case_beats    [MAX_BEATS];
  logic [271:0] case_expect   [MAX_EXPECT];
  logic [271:0] case_expect_b [MAX_EXPECT];
  logic [7:0]   case_config   [CFG_BYTES];
  logic [7:0]   case_config_b [CFG_BYTES];
  logic [31:0]  case_meta     [8];
  logic [79:0]  case_status   [1];
  int           case_beat_count;
  int           case_expect_count;
  int           case_expect_b_count;
  bit           case_has_b;
  bit           case_has_status;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    foreach (case_meta[i]) case_meta[i] = '0;
    case_status[0] = '0;
    foreach (case_config[i]) case_config[i] = '0;
    foreach (case_config_b[i]) case_config_b[i] = '0;
    if (!file_exists({folder, "/meta.hex"}) || !file_exists({folder, "/beats.hex"}) ||
        !file_exists({folder, "/expect.hex"}) || !file_exists({folder, "/config.hex"})) begin
      fail({"case folder ", folder, " lacks meta.hex, beats.hex, expect.hex or config.hex"});
      return;
    end

    $readmemh({folder, "/meta.hex"}, case_meta);
    case_beat_count = int'(case_meta[0]);
    case_expect_count = int'(case_meta[1]);
    case_expect_b_count = int'(case_meta[2]);
    if (case_beat_count < 1 || case_beat_count > MAX_BEATS || case_expect_count > MAX_EXPECT ||
        case_expect_b_count > MAX_EXPECT) begin
      fail($sformatf("case %s: %0d beats and %0d expected beats do not fit the bench", name,
                     case_beat_count, case_expect_count));
      return;
    end

    // A short file leaves the marked last word, whose top bits are never set
    case_beats[case_beat_count - 1] = '1;
    $readmemh({folder, "/beats.hex"}, case_beats, 0, case_beat_count - 1);
    if (case_expect_count > 0) begin
      case_expect[case_expect_count - 1] = '1;
      $readmemh({folder, "/expect.hex"}, case_expect, 0, case_expect_count - 1);
    end
    $readmemh({folder, "/config.hex"}, case_config);

    case_has_b = file_exists({folder, "/config_b.hex"}) && file_exists({folder, "/expect_b.hex"});
    if (case_has_b) begin
      $readmemh({folder, "/config_b.hex"}, case_config_b);
      if (case_expect_b_count > 0) begin
        case_expect_b[case_expect_b_count - 1] = '1;
        $readmemh({folder, "/expect_b.hex"}, case_expect_b, 0, case_expect_b_count - 1);
      end
    end
    if (case_beats[case_beat_count - 1][255:248] != 8'h00 ||
        (case_expect_count > 0 && case_expect[case_expect_count - 1][258:256] > 3'd4) ||
        (case_has_b && case_expect_b_count > 0 && case_expect_b[case_expect_b_count - 1][258:256] > 3'd4)) begin
      fail($sformatf("case %s: a file holds fewer words than meta.hex gives", name));
      return;
    end

    case_has_status = file_exists({folder, "/status.hex"});
    if (case_has_status) $readmemh({folder, "/status.hex"}, case_status);
    note($sformatf("case %s: %0d beats, %0d expected beats, %0d segments, %0d runs", name, case_beat_count,
             case_expect_count, case_meta[3], case_meta[4]));
  endtask

  // ----------------------------------------------------------------------------
  // Configurations
  // ----------------------------------------------------------------------------

  logic [7:0] bench_config [CFG_BYTES];
  logic [7:0] ring_image   [RING_BYTES];
  logic [7:0] shadow       [CFG_BYTES];
  bit         shadow_known;

  task automatic make_bench_config();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        logic [31:0] lo;
        logic [31:0] hi;
        lo = random_word() >> 1;
        hi = lo + (random_word() >> 1);
        for (int b = 0; b < 4; b++) begin
          bench_config[lane*LANE_CFG_BYTES + 8*c + b] = lo[8*b +: 8];
          bench_config[lane*LANE_CFG_BYTES + 8*c + 4 + b] = hi[8*b +: 8];
        end
      end
      for (int b = 0; b < 6; b++) bench_config[lane*LANE_CFG_BYTES + 32 + b] = random_word();
    end
  endtask

  // Source 0 the case, 1 its second configuration, 2 the bench's, 3 zeros
  task automatic set_ring_image(input int source_select);
    for (int p = 0; p < RING_BYTES; p++) begin
      logic [7:0] value;
      value = 8'h00;
      if (p >= STATUS_BYTES) begin
        case (source_select)
          0:       value = case_config[p - STATUS_BYTES];
          1:       value = case_config_b[p - STATUS_BYTES];
          2:       value = bench_config[p - STATUS_BYTES];
          default: value = 8'h00;
        endcase
      end
      ring_image[p] = value;
    end
  endtask

  function automatic logic [31:0] shadow_word(input int lane, input int offset);
    logic [31:0] word;
    for (int b = 0; b < 4; b++) word[8*b +: 8] = shadow[lane*LANE_CFG_BYTES + offset + b];
    return word;
  endfunction

  // {branch, filter} of a segment under the configuration the lane holds
  function automatic logic [2:0] predicate(input int lane, input logic [31:0] values [COLUMNS]);
    logic [47:0] table_bits;
    logic [3:0]  index;
    for (int c = 0; c < COLUMNS; c++)
      index[c] = (shadow_word(lane, 8*c) <= values[c]) && (values[c] <= shadow_word(lane, 8*c + 4));
    for (int b = 0; b < 6; b++) table_bits[8*b +: 8] = shadow[lane*LANE_CFG_BYTES + 32 + b];
    return table_bits[3*index +: 3];
  endfunction

  // ----------------------------------------------------------------------------
  // Core clock engine state
  // ----------------------------------------------------------------------------

  // Resets
  int     core_reset_request;
  int     core_reset_left;
  bit     core_in_reset;
  longint core_reset_fall;
  longint core_reset_rise;
  longint flush_cycle;
  bit     power_up_done;
  bit     ports_may_open;
  int     accepted_since_reset;
  longint mbist_done_cycle;
  bit     mbist_fail_allowed;

  // Ingress
  logic [255:0] source [$];
  bit           traffic_on;
  bit           port_busy  [2];
  logic [255:0] port_beat  [2];
  logic [15:0]  port_spare [2];
  int           gap_percent;
  bit           pause_drain;
  int           pause_min;
  int           pause_max;
  int           pause_left;
  bit           pause_waiting;
  bit           pause_served;
  int           phase;
  longint       beats_accepted;
  bit           order_break;

  // Delivery rules
  longint col_rows  [LANES][COLUMNS];
  bit     col_done  [LANES][COLUMNS];
  int     col_port  [LANES][COLUMNS];
  bit     lane_open [LANES];
  bit     lane_overflow [LANES];
  longint lane_closed_cycle [LANES];
  int     lane_batches_in [LANES];
  longint batch_first_cycle [LANE_SLOTS][$];

  // Sticky bits expected in the next capture
  bit          sticky_bad_lane;
  bit          sticky_mismatch [LANES];
  bit          sticky_overflow [LANES];
  logic [79:0] sticky_at_capture;

  // Segments formed from accepted runs
  longint seg_ends [LANE_SLOTS][COLUMNS][$];
  longint seg_total;

  // Egress
  logic [271:0] expect_a [STREAMS][$];
  logic [271:0] expect_b [STREAMS][$];
  int           outstanding;
  bit           dual_mode;
  int           dual_from;
  int           dual_index [STREAMS];
  bit           dual_ok    [STREAMS][2];
  logic [1:0]   dual_mask  [2][LANE_SLOTS][$];
  longint       dual_done  [2][LANE_SLOTS][$];
  int           dual_batch [LANES];
  bit           dual_switched [LANES];
  int           dual_counts [4];
  int           ready_mode;
  int           ready_percent;
  int           ready_run;
  bit           ready_level;
  int           stall_min;
  int           stall_max;
  int           flow_min;
  int           flow_max;
  bit           held_valid;
  logic [292:0] held_payload;
  int           stream_index   [STREAMS];
  int           stream_batches [STREAMS];

  // Per-cycle log for the figures
  bit     log_on;
  int     log_fires   [$];
  int     log_runs    [$];
  bit     log_both    [$];
  bit     log_stall   [$];
  bit     log_tready  [$];
  int     log_records [$];
  bit     log_mready  [$];
  int     log_lanes   [$];
  int     log_phase   [$];
  longint log_segs    [$];

  // ----------------------------------------------------------------------------
  // Ring engine state
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0] op;
    logic [7:0] data;
    logic       rotate;
  } ring_command_t;

  ring_command_t ring_commands [$];
  logic [7:0]    ring_read     [$];
  logic [7:0]    ring_model    [RING_BYTES];
  bit            ring_known    [RING_BYTES];
  longint        ring_cycle;
  longint        ring_check_from;
  int            ring_reset_request;
  int            ring_reset_left;
  bit            ring_in_reset;
  longint        ring_reset_fall;
  bit            ring_force_busy;
  bit            ring_force_any;
  int            ring_forced_busy;
  bit            ring_expect_busy;
  bit            ring_idle;
  bit            update_pending;
  bit            capture_pending;
  longint        update_issue_cycle;
  longint        update_done_cycle;
  bit            busy_hold_check;

  // ----------------------------------------------------------------------------
  // Field helpers
  // ----------------------------------------------------------------------------

  function automatic int beat_lane(input logic [255:0] beat);
    return int'(beat[244:242]);
  endfunction

  function automatic int beat_column(input logic [255:0] beat);
    return int'(beat[241:240]);
  endfunction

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

  function automatic int expected_outstanding();
    return outstanding;
  endfunction

  function automatic bit drained();
    return source.size() == 0 && !port_busy[0] && !port_busy[1] && expected_outstanding() == 0;
  endfunction

  // Every batch closed at the ingress has both of its tlast beats out
  function automatic bit batches_out();
    for (int lane = 0; lane < LANES; lane++) begin
      if (stream_batches[lane] != lane_batches_in[lane]) return 1'b0;
      if (stream_batches[8 + lane] != lane_batches_in[lane]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ----------------------------------------------------------------------------
  // Core clock engine
  // ----------------------------------------------------------------------------

  // Inputs change at the falling edge, so flip-flops behind clock gates see
  // settled values at the rising edge. Outputs sampled here hold until the
  // next rising edge, so each handshake is known one half cycle ahead.
  always @(negedge clk) begin
    if (engine_on && !failed) core_step();
  end

  task automatic core_step();
    cycle++;
    reset_step();
    port_checks();
    ingress_step();
    egress_step();
    watchdog_step();
  endtask

  task automatic reset_step();
    if (core_in_reset) begin
      core_reset_left--;
      if (core_reset_left <= 0) begin
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        core_reset_rise = cycle;
        mbist_done_cycle = -1;
        progress_cycle = cycle;
      end
    end else if (core_reset_request > 0) begin
      rst_n = 1'b0;
      core_in_reset = 1'b1;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_reset_fall = cycle;
      flush_cycle = cycle + CLOSE_CYCLES;
      ports_may_open = update_pending;
      held_valid = 1'b0;
      source.delete();
      traffic_on = 1'b0;
      pause_left = 0;
      pause_waiting = 1'b0;
      pause_served = 1'b0;
      progress_cycle = cycle;
    end

    // Beats already presented stay until the ports close
    if (core_in_reset && s0_tready !== 1'b1 && s1_tready !== 1'b1) begin
      port_busy[0] = 1'b0;
      port_busy[1] = 1'b0;
    end
    if (cycle == flush_cycle) flush_streams();
  endtask

  // Streams cut by a core reset are dropped, and the data mover restarts every lane
  task automatic flush_streams();
    for (int s = 0; s < STREAMS; s++) begin
      expect_a[s].delete();
      expect_b[s].delete();
      stream_index[s] = 0;
      stream_batches[s] = 0;
      dual_index[s] = 0;
      dual_ok[s][0] = 1'b1;
      dual_ok[s][1] = 1'b1;
    end
    outstanding = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        col_rows[lane][c] = 0;
        col_done[lane][c] = 1'b0;
        col_port[lane][c] = -1;
        seg_ends[lane][c].delete();
      end
      lane_open[lane] = 1'b0;
      lane_overflow[lane] = 1'b0;
      lane_closed_cycle[lane] = -1;
      lane_batches_in[lane] = 0;
      batch_first_cycle[lane].delete();
      dual_batch[lane] = 0;
      dual_switched[lane] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        dual_mask[k][lane].delete();
        dual_done[k][lane].delete();
      end
    end
    clear_sticky();
    accepted_since_reset = 0;
  endtask

  task automatic port_checks();
    longint since;
    since = cycle - core_reset_fall;
    if (core_in_reset && since >= CLOSE_CYCLES) begin
      if (s0_tready !== 1'b0 || s1_tready !== 1'b0)
        fail($sformatf("s0_tready %b s1_tready %b after %0d edges of a core reset", s0_tready, s1_tready, since));
      if (m_tvalid !== 1'b0)
        fail($sformatf("m_tvalid %b after %0d edges of a core reset", m_tvalid, since));
    end
    if (core_in_reset && since >= CORE_RESET_MIN && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
      fail($sformatf("mbist_done %b mbist_fail %b during a core reset", mbist_done, mbist_fail));
    if (s0_tready !== s1_tready && power_up_done)
      fail($sformatf("s0_tready %b differs from s1_tready %b", s0_tready, s1_tready));
    if (!power_up_done) return;

    if ($isunknown({s0_tready, s1_tready, m_tvalid, m_tlast, m_tkeep, m_tdest, mbist_done, mbist_fail, scan_out}))
      fail("a control output is unknown after reset");
    if (!core_in_reset && !ports_may_open && s0_tready === 1'b1)
      fail("tready high with no configuration update since the core reset");
    if (mbist_mode === 1'b1 && (s0_tready !== 1'b0 || m_tvalid !== 1'b0))
      fail("a data port is open with mbist_mode high");
    if (!core_in_reset && cycle > flush_cycle && accepted_since_reset == 0 && m_tvalid === 1'b1)
      fail("m_tvalid high after a core reset before any beat was accepted");
    if (mbist_mode === 1'b0 && !core_in_reset && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
      fail($sformatf("mbist_done %b mbist_fail %b in functional mode", mbist_done, mbist_fail));
    if (mbist_mode === 1'b1 && !core_in_reset && mbist_done === 1'b1 && mbist_done_cycle < 0)
      mbist_done_cycle = cycle;
    if (mbist_mode === 1'b1 && !core_in_reset && !mbist_fail_allowed && mbist_fail === 1'b1)
      fail("mbist_fail high on fault-free memories");
  endtask

  task automatic watchdog_step();
    if (cycle > cycle_limit)
      fail($sformatf("cycle limit %0d reached", cycle_limit));
    if (cycle - progress_cycle > STALL_LIMIT &&
        (source.size() != 0 || port_busy[0] || port_busy[1] || expected_outstanding() != 0 || ring_commands.size() != 0))
      fail($sformatf("no transfer for %0d cycles with %0d beats to send and %0d egress beats expected, tready %b",
                     STALL_LIMIT, source.size() + port_busy[0] + port_busy[1], expected_outstanding(), s0_tready));
  endtask

  // ----------------------------------------------------------------------------
  // Ingress
  // ----------------------------------------------------------------------------

  task automatic ingress_step();
    bit fire [2];
    int runs_now;
    int fires_now;
    bit stall_now;

    if (traffic_on && !core_in_reset && !port_busy[0] && !port_busy[1]) offer_beats();
    drive_ports();

    fire[0] = port_busy[0] && (s0_tready === 1'b1);
    fire[1] = port_busy[1] && (s1_tready === 1'b1);
    stall_now = (port_busy[0] && !fire[0]) || (port_busy[1] && !fire[1]);
    runs_now = 0;
    fires_now = 0;

    // Port 0's beat is queued first where both ports deliver in one cycle
    for (int p = 0; p < 2; p++) begin
      if (fire[p]) begin
        runs_now += apply_beat(port_beat[p], p);
        port_busy[p] = 1'b0;
        fires_now++;
      end
    end
    if (fires_now != 0) progress_cycle = cycle;
    beats_accepted += fires_now;

    if (log_on) begin
      log_fires.push_back(fires_now);
      log_runs.push_back(runs_now);
      log_both.push_back(fire[0] && fire[1]);
      log_stall.push_back(stall_now);
      log_tready.push_back(s0_tready === 1'b1);
      log_phase.push_back(phase);
      log_segs.push_back(seg_total);
    end
  endtask

  task automatic offer_beats();
    logic [255:0] first;
    string        problem;

    if (pause_left > 0) begin
      pause_left--;
      return;
    end
    if (pause_waiting) begin
      if (!batches_out()) return;
      pause_waiting = 1'b0;
    end
    if (source.size() == 0) return;

    if (source[0][247] && !pause_served) begin
      pause_served = 1'b1;
      if (pause_drain) pause_waiting = 1'b1;
      else pause_left = pause_min + random_below(pause_max - pause_min + 1);
      return;
    end
    if (gap_percent > 0 && random_below(100) < gap_percent) return;

    first = source.pop_front();
    pause_served = 1'b0;
    if (first[247]) phase++;
    problem = order_break ? "" : rule_problem(first);
    if (problem != "") begin
      fail(problem);
      return;
    end
    place_beat(first);
    if (source.size() != 0 && !source[0][247] && pair_allowed(first, source[0])) place_beat(source.pop_front());
  endtask

  task automatic place_beat(input logic [255:0] beat);
    int p;
    p = int'(beat[246]);
    port_beat[p] = beat;
    port_spare[p] = random_word();
    port_busy[p] = 1'b1;
  endtask

  // A second beat goes out with the first only where it is legal on its own
  // in this cycle, as the delivery rules count rows of earlier cycles only.
  function automatic bit pair_allowed(input logic [255:0] first, input logic [255:0] second);
    if (first[246] == second[246]) return 1'b0;
    if (beat_lane(first) == beat_lane(second) && beat_lane(first) < LANES) begin
      if (beat_column(first) == beat_column(second)) return 1'b0;
      if (first[245] && rule_problem(second) == "") begin
        int done;
        done = 0;
        for (int c = 0; c < COLUMNS; c++) done += col_done[beat_lane(first)][c];
        if (done == COLUMNS - 1) return 1'b0;
      end
    end
    return rule_problem(second) == "";
  endfunction

  // Idle ports and the reserved bits carry random values
  task automatic drive_ports();
    logic [255:0] noise;
    noise = random_wide();
    s0_tvalid = port_busy[0];
    s0_tdata  = port_busy[0] ? {port_spare[0], port_beat[0][239:0]} : noise;
    s0_tdest  = port_busy[0] ? port_beat[0][244:240] : noise[244:240];
    s0_tlast  = port_busy[0] ? port_beat[0][245] : noise[250];
    noise = random_wide();
    s1_tvalid = port_busy[1];
    s1_tdata  = port_busy[1] ? {port_spare[1], port_beat[1][239:0]} : noise;
    s1_tdest  = port_busy[1] ? port_beat[1][244:240] : noise[244:240];
    s1_tlast  = port_busy[1] ? port_beat[1][245] : noise[250];
  endtask

  // Delivery rules for a beat presented now, against the rows of earlier cycles
  function automatic string rule_problem(input logic [255:0] beat);
    int lane;
    int column;
    int port;
    lane = beat_lane(beat);
    column = beat_column(beat);
    port = int'(beat[246]);
    if (lane >= LANES) return "";
    if (!lane_open[lane] && cycle <= lane_closed_cycle[lane])
      return $sformatf("lane %0d column %0d: beat of the next batch in the cycle of the last tlast", lane, column);
    if (col_done[lane][column])
      return $sformatf("lane %0d column %0d: beat of the next batch before every column delivered tlast",
                       lane, column);
    if (col_port[lane][column] >= 0 && col_port[lane][column] != port)
      return $sformatf("lane %0d column %0d: the batch changed port", lane, column);
    for (int c = 0; c < COLUMNS; c++) begin
      if (c != column && !col_done[lane][c] && col_rows[lane][column] > col_rows[lane][c])
        return $sformatf("lane %0d column %0d: beat at row %0d while column %0d has delivered %0d rows",
                         lane, column, col_rows[lane][column], c, col_rows[lane][c]);
    end
    return "";
  endfunction

  // Counts a transferred beat into the rule state, the sticky expectations
  // and the segment count
  function automatic int apply_beat(input logic [255:0] beat, input int port);
    int     lane;
    int     column;
    int     runs;
    longint length;

    lane = beat_lane(beat);
    column = beat_column(beat);
    accepted_since_reset++;
    if (lane >= LANES) begin
      sticky_bad_lane = 1'b1;
      return 0;
    end

    if (!lane_open[lane]) begin
      lane_open[lane] = 1'b1;
      batch_first_cycle[lane].push_back(cycle);
    end
    col_port[lane][column] = port;

    runs = 0;
    for (int k = 0; k < RUNS; k++) begin
      length = longint'(beat[RUN_W*k +: LENGTH_W]);
      if (length != 0) begin
        runs++;
        seg_ends[lane][column].push_back(col_rows[lane][column] + length - 1);
        col_rows[lane][column] += length;
      end
    end
    if (col_rows[lane][column] > 64'h0000_0000_FFFF_FFFF) lane_overflow[lane] = 1'b1;
    if (beat[245]) col_done[lane][column] = 1'b1;
    count_segments(lane);
    if (col_done[lane][0] && col_done[lane][1] && col_done[lane][2] && col_done[lane][3]) close_batch(lane);
    return runs;
  endfunction

  function automatic void count_segments(input int lane);
    longint frontier;
    longint lowest;
    bit     found;
    frontier = col_rows[lane][0];
    for (int c = 1; c < COLUMNS; c++) if (col_rows[lane][c] < frontier) frontier = col_rows[lane][c];
    found = 1'b1;
    while (found) begin
      found = 1'b0;
      lowest = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (seg_ends[lane][c].size() != 0 && (!found || seg_ends[lane][c][0] < lowest)) begin
          lowest = seg_ends[lane][c][0];
          found = 1'b1;
        end
      end
      if (found && lowest < frontier) begin
        seg_total++;
        for (int c = 0; c < COLUMNS; c++)
          if (seg_ends[lane][c].size() != 0 && seg_ends[lane][c][0] == lowest) void'(seg_ends[lane][c].pop_front());
      end else begin
        found = 1'b0;
      end
    end
  endfunction

  // A clipped column counts 2^32 - 1 rows in the mismatch comparison
  function automatic void close_batch(input int lane);
    longint total [COLUMNS];
    for (int c = 0; c < COLUMNS; c++)
      total[c] = col_rows[lane][c] > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : col_rows[lane][c];
    for (int c = 1; c < COLUMNS; c++)
      if (total[c] != total[0]) sticky_mismatch[lane] = 1'b1;
    if (lane_overflow[lane]) sticky_overflow[lane] = 1'b1;
    for (int c = 0; c < COLUMNS; c++) begin
      col_rows[lane][c] = 0;
      col_done[lane][c] = 1'b0;
      col_port[lane][c] = -1;
      seg_ends[lane][c].delete();
    end
    lane_open[lane] = 1'b0;
    lane_overflow[lane] = 1'b0;
    lane_closed_cycle[lane] = cycle;
    lane_batches_in[lane]++;
  endfunction

  function automatic void clear_sticky();
    sticky_bad_lane = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      sticky_mismatch[lane] = 1'b0;
      sticky_overflow[lane] = 1'b0;
    end
  endfunction

  function automatic logic [79:0] bench_sticky();
    logic [79:0] bits;
    bits = '0;
    bits[ST_BAD_LANE] = sticky_bad_lane;
    for (int lane = 0; lane < LANES; lane++) begin
      bits[ST_MISMATCH + lane] = sticky_mismatch[lane];
      bits[ST_OVERFLOW + lane] = sticky_overflow[lane];
    end
    return bits;
  endfunction

  // ----------------------------------------------------------------------------
  // Egress
  // ----------------------------------------------------------------------------

  task automatic egress_step();
    bit fire;
    int lanes_now;
    int records_now;

    // Nothing on the egress is judged before the power-up reset has acted
    if (!power_up_done) begin
      m_tready = 1'b0;
      held_valid = 1'b0;
      if (log_on) begin
        log_records.push_back(0);
        log_mready.push_back(1'b0);
        log_lanes.push_back(0);
      end
      return;
    end
    choose_ready();
    if (held_valid) begin
      if (m_tvalid !== 1'b1) fail("m_tvalid fell before its beat was taken");
      else if ({m_tdata, m_tkeep, m_tdest, m_tlast} !== held_payload)
        fail("egress beat changed while m_tvalid was high and m_tready low");
    end
    fire = (m_tvalid === 1'b1) && m_tready;
    held_valid = (m_tvalid === 1'b1) && !m_tready && !core_in_reset;
    held_payload = {m_tdata, m_tkeep, m_tdest, m_tlast};
    lanes_now = 0;
    records_now = 0;
    if (fire) begin
      records_now = receive_beat();
      lanes_now = 1 << m_tdest[2:0];
      progress_cycle = cycle;
    end
    if (log_on) begin
      log_records.push_back(records_now);
      log_mready.push_back(m_tready);
      log_lanes.push_back(lanes_now);
    end
  endtask

  task automatic choose_ready();
    case (ready_mode)
      0: m_tready = 1'b1;
      1: m_tready = random_below(100) < ready_percent;
      default: begin
        if (ready_run <= 0) begin
          ready_level = !ready_level;
          ready_run = ready_level ? flow_min + random_below(flow_max - flow_min + 1)
                                  : stall_min + random_below(stall_max - stall_min + 1);
        end
        ready_run--;
        m_tready = ready_level;
      end
    endcase
  endtask

  function automatic string beat_text(input logic [271:0] word);
    return $sformatf("count %0d last %0d data %h", word[258:256], word[259], word[255:0]);
  endfunction

  // Empty when the beat on the pins matches the expected word
  function automatic string compare_beat(input logic [271:0] word, input int count);
    if (int'(word[258:256]) != count)
      return $sformatf("record count %0d, expected %0d", count, word[258:256]);
    if (word[259] != m_tlast)
      return $sformatf("m_tlast %0d, expected %0d", m_tlast, word[259]);
    for (int i = 0; i < count; i++) begin
      if (m_tdata[64*i +: 64] !== word[64*i +: 64])
        return $sformatf("record %0d is %h, expected %h", i, m_tdata[64*i +: 64], word[64*i +: 64]);
    end
    return "";
  endfunction

  function automatic int receive_beat();
    int    lane;
    int    kind;
    int    stream;
    int    count;
    string where;
    string problem;

    lane = int'(m_tdest[2:0]);
    kind = int'(m_tdest[3]);
    stream = int'(m_tdest);
    count = keep_count(m_tkeep);
    where = $sformatf("lane %0d kind %0d batch %0d beat %0d", lane, kind, stream_batches[stream], stream_index[stream]);
    if (count < 0) begin
      fail($sformatf("%s: m_tkeep %h is not whole records from record 0", where, m_tkeep));
      return 0;
    end
    if (lane >= LANES) begin
      fail($sformatf("egress beat with m_tdest %h names no lane", m_tdest));
      return 0;
    end

    if (dual_mode) begin
      receive_dual(stream, count, where);
    end else if (expect_a[stream].size() == 0) begin
      fail($sformatf("%s: unexpected beat, count %0d last %0d data %h", where, count, m_tlast, m_tdata));
      return count;
    end else begin
      problem = compare_beat(expect_a[stream][0], count);
      if (problem != "")
        fail($sformatf("%s: %s; expected %s; received m_tkeep %h data %h", where, problem,
                       beat_text(expect_a[stream][0]), m_tkeep, m_tdata));
      void'(expect_a[stream].pop_front());
      outstanding--;
    end

    stream_index[stream]++;
    if (m_tlast) begin
      stream_batches[stream]++;
      stream_index[stream] = 0;
    end
    return count;
  endfunction

  // Each batch matches one configuration entirely, and a lane changes
  // configuration at most once, from dual_from to the other.
  function automatic void receive_dual(input int stream, input int count, input string where);
    int index;
    int lane;
    int kind;
    lane = stream & 7;
    kind = stream >> 3;
    index = dual_index[stream];
    if (dual_ok[stream][0] && (index >= expect_a[stream].size() || compare_beat(expect_a[stream][index], count) != ""))
      dual_ok[stream][0] = 1'b0;
    if (dual_ok[stream][1] && (index >= expect_b[stream].size() || compare_beat(expect_b[stream][index], count) != ""))
      dual_ok[stream][1] = 1'b0;
    if (!dual_ok[stream][0] && !dual_ok[stream][1]) begin
      string detail;
      detail = index < expect_a[stream].size() ? compare_beat(expect_a[stream][index], count) : "no beat expected";
      fail($sformatf("%s matches neither configuration; against the first: %s; received m_tkeep %h data %h",
                     where, detail, m_tkeep, m_tdata));
      return;
    end
    dual_index[stream]++;
    if (!m_tlast) return;

    dual_mask[kind][lane].push_back({dual_ok[stream][1], dual_ok[stream][0]});
    dual_done[kind][lane].push_back(cycle);
    pop_batch(stream);
    dual_index[stream] = 0;
    dual_ok[stream][0] = 1'b1;
    dual_ok[stream][1] = 1'b1;
    resolve_dual(lane);
  endfunction

  function automatic void pop_batch(input int stream);
    logic [271:0] word;
    bit           more;
    more = 1'b1;
    while (more && expect_a[stream].size() != 0) begin
      word = expect_a[stream].pop_front();
      outstanding--;
      more = !word[259];
    end
    more = 1'b1;
    while (more && expect_b[stream].size() != 0) begin
      word = expect_b[stream].pop_front();
      outstanding--;
      more = !word[259];
    end
  endfunction

  function automatic void resolve_dual(input int lane);
    logic [1:0] mask;
    longint     done;
    int         batch;
    int         from;
    int         to;
    from = dual_from;
    to = 1 - dual_from;
    while (dual_mask[0][lane].size() != 0 && dual_mask[1][lane].size() != 0) begin
      mask = dual_mask[0][lane].pop_front() & dual_mask[1][lane].pop_front();
      done = dual_done[0][lane].pop_front();
      if (dual_done[1][lane][0] > done) done = dual_done[1][lane][0];
      void'(dual_done[1][lane].pop_front());
      batch = dual_batch[lane]++;
      dual_counts[mask]++;
      if (mask == 2'b00)
        fail($sformatf("lane %0d batch %0d: output runs and selection ranges match different configurations",
                       lane, batch));
      if (mask[from] && !mask[to] && dual_switched[lane])
        fail($sformatf("lane %0d batch %0d: old configuration after a batch with the new one", lane, batch));
      if (mask[to] && !mask[from]) dual_switched[lane] = 1'b1;
      if (!mask[to] && update_done_cycle >= 0 && batch < batch_first_cycle[lane].size() &&
          batch_first_cycle[lane][batch] > update_done_cycle)
        fail($sformatf("lane %0d batch %0d: first beat after the update completed, old configuration used",
                       lane, batch));
      if (!mask[from] && update_issue_cycle >= 0 && done < update_issue_cycle)
        fail($sformatf("lane %0d batch %0d: delivered before the update was issued, new configuration used",
                       lane, batch));
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Ring engine
  // ----------------------------------------------------------------------------

  always @(negedge ring_clk) begin
    if (ring_engine_on && !failed) ring_step();
  end

  task automatic ring_step();
    ring_command_t command;
    logic [1:0]    op;
    logic [7:0]    data;
    bit            taken;

    ring_cycle++;
    if (ring_in_reset) begin
      ring_reset_left--;
      if (ring_reset_left <= 0) begin
        ring_rst_n = 1'b1;
        ring_in_reset = 1'b0;
        for (int p = 0; p < RING_BYTES; p++) begin
          ring_model[p] = 8'h00;
          ring_known[p] = 1'b1;
        end
        ring_check_from = ring_cycle + 1;
        progress_cycle = cycle;
      end else if (ring_cycle - ring_reset_fall >= 4 && ring_busy !== 1'b1) begin
        fail($sformatf("ring_busy low after %0d edges of a ring reset", ring_cycle - ring_reset_fall));
      end
    end else if (ring_reset_request > 0) begin
      ring_rst_n = 1'b0;
      ring_in_reset = 1'b1;
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
      ring_reset_fall = ring_cycle;
      for (int p = 0; p < RING_BYTES; p++) ring_known[p] = 1'b0;
      update_pending = 1'b0;
      capture_pending = 1'b0;
      ring_expect_busy = 1'b0;
      progress_cycle = cycle;
    end

    if (!ring_in_reset && power_up_done && ring_cycle >= ring_check_from) begin
      if ($isunknown({ring_out, ring_busy})) fail("ring_out or ring_busy unknown after the ring reset");
      if (ring_known[RING_BYTES-1] && ring_out !== ring_model[RING_BYTES-1])
        fail($sformatf("ring_out %h, expected %h", ring_out, ring_model[RING_BYTES-1]));
    end
    if (ring_expect_busy && ring_busy !== 1'b1) fail("ring_busy low after the edge that took an update or capture");
    ring_expect_busy = 1'b0;
    if (busy_hold_check && update_pending && core_in_reset && ring_busy !== 1'b1)
      fail("update completed while the core was in reset");

    if ((update_pending || capture_pending) && ring_busy === 1'b0 && !ring_in_reset) begin
      if (update_pending) begin
        update_done_cycle = cycle;
        for (int i = 0; i < CFG_BYTES; i++) shadow[i] = ring_model[STATUS_BYTES + i];
        shadow_known = 1'b1;
      end
      update_pending = 1'b0;
      capture_pending = 1'b0;
      progress_cycle = cycle;
    end

    op = RING_HOLD;
    data = random_word();
    if (!ring_in_reset) begin
      if (ring_force_any || (ring_force_busy && ring_busy === 1'b1)) begin
        op = RING_SHIFT;
        if (ring_busy === 1'b1) ring_forced_busy++;
      end else if (ring_commands.size() != 0 && ring_busy === 1'b0) begin
        command = ring_commands.pop_front();
        op = command.op;
        data = command.rotate ? ring_out : command.data;
        if (command.rotate) ring_read.push_back(ring_out);
      end
    end
    ring_op = op;
    ring_in = data;

    // ring_busy comes from a flip-flop, so its level now decides the next edge
    taken = (op != RING_HOLD) && (ring_busy === 1'b0) && !ring_in_reset;
    if (taken) begin
      progress_cycle = cycle;
      case (op)
        RING_SHIFT: begin
          for (int p = RING_BYTES - 1; p > 0; p--) begin
            ring_model[p] = ring_model[p-1];
            ring_known[p] = ring_known[p-1];
          end
          ring_model[0] = data;
          ring_known[0] = !$isunknown(data);
        end
        RING_UPDATE: begin
          update_pending = 1'b1;
          update_issue_cycle = cycle;
          ring_expect_busy = 1'b1;
          ports_may_open = 1'b1;
        end
        RING_CAPTURE: begin
          capture_pending = 1'b1;
          ring_expect_busy = 1'b1;
          for (int p = 0; p < STATUS_BYTES; p++) ring_known[p] = 1'b0;
          sticky_at_capture = bench_sticky();
          clear_sticky();
        end
        default: ;
      endcase
    end
    ring_idle = ring_commands.size() == 0 && !update_pending && !capture_pending && !ring_in_reset &&
                ring_busy === 1'b0 && !(taken && op != RING_SHIFT) && ring_reset_request == 0;
  endtask

  // ----------------------------------------------------------------------------
  // Sequencer helpers
  // ----------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // The idle flag is formed at the falling edge, so one must pass first
  task automatic wait_ring_idle(input int limit, input string what);
    int count;
    count = 0;
    @(negedge ring_clk);
    do begin
      @(posedge ring_clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: ring still busy after %0d ring cycles", what, limit));
        return;
      end
    end while (!ring_idle && !failed);
  endtask

  task automatic request_core_reset(input int length);
    core_reset_request = length;
    while (!core_in_reset && !failed) @(posedge clk);
  endtask

  // Expectations queued from here on survive the flush of the cut streams
  task automatic wait_core_flushed();
    while (core_in_reset && cycle <= flush_cycle && !failed) @(posedge clk);
  endtask

  task automatic wait_core_released();
    while ((core_in_reset || core_reset_request != 0) && !failed) @(posedge clk);
  endtask

  task automatic core_reset(input int length);
    request_core_reset(length);
    wait_core_released();
  endtask

  task automatic request_ring_reset(input int length);
    ring_reset_request = length;
    while (!ring_in_reset && !failed) @(posedge ring_clk);
  endtask

  task automatic ring_reset(input int length);
    request_ring_reset(length);
    while ((ring_in_reset || ring_reset_request != 0) && !failed) @(posedge ring_clk);
  endtask

  // Both resets asserted for longer than their minimum lengths
  task automatic power_up(input bit mbist);
    mbist_mode = mbist;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    power_up_done = 1'b0;
    core_reset_request = 4 * CORE_RESET_MIN;
    ring_reset_request = RING_RESET_MIN + 2;
    engine_on = 1'b1;
    ring_engine_on = 1'b1;
    wait_cycles(4);
    while ((core_in_reset || ring_in_reset || core_reset_request != 0 || ring_reset_request != 0) && !failed)
      @(posedge clk);
    wait_cycles(2);
    power_up_done = 1'b1;
  endtask

  task automatic ring_shift_image();
    for (int p = RING_BYTES - 1; p >= 0; p--)
      ring_commands.push_back('{op: RING_SHIFT, data: ring_image[p], rotate: 1'b0});
    wait_ring_idle(RING_BYTES + IDLE_RING_WAIT, "ring load");
  endtask

  task automatic issue_update();
    update_done_cycle = -1;
    update_issue_cycle = -1;
    ring_commands.push_back('{op: RING_UPDATE, data: 8'h00, rotate: 1'b0});
    while (ring_commands.size() != 0 && !failed) @(posedge ring_clk);
  endtask

  task automatic ring_update(input int limit);
    issue_update();
    wait_ring_idle(limit, "update");
  endtask

  task automatic configure(input int source_select);
    set_ring_image(source_select);
    ring_shift_image();
    ring_update(IDLE_RING_WAIT);
  endtask

  // A full turn of the ring, ring_out fed back to ring_in, leaves it unchanged
  task automatic rotate_ring();
    ring_read.delete();
    for (int i = 0; i < RING_BYTES; i++) ring_commands.push_back('{op: RING_SHIFT, data: 8'h00, rotate: 1'b1});
    wait_ring_idle(RING_BYTES + IDLE_RING_WAIT, "ring rotation");
    if (ring_read.size() != RING_BYTES) fail("ring rotation lost bytes");
  endtask

  task automatic read_status(output logic [79:0] status);
    rotate_ring();
    status = '0;
    if (failed) return;
    for (int s = 0; s < STATUS_BYTES; s++) status[8*s +: 8] = ring_read[RING_BYTES - 1 - s];
  endtask

  task automatic capture_status(output logic [79:0] status);
    ring_commands.push_back('{op: RING_CAPTURE, data: 8'h00, rotate: 1'b0});
    wait_ring_idle(IDLE_RING_WAIT, "capture");
    read_status(status);
  endtask

  task automatic check_status(input logic [79:0] status, input logic [79:0] sticky, input string when);
    logic [79:0] mask;
    mask = '0;
    mask[ST_OVERFLOW + LANES - 1 : ST_BAD_LANE] = '1;
    note($sformatf("status %s: %h", when, status));
    if (status[MACROS-1:0] !== '0) fail($sformatf("%s: MBIST fail bits %h", when, status[MACROS-1:0]));
    if (status[ST_MBIST_DONE] !== 1'b0) fail($sformatf("%s: mbist_done bit set in functional mode", when));
    if (status[ST_CONFIGURED] !== 1'b1) fail($sformatf("%s: configured bit clear", when));
    if (status[ST_IDLE +: LANES] !== {LANES{1'b1}}) fail($sformatf("%s: lane idle bits %b", when, status[ST_IDLE +: LANES]));
    if ((status & mask) !== (sticky & mask))
      fail($sformatf("%s: error bits 64:46 are %h, expected %h", when, status[64:46], sticky[64:46]));
    if (status[79:ST_OVERFLOW + LANES] !== '0) fail($sformatf("%s: snapshot bits 79:65 set", when));
  endtask

  // ----------------------------------------------------------------------------
  // Traffic
  // ----------------------------------------------------------------------------

  task automatic set_traffic(input int gaps, input bit drain, input int idle_low, input int idle_high);
    gap_percent = gaps;
    pause_drain = drain;
    pause_min = idle_low;
    pause_max = idle_high;
  endtask

  task automatic set_ready(input int mode, input int percent, input int stall_low, input int stall_high,
                           input int flow_low, input int flow_high);
    ready_mode = mode;
    ready_percent = percent;
    stall_min = stall_low;
    stall_max = stall_high;
    flow_min = flow_low;
    flow_max = flow_high;
    ready_run = 0;
    ready_level = 1'b0;
  endtask

  task automatic queue_case(input bit with_b);
    for (int i = 0; i < case_beat_count; i++) source.push_back(case_beats[i]);
    for (int i = 0; i < case_expect_count; i++) expect_a[int'(case_expect[i][263:260])].push_back(case_expect[i]);
    outstanding += case_expect_count;
    if (with_b) begin
      for (int i = 0; i < case_expect_b_count; i++) expect_b[int'(case_expect_b[i][263:260])].push_back(case_expect_b[i]);
      outstanding += case_expect_b_count;
    end
    phase = 0;
    traffic_on = 1'b1;
  endtask

  task automatic wait_drained(input string what);
    while (!drained() && !failed) @(posedge clk);
    wait_cycles(64);
    if (!failed && !drained()) fail($sformatf("%s: egress beats after the traffic drained", what));
  endtask

  task automatic wait_accepted(input longint count);
    while (beats_accepted < count && !failed) @(posedge clk);
  endtask

  task automatic clear_log();
    log_fires.delete();
    log_runs.delete();
    log_both.delete();
    log_stall.delete();
    log_tready.delete();
    log_records.delete();
    log_mready.delete();
    log_lanes.delete();
    log_phase.delete();
    log_segs.delete();
  endtask

  // One batch of one lane, a one-run beat per column and round. Columns 0
  // and 1 use port 0 and columns 2 and 3 port 1, or all port 0. Every segment
  // has the same values, so the batch gives one output run and at most one
  // range. A short column ends with an all-padding tlast beat, a mismatch.
  int probe_lane;
  int probe_rounds;
  int probe_length;
  int probe_short;
  bit probe_one_port;
  bit probe_pending;

  task automatic queue_probe(input int lane, input int rounds, input int length, input int short_column,
                             input bit one_port);
    probe_lane = lane;
    probe_rounds = rounds;
    probe_length = length;
    probe_short = short_column;
    probe_one_port = one_port;
    probe_pending = 1'b1;
    wait (!probe_pending);
  endtask

  // One builder process, so its code is not repeated at every call. It
  // starts after the bench state is set up at time 0.
  initial begin
    #1;
    forever begin
      wait (probe_pending);
      build_probe(probe_lane, probe_rounds, probe_length, probe_short, probe_one_port);
      probe_pending = 1'b0;
    end
  end

  task automatic build_probe(input int lane, input int rounds, input int length, input int short_column,
                             input bit one_port);
    logic [31:0]  values [COLUMNS];
    logic [2:0]   outcome;
    logic [271:0] word;
    logic [255:0] beat;
    longint       rows;
    int           order [4];

    if (!shadow_known) begin
      fail("probe sent while the loaded configuration is unknown");
      return;
    end
    order = '{0, 2, 1, 3};
    for (int c = 0; c < COLUMNS; c++) values[c] = random_word();
    outcome = predicate(lane, values);
    for (int r = 0; r < rounds; r++) begin
      for (int i = 0; i < 4; i++) begin
        int c;
        c = order[i];
        beat = random_wide();
        beat[255:248] = 8'h00;
        for (int k = 1; k < RUNS; k++) beat[RUN_W*k +: LENGTH_W] = '0;
        beat[LENGTH_W-1:0] = (c == short_column && r == rounds - 1) ? 16'd0 : length[15:0];
        beat[RUN_W-1:LENGTH_W] = values[c];
        beat[244:240] = {lane[2:0], c[1:0]};
        beat[245] = (r == rounds - 1);
        beat[246] = !one_port && (c >= 2);
        beat[247] = 1'b0;
        source.push_back(beat);
      end
    end

    rows = longint'(short_column >= 0 ? rounds - 1 : rounds) * length;
    word = '0;
    if (rows > 0) begin
      word[63:0] = {29'd0, outcome[2:1], outcome[0], 32'(rows - 1)};
      word[258:256] = 3'd1;
    end
    word[259] = 1'b1;
    word[262:260] = lane;
    word[263] = KIND_RUN;
    expect_a[lane].push_back(word);
    word = '0;
    if (rows > 0 && outcome[0]) begin
      word[63:0] = {32'(rows - 1), 32'd0};
      word[258:256] = 3'd1;
    end
    word[259] = 1'b1;
    word[262:260] = lane;
    word[263] = KIND_SELECTION;
    expect_a[8 + lane].push_back(word);
    outstanding += 2;
    traffic_on = 1'b1;
  endtask

  task automatic queue_bad_lane();
    logic [255:0] beat;
    beat = random_wide();
    beat[255:248] = 8'h00;
    beat[244:242] = LANES + random_below(8 - LANES);
    beat[246] = random_word();
    beat[247] = 1'b0;
    source.push_back(beat);
    traffic_on = 1'b1;
  endtask

  task automatic probe_lanes(input string what);
    set_traffic(0, 1'b0, 0, 0);
    for (int lane = 0; lane < LANES; lane++) queue_probe(lane, 3, 1 + random_below(40), -1, 1'b0);
    wait_drained(what);
  endtask

  // ----------------------------------------------------------------------------
  // Credit loop
  // ----------------------------------------------------------------------------

  // A burst on both ports to one idle lane until tready falls. When tready
  // rises again in cycle r, the next count was at least READY_LEVEL in cycle
  // r-1, so at least (beats accepted before r) - IN_FIFO_DEPTH + READY_LEVEL
  // credits had come back. The round trip is r minus the accept cycle of the
  // last of those beats.
  typedef struct packed {
    int accepted;
    int fall;
    int rise;
    int latency;
  } probe_result_t;

  probe_result_t credit_baseline [LANES];

  task automatic credit_probe(input int lane, output probe_result_t result);
    int start;
    int fall;
    int rise;
    int accepted;
    int needed;
    int count;

    result = '0;
    set_traffic(0, 1'b0, 0, 0);
    clear_log();
    log_on = 1'b1;
    queue_probe(lane, 8, 1, -1, 1'b0);
    wait_drained($sformatf("credit probe of lane %0d", lane));
    log_on = 1'b0;
    if (failed) return;

    start = -1;
    fall = -1;
    rise = -1;
    for (int t = 0; t < log_fires.size(); t++) begin
      if (start < 0) begin
        if (log_fires[t] != 0) start = t;
      end else if (fall < 0) begin
        if (!log_tready[t]) fall = t;
      end else if (rise < 0) begin
        if (log_tready[t]) rise = t;
      end
    end
    if (start < 0) begin
      fail($sformatf("credit probe of lane %0d: no beat accepted", lane));
      return;
    end
    if (fall < 0) return;
    if (rise < 0) begin
      fail($sformatf("credit probe of lane %0d: tready did not rise again", lane));
      return;
    end

    accepted = 0;
    for (int t = start; t < rise; t++) accepted += log_fires[t];
    needed = accepted - IN_FIFO_DEPTH + READY_LEVEL;
    result.accepted = accepted;
    result.fall = fall - start;
    result.rise = rise - start;
    if (needed <= 0) begin
      fail($sformatf("credit probe of lane %0d: tready fell after %0d beats, with room for %0d", lane, accepted,
                     IN_FIFO_DEPTH - accepted));
      return;
    end
    count = 0;
    for (int t = start; t < rise; t++) begin
      count += log_fires[t];
      if (count >= needed && result.latency == 0) result.latency = rise - t;
    end
  endtask

  // Beats for one lane on port 0 alone, each passed on at once
  task automatic single_port_probe(input int lane, output int low_cycles, output int beats);
    int start;
    int stop;
    set_traffic(0, 1'b0, 0, 0);
    clear_log();
    log_on = 1'b1;
    queue_probe(lane, 16, 1 + random_below(4), -1, 1'b1);
    wait_drained($sformatf("single-port probe of lane %0d", lane));
    log_on = 1'b0;
    start = -1;
    stop = -1;
    beats = 0;
    for (int t = 0; t < log_fires.size(); t++) begin
      if (log_fires[t] != 0) begin
        if (start < 0) start = t;
        stop = t;
        beats += log_fires[t];
      end
    end
    low_cycles = 0;
    for (int t = start; t <= stop; t++) low_cycles += !log_tready[t];
  endtask

  task automatic probe_credits(input bit record, input string when);
    probe_result_t result;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      credit_probe(lane, result);
      if (failed) return;
      if (record) credit_baseline[lane] = result;
      else if (result != credit_baseline[lane])
        fail($sformatf("%s: lane %0d took %0d beats, tready low from cycle %0d to %0d; after power-up %0d beats, %0d to %0d",
                       when, lane, result.accepted, result.fall, result.rise - 1, credit_baseline[lane].accepted,
                       credit_baseline[lane].fall, credit_baseline[lane].rise - 1));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Figures
  // ----------------------------------------------------------------------------

  function automatic int phase_first(input int which);
    for (int t = 0; t < log_phase.size(); t++) if (log_phase[t] == which) return t;
    return -1;
  endfunction

  function automatic int phase_last(input int which);
    for (int t = log_phase.size() - 1; t >= 0; t--) if (log_phase[t] == which) return t;
    return -1;
  endfunction

  // Longest stretch in which both ports transfer in every cycle
  task automatic figure_ingress(input int which);
    int     first;
    int     last;
    int     best_start;
    int     best_length;
    int     length;
    longint runs;
    first = phase_first(which);
    last = phase_last(which);
    best_start = 0;
    best_length = 0;
    length = 0;
    for (int t = first; t <= last; t++) begin
      length = log_both[t] ? length + 1 : 0;
      if (length > best_length) begin
        best_length = length;
        best_start = t - length + 1;
      end
    end
    if (best_length < 64) begin
      fail($sformatf("ingress window: both ports transferred for at most %0d cycles in a row", best_length));
      return;
    end
    runs = 0;
    for (int t = best_start; t < best_start + best_length; t++) runs += log_runs[t];
    note($sformatf("window ingress_runs_per_cycle: log cycles %0d to %0d, %0d cycles with both ports transferring in each",
             best_start, best_start + best_length - 1, best_length));
    note($sformatf("FIGURE ingress_runs_per_cycle %0.3f", real'(runs) / real'(best_length)));
  endtask

  function automatic bit ports_close(input int t);
    return t > 0 && log_tready[t - 1] && !log_tready[t];
  endfunction

  function automatic bit same_history(input int a, input int b);
    if (a < PATTERN_CYCLES || b < PATTERN_CYCLES) return 1'b0;
    for (int k = 1; k <= PATTERN_CYCLES; k++) if (log_tready[a - k] != log_tready[b - k]) return 1'b0;
    return 1'b1;
  endfunction

  // Segments formed from accepted runs, per lane and cycle. A segment is
  // counted once the runs that close it are accepted, so a window counts the
  // segments merged plus the change in what the lanes hold unmerged. Both
  // ends of the window must therefore find every lane holding the same. They
  // are closings of the ports (tready high in the cycle before, low in this
  // one), which happen at one room threshold: the last closing of the
  // back-pressured stretch, and the first closing whose last PATTERN_CYCLES
  // cycles of tready equal those before the last one. The first closing of a
  // stretch follows the fill from open ports and finds the lanes holding
  // less (19 cycles to the next closing in the workload's merge phase, not
  // 20), so it is taken only where its history matches. Log cycles S to E of
  // the window are counted, and the closing at E + 1 is not.
  //
  // A lane that loses a merge cycle while other lanes set the threshold
  // keeps the loss in its own store, and the ports show it only as a changed
  // pattern. A window that spans less than STEADY_PERCENT of the stretch, or
  // none, therefore falls back to the whole phase, from its first accepted
  // beat to its last egress beat.
  task automatic figure_segments(input int which, input string name, output real value,
                                 output longint segments, output longint lane_cycles);
    int     first;
    int     last;
    int     first_stall;
    int     last_stall;
    int     stalls;
    int     egress_last;
    int     open_at;
    int     close_at;
    int     closings;
    bit     pressed;
    bit     steady;
    longint old_segments;
    longint old_lane_cycles;
    longint merged;

    first = phase_first(which);
    last = phase_last(which);
    while (first < last && log_fires[first] == 0) first++;
    egress_last = first;
    first_stall = -1;
    last_stall = -1;
    for (int t = first; t <= last; t++) begin
      if (log_lanes[t] != 0) egress_last = t;
      if (log_stall[t]) begin
        if (first_stall < 0) first_stall = t;
        last_stall = t;
      end
    end
    stalls = 0;
    for (int t = first_stall; t <= last_stall && first_stall >= 0; t++) stalls += log_stall[t];
    pressed = first_stall >= 0 && last_stall - first_stall >= 200 && stalls * 10 >= last_stall - first_stall;

    // Closings of the ports
    open_at = -1;
    close_at = -1;
    closings = 0;
    for (int t = first_stall; t <= last_stall && pressed; t++) begin
      if (ports_close(t)) begin
        closings++;
        close_at = t;
      end
    end
    for (int t = first_stall; t < close_at && pressed; t++) begin
      if (ports_close(t) && same_history(t, close_at)) begin
        open_at = t;
        break;
      end
    end
    steady = open_at >= 0 && (close_at - open_at) * 100 >= (last_stall - first_stall) * STEADY_PERCENT;

    // Whole phase
    if (!steady) begin
      segments = log_segs[last] - (first > 0 ? log_segs[first - 1] : 0);
      lane_cycles = longint'(egress_last - first + 1) * LANES;
      value = real'(segments) / real'(lane_cycles);
      if (open_at >= 0)
        note($sformatf("%s: the ports' pattern is not steady, closings at the same point of it span only log cycles %0d to %0d of the back-pressured stretch, %0d to %0d",
                       name, open_at, close_at, first_stall, last_stall));
      note($sformatf("window %s: log cycles %0d to %0d, from the phase's first accepted beat to its last egress beat; beats waited in %0d cycles and the ports closed %0d times, with no two closings at the same point of a steady pattern",
                     name, first, egress_last, stalls, closings));
      note($sformatf("FIGURE %s %0.6f", name, value));
      return;
    end

    segments = log_segs[close_at - 1] - log_segs[open_at - 1];
    lane_cycles = longint'(close_at - open_at) * LANES;
    value = real'(segments) / real'(lane_cycles);
    note($sformatf("window %s: log cycles %0d to %0d, %0d cycles from a closing of the ports up to the closing at %0d, %0d segments in %0d lane cycles (%0d closings in the back-pressured stretch, log cycles %0d to %0d)",
                   name, open_at, close_at - 1, close_at - open_at, close_at, segments, lane_cycles, closings,
                   first_stall, last_stall));
    note($sformatf("FIGURE %s %0.6f", name, value));

    note($sformatf("%s over the whole phase, log cycles %0d to %0d: %0.6f", name, first, egress_last,
                   real'(log_segs[last] - (first > 0 ? log_segs[first - 1] : 0)) / real'((egress_last - first + 1) * LANES)));

    // Former window, from the first to the last cycle in which a beat waited.
    // Its store change is the accepted count less the segments merged at the
    // window's rate, so it assumes that rate up to both of its ends.
    old_segments = log_segs[last_stall] - log_segs[first_stall];
    old_lane_cycles = longint'(last_stall - first_stall) * LANES;
    merged = longint'(value * real'(old_lane_cycles));
    note($sformatf("old window %s: log cycles %0d to %0d, %0d cycles from the first to the last in which a beat waited, %0d segments in %0d lane cycles (%0.6f), store change %0d segments between its ends (accepted less merged at the rate above)",
                   name, first_stall + 1, last_stall, last_stall - first_stall, old_segments, old_lane_cycles,
                   real'(old_segments) / real'(old_lane_cycles), old_segments - merged));
  endtask

  // Records per cycle from 25% to 75% of the phase's records
  task automatic figure_egress(input int which);
    int     beats;
    int     first;
    int     last;
    int     begin_at;
    int     end_at;
    int     lanes;
    int     ready_low;
    longint records;
    longint total;
    first = phase_first(which);
    last = phase_last(which);
    total = 0;
    for (int t = first; t <= last; t++) total += log_records[t];
    records = 0;
    begin_at = -1;
    end_at = -1;
    for (int t = first; t <= last; t++) begin
      records += log_records[t];
      if (begin_at < 0 && records * 4 >= total) begin_at = t;
      if (end_at < 0 && records * 4 >= total * 3) end_at = t;
    end
    records = 0;
    lanes = 0;
    ready_low = 0;
    beats = 0;
    for (int t = begin_at + 1; t <= end_at; t++) begin
      records += log_records[t];
      lanes |= log_lanes[t];
      ready_low += !log_mready[t];
      beats += (log_lanes[t] != 0);
    end
    if (end_at <= begin_at || $countones(lanes) < 4 || ready_low != 0) begin
      fail($sformatf("egress window: %0d cycles, %0d lanes delivering, m_tready low in %0d cycles",
                     end_at - begin_at, $countones(lanes), ready_low));
      return;
    end
    note($sformatf("window egress_runs_per_cycle: log cycles %0d to %0d, %0d cycles from 25%% to 75%% of the phase's records, m_tready high, lanes %b delivering, a beat in %0d cycles",
             begin_at + 1, end_at, end_at - begin_at, lanes[LANES-1:0], beats));
    note($sformatf("FIGURE egress_runs_per_cycle %0.3f", real'(records) / real'(end_at - begin_at)));
  endtask

  // ----------------------------------------------------------------------------
  // Macro names for fault injection
  // ----------------------------------------------------------------------------

  function automatic int find_text(input string text, input string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key) return i;
    return -1;
  endfunction

  function automatic int index_after(input string text, input string key);
    int at;
    at = find_text(text, key);
    if (at < 0 || at + key.len() >= text.len()) return -1;
    return text.substr(at + key.len(), at + key.len()).atoi();
  endfunction

  function automatic string list_item(input string list, input int index);
    int first;
    int count;
    first = 0;
    count = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (count == index) return list.substr(first, i - 1);
        count++;
        first = i + 1;
      end
    end
    return "";
  endfunction

  function automatic int list_length(input string list);
    int count;
    count = 1;
    for (int i = 0; i < list.len(); i++) if (list[i] == ",") count++;
    return count;
  endfunction

  function automatic int macro_bit(input string path);
    int lane;
    int column;
    int bank;
    bank = index_after(path, "u_stage_gen[");
    if (find_text(path, "u_egress") >= 0 && bank >= 0) return LANES * LANE_MACROS + bank;
    lane = index_after(path, "u_lane_gen[");
    if (lane < 0 || lane >= LANES) return -1;
    column = index_after(path, "u_col_gen[");
    if (column >= 0) return LANE_MACROS * lane + column;
    if (find_text(path, "u_run_fifo") >= 0) return LANE_MACROS * lane + 4;
    if (find_text(path, "u_sel_fifo") >= 0) return LANE_MACROS * lane + 5;
    return -1;
  endfunction

  // ----------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------

  task automatic run_case(input string name);
    logic [79:0] status;
    load_case(name);
    if (failed) return;
    configure(0);
    clear_sticky();
    queue_case(1'b0);
    wait_drained(name);
    if (failed) return;
    capture_status(status);
    if (case_has_status && case_status[0][64:46] !== sticky_at_capture[64:46])
      fail($sformatf("%s: the case expects error bits %h, the bench counted %h at the ports", name,
                     case_status[0][64:46], sticky_at_capture[64:46]));
    check_status(status, sticky_at_capture, name);
  endtask

  task automatic test_traffic(input string name, input int gaps, input int profile, input bit drain);
    power_up(1'b0);
    set_traffic(gaps, drain, 50, 500);
    case (profile)
      0:       set_ready(0, 100, 0, 0, 1, 1);
      1:       set_ready(2, 100, 1, 40, 1, 80);
      default: set_ready(2, 100, 100, 400, 100, 600);
    endcase
    run_case(name);
  endtask

  // The marks case follows the batches case. Each of its later phases holds
  // one lane alone. m_tready is held low until neither side moves, so that
  // several batch ends wait behind the egress, and is then released briefly.
  task automatic test_batches();
    logic [79:0] status;
    test_traffic("batches", 10, 1, 1'b1);
    if (failed) return;

    load_case("marks");
    if (failed) return;
    configure(0);
    clear_sticky();
    set_ready(1, 60, 0, 0, 1, 1);
    queue_case(1'b0);
    for (int part = 1; part <= LANES && !failed; part++) begin
      while (phase < part && !failed) @(posedge clk);
      for (int burst = 0; burst < MARK_BURSTS && !failed; burst++) begin
        set_ready(1, 0, 0, 0, 1, 1);
        while (cycle - progress_cycle < STILL_CYCLES && !failed) @(posedge clk);
        set_ready(0, 100, 0, 0, 1, 1);
        wait_cycles(MARK_FLOW);
      end
    end
    wait_drained("marks");
    if (failed) return;
    capture_status(status);
    check_status(status, sticky_at_capture, "marks");
  endtask

  task automatic test_errors();
    logic [79:0] status;
    test_traffic("errors", 5, 1, 1'b1);
    if (failed) return;
    capture_status(status);
    check_status(status, '0, "second capture after errors");
    if (failed) return;
    set_ready(0, 100, 0, 0, 1, 1);
    run_case("overflow");
    if (failed) return;
    test_order_error(2);
  endtask

  // Column 0 of one lane sent alone, against the row-order rule, until its
  // storage is full and the ports stop. The error is read back, and a core
  // reset brings every lane back.
  task automatic test_order_error(input int lane);
    logic [79:0]  status;
    logic [79:0]  expected;
    logic [255:0] beat;

    clear_sticky();
    order_break = 1'b1;
    set_traffic(0, 1'b0, 0, 0);
    for (int i = 0; i < ORDER_BEATS; i++) begin
      beat = random_wide();
      beat[255:240] = '0;
      for (int k = 0; k < RUNS; k++) beat[RUN_W*k +: LENGTH_W] = 16'd1;
      beat[244:240] = {lane[2:0], 2'd0};
      source.push_back(beat);
    end
    traffic_on = 1'b1;
    while (cycle - progress_cycle < STILL_CYCLES && !failed) @(posedge clk);
    if (source.size() == 0)
      fail($sformatf("order error: all %0d beats for one column were taken", ORDER_BEATS));
    if (s0_tready !== 1'b0) fail("order error: tready high with a full column and an empty one");
    source.delete();

    ring_commands.push_back('{op: RING_CAPTURE, data: 8'h00, rotate: 1'b0});
    wait_ring_idle(IDLE_RING_WAIT, "capture after the order error");
    read_status(status);
    note($sformatf("status after the order error: %h", status));
    expected = '0;
    expected[ST_ORDER + lane] = 1'b1;
    if (status[64:46] !== expected[64:46])
      fail($sformatf("order error: error bits 64:46 are %h, expected %h", status[64:46], expected[64:46]));
    if (status[ST_IDLE + lane] !== 1'b0) fail("order error: the stopped lane reads as idle");
    if (failed) return;

    request_core_reset(CORE_RESET_MIN);
    wait_core_flushed();
    order_break = 1'b0;
    issue_update();
    wait_core_released();
    wait_ring_idle(IDLE_RING_WAIT, "update after the order error");
    probe_lanes("traffic after the order error");
    capture_status(status);
    check_status(status, '0, "after the order error and a core reset");
  endtask

  task automatic test_workload();
    real    merge_rate;
    real    burst_rate;
    longint merge_segments;
    longint merge_lane_cycles;
    longint burst_segments;
    longint burst_lane_cycles;
    power_up(1'b0);
    set_traffic(0, 1'b1, 0, 0);
    set_ready(0, 100, 0, 0, 1, 1);
    load_case("workload");
    if (failed) return;
    configure(0);
    clear_log();
    log_on = 1'b1;
    queue_case(1'b0);
    wait_drained("workload");
    log_on = 1'b0;
    if (failed) return;
    if (phase != 3) begin
      fail($sformatf("workload: %0d phases, expected 4", phase + 1));
      return;
    end
    figure_ingress(0);
    if (seg_total != longint'(case_meta[3]))
      fail($sformatf("workload: %0d segments formed from the accepted runs, the case counts %0d", seg_total, case_meta[3]));
    figure_segments(1, "segments_per_lane_cycle", merge_rate, merge_segments, merge_lane_cycles);
    figure_egress(2);
    figure_segments(3, "burst_segments_per_lane_cycle", burst_rate, burst_segments, burst_lane_cycles);

    // One segment in every lane cycle inside the envelope
    if (merge_segments != merge_lane_cycles || burst_segments != burst_lane_cycles)
      fail($sformatf("workload: %0d segments in %0d lane cycles (merge) and %0d in %0d (burst), expected one per lane cycle",
                     merge_segments, merge_lane_cycles, burst_segments, burst_lane_cycles));
  endtask

  task automatic test_hot_column();
    real    rate;
    longint segments;
    longint lane_cycles;
    power_up(1'b0);
    set_traffic(0, 1'b1, 0, 0);
    set_ready(0, 100, 0, 0, 1, 1);
    load_case("hot_column");
    if (failed) return;
    configure(0);
    clear_log();
    log_on = 1'b1;
    queue_case(1'b0);
    wait_drained("hot_column");
    log_on = 1'b0;
    if (failed) return;
    figure_segments(0, "hot_column_segments_per_lane_cycle", rate, segments, lane_cycles);
  endtask

  task automatic test_credit();
    probe_result_t result;
    int            low_cycles;
    int            beats;
    power_up(1'b0);
    set_ready(0, 100, 0, 0, 1, 1);
    configure(2);
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      credit_probe(lane, result);
      if (failed) return;
      note($sformatf("credit lane %0d: %0d beats accepted before tready rose again, low in cycles %0d to %0d, round trip %0d cycles",
               lane, result.accepted, result.fall, result.rise - 1, result.latency));
      if (lane == LANES - 1) note($sformatf("FIGURE credit_round_trip_cycles %0d", result.latency));
      if (result.latency > CREDIT_LIMIT)
        fail($sformatf("lane %0d: credit round trip %0d cycles, over %0d", lane, result.latency, CREDIT_LIMIT));
      single_port_probe(lane, low_cycles, beats);
      if (failed) return;
      note($sformatf("credit lane %0d: %0d beats on one port, tready low in %0d cycles", lane, beats, low_cycles));
      if (low_cycles != 0)
        fail($sformatf("lane %0d: tready low in %0d cycles of a one-port stream that the lane passes on at once",
                       lane, low_cycles));
    end
  endtask

  task automatic test_mbist(input bit with_fault);
    logic [79:0]       status;
    logic [MACROS-1:0] expected;
    string             stuck;
    string             transition;
    string             faults;
    string             macro;
    int                bit_index;

    // Faults, one macro per list entry
    expected = '0;
    if (with_fault) begin
      stuck = "";
      transition = "";
      void'($value$plusargs("stuck_macro=%s", stuck));
      void'($value$plusargs("transition_macro=%s", transition));
      if (stuck == "" && transition == "") begin
        fail("mbist_fault needs +stuck_macro or +transition_macro");
        return;
      end
      faults = {stuck, ",", transition};
      for (int entry = 0; entry < list_length(faults); entry++) begin
        macro = list_item(faults, entry);
        if (macro == "") continue;
        bit_index = macro_bit(macro);
        if (bit_index < 0) begin
          fail({"no macro matches ", macro});
          return;
        end
        expected[bit_index] = 1'b1;
        note($sformatf("fault in %s, status bit %0d", macro, bit_index));
      end
      mbist_fail_allowed = 1'b1;
    end

    power_up(1'b1);
    while (mbist_done_cycle < 0 && !failed) begin
      @(posedge clk);
      if (cycle - core_reset_rise > MBIST_LIMIT) begin
        fail($sformatf("mbist_done low %0d cycles after the release of rst_n", MBIST_LIMIT));
        return;
      end
    end
    note($sformatf("FIGURE mbist_cycles %0d", mbist_done_cycle - core_reset_rise));
    wait_cycles(8);
    if (mbist_done !== 1'b1) fail("mbist_done fell before the next core reset");
    if (mbist_fail !== (expected != '0)) fail($sformatf("mbist_fail %b with %0d failing macros", mbist_fail, $countones(expected)));

    capture_status(status);
    note($sformatf("status after MBIST: %h", status));
    if (status[MACROS-1:0] !== expected)
      fail($sformatf("MBIST fail bits %h, expected %h", status[MACROS-1:0], expected));
    if (status[ST_MBIST_DONE] !== 1'b1) fail("mbist_done bit clear in the snapshot");
    if (status[ST_CONFIGURED] !== 1'b0) fail("configured bit set without an update");
    if (status[79:ST_BAD_LANE] !== '0) fail("error bits set after MBIST");
    if (failed) return;

    // Back to functional mode through a core reset
    request_core_reset(CORE_RESET_MIN + 4);
    wait_core_flushed();
    @(negedge clk);
    mbist_mode = 1'b0;
    wait_core_released();
    mbist_fail_allowed = 1'b0;
    configure(2);

    // A planted fault stays in its macro and can corrupt traffic, so a run
    // with faults only checks that the core reset cleared the fail bits.
    if (!with_fault) begin
      set_ready(0, 100, 0, 0, 1, 1);
      probe_lanes("functional traffic after MBIST");
    end
    capture_status(status);
    check_status(status, '0, "after MBIST and a core reset");
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  task automatic restart_case_mid_traffic(input string what);
    queue_case(1'b0);
    wait_accepted(beats_accepted + case_beat_count / 2);
    note($sformatf("%s at cycle %0d", what, cycle));
  endtask

  task automatic test_resets();
    logic [79:0] status;
    longint      handshake;
    int          repeats;
    int          first_repeat;
    int          ring_handshake;

    power_up(1'b0);
    load_case("resets");
    if (failed) return;
    configure(0);
    set_ready(0, 100, 0, 0, 1, 1);
    probe_credits(1'b1, "after power-up");
    set_traffic(10, 1'b0, 20, 100);
    set_ready(2, 100, 1, 30, 1, 60);

    // Core reset alone, traffic offered again from the first cycle after it
    restart_case_mid_traffic("core reset");
    request_core_reset(CORE_RESET_MIN);
    wait_core_flushed();
    set_traffic(10, 1'b0, 20, 100);
    queue_case(1'b0);
    issue_update();
    wait_core_released();
    wait_ring_idle(IDLE_RING_WAIT, "update after a core reset");
    wait_drained("after a core reset");
    set_ready(0, 100, 0, 0, 1, 1);
    probe_credits(1'b0, "after a core reset");
    if (failed) return;

    // Ring reset alone, with traffic running on. Shifts are driven from its
    // first cycle, and an error bit set before it stays.
    set_traffic(10, 1'b0, 20, 100);
    set_ready(2, 100, 1, 30, 1, 60);
    queue_bad_lane();
    restart_case_mid_traffic("ring reset");
    request_ring_reset(RING_RESET_MIN);
    ring_force_any = 1'b1;
    while (ring_in_reset && !failed) @(posedge ring_clk);
    wait_ring_cycles(12);
    ring_force_any = 1'b0;
    wait_drained("after a ring reset");
    rotate_ring();
    capture_status(status);
    if (!sticky_at_capture[ST_BAD_LANE]) fail("the bad-lane beat before the ring reset was not sent");
    check_status(status, sticky_at_capture, "after a ring reset");
    if (failed) return;

    // Both resets together
    configure(0);
    restart_case_mid_traffic("both resets");
    ring_reset_request = RING_RESET_MIN;
    request_core_reset(CORE_RESET_MIN);
    wait_core_flushed();
    set_traffic(10, 1'b0, 20, 100);
    queue_case(1'b0);
    wait_core_released();
    while ((ring_in_reset || ring_reset_request != 0) && !failed) @(posedge ring_clk);
    configure(0);
    wait_drained("after both resets");
    set_ready(0, 100, 0, 0, 1, 1);
    probe_credits(1'b0, "after both resets");
    if (failed) return;

    // Core reset with beats held for the farthest lane across the release,
    // the update issued during the reset
    for (int extra = 0; extra < 8; extra++) begin
      request_core_reset(CORE_RESET_MIN + extra);
      wait_core_flushed();
      set_traffic(0, 1'b0, 0, 0);
      queue_probe(LANES - 1, 4, 1 + extra, -1, 1'b0);
      issue_update();
      wait_core_released();
      wait_ring_idle(IDLE_RING_WAIT, "update issued during a core reset");
      wait_drained("beats held across a core reset");
      if (failed) return;
    end
    probe_credits(1'b0, "after resets across the release");
    if (failed) return;

    // Core reset in each cycle of an update handshake
    ring_update(IDLE_RING_WAIT);
    handshake = update_done_cycle - update_issue_cycle;
    note($sformatf("idle update handshake: %0d cycles", handshake));
    repeats = 0;
    for (int offset = 0; offset <= handshake + 4; offset++) begin
      issue_update();
      wait_cycles(offset);
      core_reset(CORE_RESET_MIN);
      wait_ring_idle(IDLE_RING_WAIT, "update cut by a core reset");
      wait_cycles(40);
      if (s0_tready !== 1'b1) begin
        if (repeats == 0) first_repeat = offset;
        repeats++;
        ring_update(IDLE_RING_WAIT);
      end
      queue_probe(random_below(LANES), 2, 3, -1, 1'b0);
      wait_drained("update cut by a core reset");
      if (failed) return;
    end
    note($sformatf("core reset in each of %0d cycles after the edge that took an update: cleared and repeated %0d times, first at cycle %0d",
             handshake + 5, repeats, first_repeat));

    // Core reset during a capture gives a whole snapshot either side of it
    for (int offset = 0; offset <= handshake; offset += (handshake + 3) / 4) begin
      ring_commands.push_back('{op: RING_CAPTURE, data: 8'h00, rotate: 1'b0});
      while (ring_commands.size() != 0 && !failed) @(posedge ring_clk);
      wait_cycles(offset);
      core_reset(CORE_RESET_MIN);
      wait_ring_idle(IDLE_RING_WAIT, "capture cut by a core reset");
      read_status(status);
      note($sformatf("capture cut at cycle %0d: %h", offset, status));
      if (status[MACROS-1:0] !== '0 || status[ST_MBIST_DONE] !== 1'b0 || status[79:ST_BAD_LANE] !== '0)
        fail($sformatf("capture cut by a core reset: snapshot %h", status));
      ring_update(IDLE_RING_WAIT);
      if (failed) return;
    end

    // Ring reset in each ring cycle of an update, then an update of the
    // cleared ring, so the lanes hold a known configuration
    ring_handshake = 0;
    ring_update(IDLE_RING_WAIT);
    ring_handshake = int'((update_done_cycle - update_issue_cycle) * period_ns / RING_PERIOD_NS) + 2;
    for (int offset = 0; offset <= ring_handshake; offset++) begin
      issue_update();
      wait_ring_cycles(offset);
      ring_reset(RING_RESET_MIN);
      wait_ring_idle(IDLE_RING_WAIT, "after a ring reset during an update");
      ring_update(IDLE_RING_WAIT);
      queue_probe(random_below(LANES), 2, 3, -1, 1'b0);
      wait_drained("update cut by a ring reset");
      if (failed) return;
    end
    note($sformatf("ring reset in each of %0d ring cycles of an update", ring_handshake + 1));
    capture_status(status);
    check_status(status, '0, "after the reset sequence");
  endtask

  // ----------------------------------------------------------------------------
  // Ring
  // ----------------------------------------------------------------------------

  task automatic test_ring();
    logic [79:0] status;
    logic [79:0] expected;
    int          lane;
    int          switched;
    bit          still_running;

    power_up(1'b0);
    load_case("ring");
    if (failed) return;
    set_ready(2, 100, 1, 20, 1, 40);
    set_traffic(5, 1'b0, 20, 100);

    // Load, update and capture
    configure(0);
    capture_status(status);
    check_status(status, '0, "after the first update");
    if (failed) return;

    // Shifts driven while busy are ignored
    ring_force_busy = 1'b1;
    ring_forced_busy = 0;
    ring_update(IDLE_RING_WAIT);
    ring_force_busy = 1'b0;
    ring_commands.push_back('{op: RING_CAPTURE, data: 8'h00, rotate: 1'b0});
    ring_force_busy = 1'b1;
    wait_ring_idle(IDLE_RING_WAIT, "capture with shifts driven");
    ring_force_busy = 1'b0;
    if (ring_forced_busy == 0) fail("no shift was driven while ring_busy was high");
    read_status(status);
    check_status(status, '0, "after shifts driven while busy");
    note($sformatf("%0d shifts driven while ring_busy was high, none taken", ring_forced_busy));
    if (failed) return;

    // Traffic on the loaded configuration
    queue_case(1'b0);
    wait_drained("ring case");
    if (failed) return;

    // Update issued during a core reset is answered after it
    request_core_reset(60);
    issue_update();
    busy_hold_check = 1'b1;
    wait_core_released();
    busy_hold_check = 1'b0;
    wait_ring_idle(IDLE_RING_WAIT, "update issued during a core reset");
    probe_lanes("after an update issued during a core reset");
    if (failed) return;

    // Two errors with a capture between them
    lane = random_below(LANES);
    queue_bad_lane();
    queue_probe(lane, 3, 2, random_below(COLUMNS), 1'b0);
    wait_drained("errors");
    capture_status(status);
    expected = '0;
    expected[ST_BAD_LANE] = 1'b1;
    expected[ST_MISMATCH + lane] = 1'b1;
    if (sticky_at_capture !== expected) fail("bench error count differs from the planned errors");
    check_status(status, expected, "first error capture");
    queue_bad_lane();
    wait_drained("errors");
    capture_status(status);
    expected = '0;
    expected[ST_BAD_LANE] = 1'b1;
    check_status(status, expected, "second error capture");
    capture_status(status);
    check_status(status, '0, "capture after the error captures");
    if (failed) return;

    // Update under continuous traffic, each batch on one configuration
    load_case("update");
    if (failed) return;
    if (!case_has_b) begin
      fail("update case has no second configuration");
      return;
    end
    configure(0);
    set_ring_image(1);
    ring_shift_image();
    set_ready(2, 100, 1, 10, 1, 60);
    dual_mode = 1'b1;
    dual_from = 0;
    for (int l = 0; l < LANES; l++) begin
      dual_batch[l] = stream_batches[l];
      dual_switched[l] = 1'b0;
    end
    dual_counts = '{0, 0, 0, 0};
    update_issue_cycle = -1;
    update_done_cycle = -1;
    queue_case(1'b1);
    wait_accepted(beats_accepted + case_beat_count / 3);
    ring_update(20000);
    still_running = source.size() != 0;
    note($sformatf("update under traffic: issued at cycle %0d, completed at cycle %0d, %0d beats still to send",
             update_issue_cycle, update_done_cycle, source.size()));
    if (!still_running) fail("the update completed only after the traffic ended");
    wait_drained("update under traffic");
    note($sformatf("batches matching the first configuration only %0d, the second only %0d, both %0d",
             dual_counts[1], dual_counts[2], dual_counts[3]));
    if (dual_counts[1] == 0 || dual_counts[2] == 0) fail("the update did not fall inside the traffic");
    if (failed) return;

    // Ring reset while an update waits for batch ends. The update is
    // abandoned, and each lane keeps one configuration whole.
    set_ring_image(0);
    ring_shift_image();
    dual_from = 1;
    update_issue_cycle = -1;
    update_done_cycle = -1;
    for (int l = 0; l < LANES; l++) begin
      dual_batch[l] = stream_batches[l];
      dual_switched[l] = 1'b0;
    end
    dual_counts = '{0, 0, 0, 0};
    queue_case(1'b1);
    wait_accepted(beats_accepted + case_beat_count / 3);
    issue_update();
    wait_ring_cycles(2);
    request_ring_reset(RING_RESET_MIN);
    if (update_done_cycle >= 0) fail("the update completed before the ring reset that was to cut it");
    while ((ring_in_reset || ring_reset_request != 0) && !failed) @(posedge ring_clk);
    shadow_known = 1'b0;
    wait_ring_idle(IDLE_RING_WAIT, "ring reset during an update");
    wait_drained("ring reset during an update");
    dual_mode = 1'b0;
    switched = 0;
    for (int l = 0; l < LANES; l++) switched += dual_switched[l];
    note($sformatf("after the abandoned update: %0d lanes changed configuration; batches on the old one %0d, the new one %0d, either %0d",
             switched, dual_counts[2], dual_counts[1], dual_counts[3]));
    capture_status(status);
    check_status(status, '0, "after a ring reset during an update");
    if (failed) return;

    // A fresh load and update restore one configuration in every lane
    configure(0);
    probe_lanes("after the repeated update");
    capture_status(status);
    check_status(status, '0, "end of ring run");
  endtask

  // ----------------------------------------------------------------------------
  // Top-level sequence
  // ----------------------------------------------------------------------------

  task automatic init_state();
    failed = 1'b0;
    engine_on = 1'b0;
    ring_engine_on = 1'b0;
    cycle = 0;
    cycle_limit = 400000;
    progress_cycle = 0;
    core_reset_request = 0;
    core_reset_left = 0;
    core_in_reset = 1'b0;
    core_reset_fall = -100;
    core_reset_rise = -100;
    flush_cycle = -1;
    power_up_done = 1'b0;
    ports_may_open = 1'b0;
    accepted_since_reset = 0;
    mbist_done_cycle = -1;
    mbist_fail_allowed = 1'b0;
    source.delete();
    traffic_on = 1'b0;
    port_busy[0] = 1'b0;
    port_busy[1] = 1'b0;
    port_beat[0] = '0;
    port_beat[1] = '0;
    port_spare[0] = '0;
    port_spare[1] = '0;
    set_traffic(0, 1'b0, 0, 0);
    pause_left = 0;
    pause_waiting = 1'b0;
    pause_served = 1'b0;
    phase = 0;
    beats_accepted = 0;
    order_break = 1'b0;
    seg_total = 0;
    sticky_at_capture = '0;
    flush_streams();
    dual_mode = 1'b0;
    dual_from = 0;
    dual_counts = '{0, 0, 0, 0};
    set_ready(0, 100, 0, 0, 1, 1);
    held_valid = 1'b0;
    held_payload = '0;
    log_on = 1'b0;
    clear_log();
    ring_commands.delete();
    ring_read.delete();
    for (int p = 0; p < RING_BYTES; p++) begin
      ring_model[p] = 8'h00;
      ring_known[p] = 1'b0;
    end
    ring_cycle = 0;
    ring_check_from = 0;
    ring_reset_request = 0;
    ring_reset_left = 0;
    ring_in_reset = 1'b0;
    ring_reset_fall = -100;
    ring_force_busy = 1'b0;
    ring_force_any = 1'b0;
    ring_forced_busy = 0;
    ring_expect_busy = 1'b0;
    ring_idle = 1'b0;
    update_pending = 1'b0;
    capture_pending = 1'b0;
    update_issue_cycle = -1;
    update_done_cycle = -1;
    busy_hold_check = 1'b0;
    shadow_known = 1'b0;
    foreach (shadow[i]) shadow[i] = 8'h00;
    probe_pending = 1'b0;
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
  endtask

  initial begin
    init_state();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    make_bench_config();
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clock_period()));

    case (test_name)
      "workload":    test_workload();
      "random":      test_traffic($sformatf("random_%0d", seed), 20, 1, 1'b0);
      "batches":     test_batches();
      "errors":      test_errors();
      "egress":      test_traffic("egress", 0, 2, 1'b1);
      "hot_column":  test_hot_column();
      "credit":      test_credit();
      "mbist":       test_mbist(1'b0);
      "mbist_fault": test_mbist(1'b1);
      "resets":      test_resets();
      "ring":        test_ring();
      default:       fail({"unknown test ", test_name});
    endcase

    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
