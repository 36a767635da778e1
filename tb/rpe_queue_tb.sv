// ----------------------------------------------------------------------------
// rpe_queue_tb.sv: record order through the two record FIFOs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rpe_queue_tb;
  import rpe_pkg::*;

  // ----------------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------------

  // The compactor pushes up to SPILL records after the room falls, so the
  // SRAM of each FIFO takes a few records and reads them back while the
  // egress stops and starts.
  localparam int SPILL        = 4;
  localparam int CYCLES       = 40000;
  localparam int DRAIN_LIMIT  = 2000;
  localparam int RUN_W        = ROW_W + 3;

  real period_ns = 0.833;
  int  seed = 1;

  // ----------------------------------------------------------------------------
  // Queues
  // ----------------------------------------------------------------------------

  logic clk;
  logic rst;

  logic                push      [2];
  logic [RECORD_W-1:0] push_data [2];
  logic                pop       [2];
  logic                head_valid [2];
  logic [RECORD_W-1:0] head_data  [2];
  logic                room      [2];
  logic                empty     [2];
  logic [RUN_W-1:0]    run_head;

  rpe_run_fifo u_run (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .mbist_mode   (1'b0),
    .push         (push[0]),
    .push_data    (push_data[0][RUN_W-1:0]),
    .mark_push    (1'b0),
    .head_valid   (head_valid[0]),
    .head_data    (run_head),
    .at_mark      (),
    .pop          (pop[0]),
    .mark_pop     (1'b0),
    .need_records (3'd1),
    .need_marks   (3'd1),
    .room         (room[0]),
    .empty        (empty[0]),
    .bist_ce      (1'b0),
    .bist_we      (1'b0),
    .bist_addr    (8'd0),
    .bist_wbit    (1'b0),
    .bist_cmp     (1'b0),
    .bist_ebit    (1'b0),
    .bist_fail    ()
  );

  assign head_data[0] = RECORD_W'(run_head);

  rpe_sel_fifo u_sel (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .mbist_mode   (1'b0),
    .push         (push[1]),
    .push_data    (push_data[1]),
    .mark_push    (1'b0),
    .head_valid   (head_valid[1]),
    .head_data    (head_data[1]),
    .at_mark      (),
    .pop          (pop[1]),
    .mark_pop     (1'b0),
    .need_records (3'd1),
    .need_marks   (3'd1),
    .room         (room[1]),
    .empty        (empty[1]),
    .bist_ce      (1'b0),
    .bist_we      (1'b0),
    .bist_addr    (8'd0),
    .bist_wbit    (1'b0),
    .bist_cmp     (1'b0),
    .bist_ebit    (1'b0),
    .bist_fail    ()
  );

  // ----------------------------------------------------------------------------
  // Clock and random numbers
  // ----------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // ----------------------------------------------------------------------------
  // Traffic and reference
  // ----------------------------------------------------------------------------

  // Inputs change at the falling edge. Each queue has its own producer, a
  // pipeline of SPILL stages that takes a record only while the room seen
  // at the last rising edge was high, and its own consumer, which pops in
  // bursts and stops for a random number of cycles.
  logic [RECORD_W-1:0] expected [2][$];
  logic [RECORD_W-1:0] stage    [2][SPILL];
  bit                  staged   [2][SPILL];
  int                  push_rate [2];
  int                  pause_left [2];
  int                  run_left  [2];
  longint              pushes   [2];
  longint              pops     [2];
  longint              serial;
  bit                  producing;
  bit                  failed;
  int                  cycle;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("QUEUE FAIL: %s (cycle %0d)", reason, cycle);
      $finish;
    end
  endfunction

  function automatic logic [RECORD_W-1:0] next_record(input int queue);
    serial++;
    if (queue == 0) return RECORD_W'({3'(random_word()), 32'(serial)});
    return {32'(random_word()), 32'(serial)};
  endfunction

  task automatic produce(input int queue);
    push[queue] = staged[queue][SPILL-1];
    push_data[queue] = stage[queue][SPILL-1];
    if (push[queue]) begin
      expected[queue].push_back(stage[queue][SPILL-1]);
      pushes[queue]++;
    end
    for (int s = SPILL - 1; s > 0; s--) begin
      staged[queue][s] = staged[queue][s-1];
      stage[queue][s] = stage[queue][s-1];
    end
    staged[queue][0] = producing && room[queue] === 1'b1 && random_below(100) < push_rate[queue];
    stage[queue][0] = staged[queue][0] ? next_record(queue) : '0;
    if (random_below(500) == 0) push_rate[queue] = 30 + random_below(71);
  endtask

  task automatic consume(input int queue);
    bit ready;
    if (pause_left[queue] > 0) begin
      pause_left[queue]--;
      ready = 1'b0;
    end else begin
      ready = 1'b1;
      if (run_left[queue] > 0) begin
        run_left[queue]--;
      end else begin
        pause_left[queue] = random_below(12);
        run_left[queue] = 1 + random_below(16);
      end
    end
    pop[queue] = ready && head_valid[queue] === 1'b1;
    if (head_valid[queue] === 1'bx) fail($sformatf("queue %0d: head_valid unknown", queue));
    if (pop[queue]) begin
      if (expected[queue].size() == 0) begin
        fail($sformatf("queue %0d: head %h with no record pushed", queue, head_data[queue]));
      end else if (head_data[queue] !== expected[queue][0]) begin
        fail($sformatf("queue %0d: record %0d is %h, expected %h", queue, pops[queue], head_data[queue],
                       expected[queue][0]));
      end else begin
        void'(expected[queue].pop_front());
        pops[queue]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (!rst && !failed) begin
      cycle++;
      for (int q = 0; q < 2; q++) begin
        consume(q);
        produce(q);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    for (int q = 0; q < 2; q++) begin
      push[q] = 1'b0;
      push_data[q] = '0;
      pop[q] = 1'b0;
      push_rate[q] = 60;
      for (int s = 0; s < SPILL; s++) staged[q][s] = 1'b0;
    end
    rst = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    producing = 1'b1;

    repeat (CYCLES) @(posedge clk);
    producing = 1'b0;
    for (int wait_cycles = 0; wait_cycles < DRAIN_LIMIT; wait_cycles++) begin
      @(posedge clk);
      if (expected[0].size() == 0 && expected[1].size() == 0 && empty[0] === 1'b1 && empty[1] === 1'b1)
        break;
    end
    for (int q = 0; q < 2; q++) begin
      if (expected[q].size() != 0)
        fail($sformatf("queue %0d: %0d records never reached the head", q, expected[q].size()));
      if (empty[q] !== 1'b1) fail($sformatf("queue %0d: not empty after the drain", q));
    end
    if (!failed) begin
      $display("output-run FIFO: %0d records, selection queue: %0d records, in order", pops[0], pops[1]);
      $display("QUEUE PASS");
    end
    $finish;
  end

endmodule
