// ----------------------------------------------------------------------------
// rpe_column.sv: column write stage, run FIFO and head cache
// ----------------------------------------------------------------------------

module rpe_column
  import rpe_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               mbist_mode,

  input  logic               beat_valid,
  input  logic               beat_last,
  input  logic [BEAT_W-1:0]  beat_data,
  output logic               beat_ready,

  output logic               head_valid,
  output logic [VALUE_W-1:0] head_value,
  output logic [ROW_W-1:0]   head_end,
  output logic               at_mark,
  output logic               full,
  output logic               empty,
  input  logic               pop,
  input  logic               mark_pop,
  output logic               err_overflow,

  input  logic               bist_ce,
  input  logic               bist_we,
  input  logic [7:0]         bist_addr,
  input  logic               bist_wbit,
  input  logic               bist_cmp,
  input  logic               bist_ebit,
  output logic               bist_fail
);

  localparam int PTR_W    = 9;
  localparam int HOT_SPAN = 8;
  localparam int HOT_W    = $clog2(HOT_SPAN + 1);
  localparam int MARK_W   = $clog2(MARK_DEPTH);
  localparam int VALUE_LO = LENGTH_W;

  function automatic logic [RUNS-1:0] lowest_set(input logic [RUNS-1:0] bits);
    logic [RUNS-1:0] seen;
    seen = '0;
    for (int k = 0; k < RUNS; k++) begin
      lowest_set[k] = bits[k] && (seen == '0);
      seen[k]       = bits[k];
    end
  endfunction

  function automatic logic [LENGTH_W-1:0] select_length(input logic [RUNS-1:0] sel,
                                                        input logic [RUNS-1:0][RUN_W-1:0] runs);
    select_length = '0;
    for (int k = 0; k < RUNS; k++) begin
      select_length |= {LENGTH_W{sel[k]}} & runs[k][LENGTH_W-1:0];
    end
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Write stage
  logic [RUNS-1:0][RUN_W-1:0]             stage_run;
  logic [RUNS-1:0][RUN_W-1:0]             beat_run;
  logic [RUNS-1:0]                        beat_used;
  logic [RUNS-1:0]                        stage_pending;
  logic [RUNS-1:0]                        stage_pending_next;
  logic                                   stage_last;
  logic                                   stage_last_next;
  logic [RUNS-1:0]                        pick;
  logic [RUNS-1:0]                        pick_next;
  logic [RUNS-1:0]                        pick_after;
  logic [LENGTH_W-1:0]                    pick_length;
  logic                                   length_load;
  logic                                   length_from_beat;
  logic                                   length_clk;
  logic                                   dropping;
  logic                                   at_limit;
  logic                                   discard;
  logic                                   stage_clk;

  // Unpacker
  logic                                   has_run;
  logic                                   last_run;
  logic                                   run_go;
  logic                                   drop_go;
  logic                                   close_go;
  logic                                   stage_free;
  logic                                   run_ok;
  logic                                   last_ok;
  logic                                   beat_take;
  logic [ROW_W:0]                         row_last;
  logic [ROW_W-1:0]                       row_sum;
  logic                                   overflow;
  logic [ROW_W-1:0]                       end_row;
  logic [VALUE_W-1:0]                     entry_value;
  logic [ENTRY_W-1:0]                     entry;
  logic                                   row_clk;

  // SRAM FIFO
  logic [PTR_W-1:0]                       write_ptr;
  logic [PTR_W-1:0]                       read_ptr;
  logic [PTR_W-1:0]                       write_ptr_inc;
  logic [PTR_W-1:0]                       read_ptr_inc;
  logic                                   sram_empty;
  logic                                   sram_full;
  logic                                   sram_one;
  logic                                   sram_one_short;
  logic                                   read_pending;
  logic                                   read_pending_data;
  logic                                   bypass;
  logic                                   cache_low;
  logic                                   cache_high;
  logic                                   pop_possible;
  logic                                   hot;
  logic                                   hot_next;
  logic [HOT_W-1:0]                       hot_count;
  logic                                   backlog_write;
  logic                                   read_go;
  logic                                   read_sure;
  logic                                   write_go;
  logic                                   read_base;
  logic                                   read_pop;
  logic                                   read_go_pop;
  logic                                   write_go_pop;
  logic                                   write_go_hold;
  logic                                   sram_empty_pop;
  logic                                   sram_empty_hold;
  logic                                   sram_full_pop;
  logic                                   sram_full_hold;
  logic                                   store_sure;
  logic [ENTRY_W-1:0]                     sram_rdata;

  // Head cache
  logic                                   cache_valid0;
  logic                                   cache_valid1;
  logic                                   cache_valid1_data;
  logic                                   cache_valid0_next;
  logic                                   cache_valid1_next;
  logic [ENTRY_W-1:0]                     cache0;
  logic [ENTRY_W-1:0]                     cache1;
  logic                                   cache_in_valid;
  logic [ENTRY_W-1:0]                     cache_in;
  logic                                   cache0_load;
  logic                                   cache1_load;
  logic                                   bypass_push;
  logic                                   cache0_clk;
  logic                                   cache1_clk;

  // Marks
  logic [SEQ_W-1:0]                       push_seq;
  logic [SEQ_W-1:0]                       push_seq_next;
  logic [SEQ_W-1:0]                       pop_seq;
  logic [SEQ_W-1:0]                       pop_seq_inc;
  logic [MARK_DEPTH-1:0][SEQ_W-1:0]       mark_seq;
  logic [MARK_W-1:0]                      mark_head;
  logic [MARK_W:0]                        mark_count;
  logic [MARK_W:0]                        mark_count_next;
  logic                                   mark_clk;
  logic [MARK_W-1:0]                      mark_tail;
  logic [SEQ_W-1:0]                       first_mark;
  logic [SEQ_W-1:0]                       second_mark;
  logic                                   mark_room;
  logic                                   mark_push;
  logic                                   at_mark_next;
  logic [SEQ_W-1:0]                       push_seq_inc;
  logic                                   pop_at_first;
  logic                                   inc_at_first;
  logic                                   pop_at_second;
  logic                                   pop_at_push;
  logic                                   pop_at_push_inc;
  logic                                   inc_at_push;
  logic                                   pop_at_new;
  logic                                   inc_at_new;

  // ==========================================================================
  // Write stage
  // ==========================================================================

  assign beat_run = beat_data;

  always_comb begin
    for (int k = 0; k < RUNS; k++) begin
      beat_used[k] = |beat_run[k][LENGTH_W-1:0];
    end
  end

  // Stage controls
  assign has_run   = |stage_pending;
  assign last_run  = (stage_pending & ~pick) == '0;
  assign mark_room = mark_count != (MARK_W+1)'(MARK_DEPTH);

  // A column whose total is already 2^32 - 1 drops its next run as an
  // overflow, so that end rows stay strictly increasing.
  assign discard = dropping || at_limit;

  // store_sure is the deepest term, so it joins last
  assign run_ok   = has_run && !discard && !(stage_last && last_run && !mark_room);
  assign last_ok  = has_run && last_run && !discard && !(stage_last && !mark_room);
  assign run_go   = run_ok && store_sure;
  assign drop_go  = has_run && discard && !(stage_last && !mark_room);
  assign close_go = !has_run && stage_last && mark_room;
  assign mark_push = stage_last && ((run_go && last_run) || drop_go || close_go);

  // run_go comes from registers only, and so does beat_ready
  assign stage_free = (!has_run && !stage_last) || drop_go || close_go || (last_ok && store_sure);

  assign beat_ready = stage_free && !mbist_mode;
  assign beat_take  = beat_valid && beat_ready;

  // Next pick, prepared one cycle ahead
  assign pick_after = lowest_set(stage_pending & ~pick);

  always_comb begin
    if (beat_take) begin
      stage_pending_next = beat_used;
      pick_next          = lowest_set(beat_used);
    end else if (drop_go) begin
      stage_pending_next = '0;
      pick_next          = '0;
    end else if (run_go) begin
      stage_pending_next = stage_pending & ~pick;
      pick_next          = pick_after;
    end else begin
      stage_pending_next = stage_pending;
      pick_next          = pick;
    end
  end

  assign stage_last_next = beat_take ? beat_last : (stage_last && !mark_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_pending <= '0;
      stage_last    <= 1'b0;
      pick          <= '0;
      dropping      <= 1'b0;
      at_limit      <= 1'b0;
      err_overflow  <= 1'b0;
    end else begin
      stage_pending <= stage_pending_next;
      stage_last    <= stage_last_next;
      pick          <= pick_next;
      dropping      <= (dropping || drop_go || (run_go && overflow)) && !mark_push;
      at_limit      <= (run_go ? (end_row == 32'hFFFF_FFFE) : at_limit) && !mark_push;
      err_overflow  <= (run_go && overflow) || (drop_go && !dropping);
    end
  end

  // The length of the next pick loads on a beat or a run. Its source is
  // chosen without store_sure, which arrives late: a beat can be taken
  // together with a run only where that run empties the stage, and then the
  // beat is taken as well.
  assign length_load      = beat_take || run_go;
  assign length_from_beat = beat_valid && !mbist_mode
                            && ((!has_run && !stage_last) || drop_go || close_go || last_ok);

  rpe_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (rst || length_load),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    pick_length <= length_from_beat ? select_length(lowest_set(beat_used), beat_run)
                                    : select_length(pick_after, stage_run);
  end

  rpe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (rst || beat_take),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_run <= beat_run;
  end

  // ==========================================================================
  // Unpacker
  // ==========================================================================

  // Running end row, held as total - 1 in 33 bits (all ones at batch start)
  assign row_sum = row_last[ROW_W-1:0] + {{(ROW_W - LENGTH_W){1'b0}}, pick_length};

  // The overflow test runs beside the adder: total + length > 2^32 - 1
  // holds exactly when the last end row is at least {16'hFFFF, ~length}.
  assign overflow = !row_last[ROW_W] && (&row_last[ROW_W-1:LENGTH_W])
                    && (row_last[LENGTH_W-1:0] >= ~pick_length);

  assign end_row = overflow ? 32'hFFFF_FFFE : row_sum;

  always_comb begin
    entry_value = '0;
    for (int k = 0; k < RUNS; k++) begin
      entry_value |= {VALUE_W{pick[k]}} & stage_run[k][RUN_W-1:VALUE_LO];
    end
  end

  assign entry = {entry_value, end_row};

  rpe_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (rst || run_go || mark_push),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rst || mark_push) begin
      row_last <= '1;
    end else begin
      row_last <= {1'b0, end_row};
    end
  end

  // ==========================================================================
  // SRAM FIFO
  // ==========================================================================

  assign bypass     = sram_empty && !read_pending;

  // A read is issued when the cache can take its data in the next cycle:
  // cache entries plus the read in flight are at most one, or two with a
  // pop in this cycle. The second case is what keeps a column that is
  // popped in every cycle supplied from its SRAM.
  assign cache_low    = !cache_valid1 && !(cache_valid0 && read_pending);
  assign cache_high   = (cache_valid1 && !read_pending) || (cache_valid0 && !cache_valid1 && read_pending);
  assign pop_possible = cache_valid0 && !at_mark;
  assign read_sure    = !sram_empty && (cache_low || (cache_high && pop_possible && hot));

  // The write stage waits while the last SRAM entry is in flight, so that
  // the column returns to the bypass. The pop arrives late from the merge
  // and must not reach the unpacker, so the write decision assumes a pop
  // wherever one can come, but only for a column popped in the last
  // HOT_SPAN cycles. A column that is not being popped keeps taking runs.
  // Without that a full cache would hold its write stage, and with it the
  // lane input FIFO, while the merge waits on another column.
  assign store_sure    = bypass || (!sram_empty && !read_sure && !sram_full);
  assign backlog_write = run_go && !bypass;

  // A read that a pop would start is dropped when a write was already
  // decided. The cache then refills a cycle later.
  assign read_base = !sram_empty && cache_low;
  assign read_pop  = !sram_empty && cache_high && !backlog_write;
  assign read_go   = read_base || (read_pop && pop);

  // Bypass into the cache when it has room after this cycle's pop
  assign bypass_push = bypass && run_go && (!cache_valid1 || pop);
  assign write_go    = run_go && !bypass_push;

  // The pop comes late from the merge, so the next flags are prepared for
  // both of its values and selected last.
  assign read_go_pop     = read_base || read_pop;
  assign write_go_pop    = run_go && !bypass;
  assign write_go_hold   = run_go && !(bypass && !cache_valid1);
  assign sram_empty_pop  = !write_go_pop && (read_go_pop ? sram_one : sram_empty);
  assign sram_empty_hold = !write_go_hold && (read_base ? sram_one : sram_empty);
  assign sram_full_pop   = !read_go_pop && (write_go_pop ? sram_one_short : sram_full);
  assign sram_full_hold  = !read_base && (write_go_hold ? sram_one_short : sram_full);

  rpe_sram_256x64 u_sram (
    .clk        (clk),
    .rst        (rst),
    .mbist_mode (mbist_mode),
    .ce_in      (read_go || write_go),
    .we_in      (write_go),
    .addr_in    (read_go ? read_ptr[PTR_W-2:0] : write_ptr[PTR_W-2:0]),
    .wd_in      (entry),
    .rd_out     (sram_rdata),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_cmp   (bist_cmp),
    .bist_ebit  (bist_ebit),
    .fail       (bist_fail)
  );

  // Empty and full are kept as flags, selected late by this cycle's read
  // and write, which never come together outside the bypass.
  assign write_ptr_inc  = write_ptr + 1'b1;
  assign read_ptr_inc   = read_ptr + 1'b1;
  assign sram_one       = write_ptr == read_ptr_inc;
  assign sram_one_short = (write_ptr_inc[PTR_W-1] != read_ptr[PTR_W-1])
                          && (write_ptr_inc[PTR_W-2:0] == read_ptr[PTR_W-2:0]);

  // hot is hot_count != 0, kept as a flag of its own
  assign hot_next = pop || (hot_count > HOT_W'(1));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr         <= '0;
      read_ptr          <= '0;
      read_pending      <= 1'b0;
      read_pending_data <= 1'b0;
      hot_count         <= '0;
      hot               <= 1'b0;
      sram_empty        <= 1'b1;
      sram_full         <= 1'b0;
    end else begin
      write_ptr         <= write_go ? write_ptr_inc : write_ptr;
      read_ptr          <= read_go ? read_ptr_inc : read_ptr;
      read_pending      <= read_go;
      read_pending_data <= read_go;
      hot_count         <= pop ? HOT_W'(HOT_SPAN) : hot_count - HOT_W'(hot);
      hot               <= hot_next;
      sram_empty        <= pop ? sram_empty_pop : sram_empty_hold;
      sram_full         <= pop ? sram_full_pop : sram_full_hold;
    end
  end

  assign full = sram_full;

  // ==========================================================================
  // Head cache
  // ==========================================================================

  // rd_out is used only in the cycle after a read. The 64-bit selects are
  // driven by copies of read_pending and cache_valid1, so that the control
  // logic keeps a light load.
  assign cache_in_valid = read_pending || bypass_push;
  assign cache_in       = read_pending_data ? sram_rdata : entry;

  assign cache0_load = pop || (!cache_valid0 && cache_in_valid);
  assign cache1_load = cache_in_valid && (pop ? cache_valid1 : (cache_valid0 && !cache_valid1));

  assign cache_valid0_next = pop ? (cache_valid1 || cache_in_valid) : (cache_valid0 || cache_in_valid);
  assign cache_valid1_next = pop ? (cache_valid1 && cache_in_valid)
                                 : (cache_valid1 || (cache_valid0 && cache_in_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      cache_valid0      <= 1'b0;
      cache_valid1      <= 1'b0;
      cache_valid1_data <= 1'b0;
    end else begin
      cache_valid0      <= cache_valid0_next;
      cache_valid1      <= cache_valid1_next;
      cache_valid1_data <= cache_valid1_next;
    end
  end

  rpe_clock_gate u_cache0_gate (
    .clk         (clk),
    .enable      (rst || cache0_load),
    .test_enable (scan_en),
    .gated_clk   (cache0_clk)
  );

  rpe_clock_gate u_cache1_gate (
    .clk         (clk),
    .enable      (rst || cache1_load),
    .test_enable (scan_en),
    .gated_clk   (cache1_clk)
  );

  // A full cache loads cache0 only on a pop, so the data select needs no pop
  always_ff @(posedge cache0_clk) begin
    cache0 <= cache_valid1_data ? cache1 : cache_in;
  end

  always_ff @(posedge cache1_clk) begin
    cache1 <= cache_in;
  end

  assign head_valid = cache_valid0;
  assign head_value = cache0[ENTRY_W-1:ROW_W];
  assign head_end   = cache0[ROW_W-1:0];

  // ==========================================================================
  // Batch-end marks
  // ==========================================================================

  // A mark holds the entry count after the last entry of its batch
  assign push_seq_next = push_seq + SEQ_W'(run_go);
  assign pop_seq_inc   = pop_seq + 1'b1;

  assign mark_tail       = mark_head + mark_count[MARK_W-1:0];
  assign mark_count_next = mark_count + (MARK_W+1)'(mark_push) - (MARK_W+1)'(mark_pop);
  assign first_mark      = mark_seq[mark_head];
  assign second_mark     = mark_seq[mark_head + 1'b1];

  // Sequence compares, from registers only. The new mark's value depends
  // on run_go, which arrives late, so both of its values are compared.
  assign push_seq_inc    = push_seq + 1'b1;
  assign pop_at_first    = pop_seq == first_mark;
  assign inc_at_first    = pop_seq_inc == first_mark;
  assign pop_at_second   = pop_seq == second_mark;
  assign pop_at_push     = pop_seq == push_seq;
  assign pop_at_push_inc = pop_seq == push_seq_inc;
  assign inc_at_push     = pop_seq_inc == push_seq;

  assign pop_at_new = mark_push && (run_go ? pop_at_push_inc : pop_at_push);
  assign inc_at_new = mark_push && (run_go ? pop_at_push : inc_at_push);

  // A column at its mark is never popped, so pop and mark_pop exclude each other
  always_comb begin
    if (mark_pop) begin
      at_mark_next = (mark_count > (MARK_W+1)'(1)) ? pop_at_second : pop_at_new;
    end else if (pop) begin
      at_mark_next = (mark_count != '0) ? inc_at_first : inc_at_new;
    end else begin
      at_mark_next = (mark_count != '0) ? pop_at_first : pop_at_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_seq   <= '0;
      pop_seq    <= '0;
      mark_head  <= '0;
      mark_count <= '0;
      at_mark    <= 1'b0;
    end else begin
      push_seq   <= push_seq_next;
      pop_seq    <= pop_seq + SEQ_W'(pop);
      mark_head  <= mark_head + MARK_W'(mark_pop);
      mark_count <= mark_count_next;
      at_mark    <= at_mark_next;
    end
  end

  rpe_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (rst || mark_push),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    if (mark_push) begin
      mark_seq[mark_tail] <= push_seq_next;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      empty <= 1'b1;
    end else begin
      empty <= (stage_pending_next == '0) && !stage_last_next && sram_empty && !run_go
               && !cache_valid0_next && (mark_count_next == '0);
    end
  end

endmodule
