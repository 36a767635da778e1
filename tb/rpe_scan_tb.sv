// ----------------------------------------------------------------------------
// rpe_scan_tb.sv: scan shift through every chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module rpe_scan_tb;

  // ----------------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------------

  localparam int  CHAINS    = 16;
  localparam real PERIOD_NS = 10.0;

  // A chain longer than max_length reads as broken.
  int  max_length     = 3000;
  int  pattern_length = 3000;
  real max_balance    = 0.05;

  // ----------------------------------------------------------------------------
  // Block
  // ----------------------------------------------------------------------------

  logic                shift_clk;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;
  logic                s0_tready;
  logic                s1_tready;
  logic [255:0]        m_tdata;
  logic [31:0]         m_tkeep;
  logic [3:0]          m_tdest;
  logic                m_tlast;
  logic                m_tvalid;
  logic [7:0]          ring_out;
  logic                ring_busy;
  logic                mbist_done;
  logic                mbist_fail;

  // Both clocks come from one source, in phase, as the tester drives them
  // in shift. The resets stay asserted, which the shift path ignores.
  rpe_top dut (
    .clk        (shift_clk),
    .rst_n      (1'b0),
    .ring_clk   (shift_clk),
    .ring_rst_n (1'b0),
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
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_mode (1'b0),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  initial begin
    shift_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) shift_clk = ~shift_clk;
  end

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // Cycle n loads in_bits[n] at its rising edge, and out_bits[n] is read
  // after that edge. A chain of L flip-flops, each inverting, gives
  // out_bits[n] = in_bits[n - L + 1] ^ (L % 2).
  bit   in_bits  [CHAINS][];
  logic out_bits [CHAINS][];
  int   cycles;

  function automatic bit next_bit(ref bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // Zeros flush every chain, then a pattern that starts with a one marks the
  // chain's length, and zeros push it out again.
  task automatic fill_inputs();
    bit [31:0] state;
    cycles = 2 * max_length + pattern_length;
    for (int chain = 0; chain < CHAINS; chain++) begin
      in_bits[chain]  = new[cycles];
      out_bits[chain] = new[cycles];
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int n = 0; n < cycles; n++) begin
        if (n == max_length)
          in_bits[chain][n] = 1'b1;
        else if (n > max_length && n < max_length + pattern_length)
          in_bits[chain][n] = next_bit(state);
        else
          in_bits[chain][n] = 1'b0;
      end
    end
  endtask

  task automatic shift();
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = in_bits[chain][n];
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++)
        out_bits[chain][n] = scan_out[chain];
    end
  endtask

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  int failures;
  int lengths [CHAINS];

  function automatic void check_chain(int chain);
    int   flushed = max_length - 1;
    int   first   = -1;
    int   length;
    int   parity;
    int   wrong   = 0;
    logic steady;

    for (int n = flushed; n < cycles; n++) begin
      if ($isunknown(out_bits[chain][n])) begin
        $error("chain %0d: scan_out is %b at cycle %0d after the flush", chain,
               out_bits[chain][n], n);
        failures++;
        lengths[chain] = 0;
        return;
      end
    end

    steady = out_bits[chain][flushed];
    for (int n = max_length; n < cycles && first < 0; n++)
      if (out_bits[chain][n] !== steady)
        first = n;
    if (first < 0 || first - max_length + 1 > max_length) begin
      $error("chain %0d: the pattern never reached scan_out", chain);
      failures++;
      lengths[chain] = 0;
      return;
    end

    length = first - max_length + 1;
    parity = length % 2;
    lengths[chain] = length;
    if (steady !== parity[0]) begin
      $error("chain %0d: flushed zeros read %b after %0d flip-flops", chain, steady, length);
      failures++;
    end

    for (int n = first; n < cycles; n++) begin
      if (out_bits[chain][n] !== (in_bits[chain][n - length + 1] ^ parity[0])) begin
        if (wrong < 4)
          $error("chain %0d: wrong bit %0d of the pattern at cycle %0d", chain,
                 n - first, n);
        wrong++;
      end
    end
    if (wrong > 0)
      failures++;

    $display("chain %2d  length %5d  bits %5d  wrong %5d", chain, length, cycles - first, wrong);
  endfunction

  initial begin
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("pattern_length=%d", pattern_length));
    void'($value$plusargs("max_balance=%f", max_balance));

    fill_inputs();
    $display("scan check: %0d chains, %0d shift cycles at %.1f ns", CHAINS, cycles, PERIOD_NS);
    shift();

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);

    begin
      automatic int longest  = 0;
      automatic int shortest = max_length;
      real          balance;
      foreach (lengths[chain]) begin
        longest  = lengths[chain] > longest  ? lengths[chain] : longest;
        shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
      end
      balance = longest > 0 ? real'(longest - shortest) / longest : 1.0;
      $display("balance %.4f (shortest %0d, longest %0d, limit %.2f)", balance, shortest,
               longest, max_balance);
      if (balance > max_balance) begin
        $error("chain lengths differ by %.1f%%, over the limit", 100.0 * balance);
        failures++;
      end
    end

    if (failures > 0)
      $fatal(1, "SCAN CHECK FAIL: %0d failures", failures);
    $display("SCAN CHECK PASS");
    $finish;
  end

endmodule
