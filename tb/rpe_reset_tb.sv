// ----------------------------------------------------------------------------
// rpe_reset_tb.sv: control outputs known after the minimum resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rpe_reset_tb;

  // ----------------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------------

  // Minimum reset lengths of the Interface specification, section 8
  localparam int  CORE_RESET_MIN = 8;
  localparam int  RING_RESET_MIN = 4;
  localparam int  SETTLE_CYCLES  = 32;
  localparam real RING_PERIOD_NS = 10.0;

  real period_ns = 0.833;
  int  core_reset_cycles = CORE_RESET_MIN;
  int  ring_reset_cycles = RING_RESET_MIN;
  bit  mode_mbist;

  // ----------------------------------------------------------------------------
  // Block
  // ----------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         s0_tready;
  logic         s1_tready;
  logic [255:0] m_tdata;
  logic [31:0]  m_tkeep;
  logic [3:0]   m_tdest;
  logic         m_tlast;
  logic         m_tvalid;
  logic [7:0]   ring_out;
  logic         ring_busy;
  logic         mbist_mode;
  logic [15:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  rpe_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .s0_tdata   ('0),
    .s0_tdest   ('0),
    .s0_tlast   (1'b0),
    .s0_tvalid  (1'b0),
    .s0_tready  (s0_tready),
    .s1_tdata   ('0),
    .s1_tdest   ('0),
    .s1_tlast   (1'b0),
    .s1_tvalid  (1'b0),
    .s1_tready  (s1_tready),
    .m_tdata    (m_tdata),
    .m_tkeep    (m_tkeep),
    .m_tdest    (m_tdest),
    .m_tlast    (m_tlast),
    .m_tvalid   (m_tvalid),
    .m_tready   (1'b0),
    .ring_op    (2'b00),
    .ring_in    (8'h00),
    .ring_out   (ring_out),
    .ring_busy  (ring_busy),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out),
    .mbist_mode (mbist_mode),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    #0.01;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Offset keeps ring edges away from core edges
  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  int unknown_count;

  function automatic void check(input string name, input logic [63:0] value, input int width,
                                input string stage);
    logic [63:0] bits;
    bits = value & ((64'd1 << width) - 64'd1);
    if ($isunknown(bits)) begin
      unknown_count++;
      $display("%-6s %-12s %0d'h%0h  UNKNOWN", stage, name, width, bits);
    end else begin
      $display("%-6s %-12s %0d'h%0h  known", stage, name, width, bits);
    end
  endfunction

  function automatic void check_core(input string stage);
    check("s0_tready",  s0_tready,  1,  stage);
    check("s1_tready",  s1_tready,  1,  stage);
    check("m_tvalid",   m_tvalid,   1,  stage);
    check("m_tlast",    m_tlast,    1,  stage);
    check("m_tkeep",    m_tkeep,    32, stage);
    check("m_tdest",    m_tdest,    4,  stage);
    check("mbist_done", mbist_done, 1,  stage);
    check("mbist_fail", mbist_fail, 1,  stage);
    check("scan_out",   scan_out,   16, stage);
  endfunction

  function automatic void check_ring(input string stage);
    check("ring_out",   ring_out,   8,  stage);
    check("ring_busy",  ring_busy,  1,  stage);
  endfunction

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  // Inputs change on falling edges, away from the edges that sample them. The
  // clocks start after the plusargs are read.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    void'($value$plusargs("mbist_mode=%d", mode_mbist));
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    mbist_mode = mode_mbist;
    $display("reset check: mbist_mode %0d, core reset %0d clk cycles, ring reset %0d ring_clk cycles",
             mode_mbist, core_reset_cycles, ring_reset_cycles);

    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        @(negedge clk);
        check_core("core");
        rst_n = 1'b1;
      end
      begin
        repeat (ring_reset_cycles) @(posedge ring_clk);
        @(negedge ring_clk);
        check_ring("ring");
        ring_rst_n = 1'b1;
      end
    join

    repeat (SETTLE_CYCLES) @(posedge clk);
    repeat (2) @(posedge ring_clk);
    @(negedge clk);
    check_core("after");
    check_ring("after");

    if (unknown_count == 0) $display("RESET CHECK PASS");
    else $display("RESET CHECK FAIL: %0d outputs unknown", unknown_count);
    $finish;
  end

endmodule
