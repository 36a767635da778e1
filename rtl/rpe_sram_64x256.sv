// ----------------------------------------------------------------------------
// rpe_sram_64x256.sv: 64x256 SRAM with its BIST collar
// ----------------------------------------------------------------------------

module rpe_sram_64x256 (
  input  logic          clk,
  input  logic          rst,
  input  logic          mbist_mode,

  // Functional port
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [5:0]    addr_in,
  input  logic [255:0]   wd_in,
  output logic [255:0]   rd_out,

  // BIST engine
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [5:0]    bist_addr,
  input  logic          bist_wbit,
  input  logic          bist_cmp,
  input  logic          bist_ebit,
  output logic          fail
);

  logic          macro_ce;
  logic          macro_we;
  logic [5:0]    macro_addr;
  logic [255:0]   macro_wd;
  logic          mismatch;
  logic          local_ce;
  logic          local_we;
  logic [5:0]    local_addr;
  logic          local_wbit;
  logic          local_cmp;
  logic          local_ebit;
  logic          cmp_q;
  logic          ebit_q;
  logic          cmp_qq;
  logic          ebit_qq;
  logic [3:0]    ones_q;
  logic [3:0]    zeros_q;

  // Engine signals are registered beside each macro, so that one engine
  // flip-flop does not drive the pins of six macros across the lane.
  always_ff @(posedge clk) begin
    local_ce   <= bist_ce;
    local_we   <= bist_we;
    local_addr <= bist_addr;
    local_wbit <= bist_wbit;
    local_cmp  <= bist_cmp;
    local_ebit <= bist_ebit;
  end

  // Collar
  assign macro_ce   = mbist_mode ? local_ce : ce_in;
  assign macro_we   = mbist_mode ? local_we : we_in;
  assign macro_addr = mbist_mode ? local_addr : addr_in;
  assign macro_wd   = mbist_mode ? {256{local_wbit}} : wd_in;

  // Read flags, one cycle after the read
  always_ff @(posedge clk) begin
    cmp_q  <= local_cmp;
    ebit_q <= local_ebit;
  end

  // Words are solid in March C-, so each 64-bit group is reduced to all ones
  // and all zeros, registered, and checked against the expected bit a cycle
  // later. The expected bit then drives two gates instead of every data bit.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      ones_q[g]  <= &rd_out[64*g +: 64];
      zeros_q[g] <= ~|rd_out[64*g +: 64];
    end
    cmp_qq  <= cmp_q;
    ebit_qq <= ebit_q;
  end

  assign mismatch = cmp_qq & (ebit_qq ? ~&ones_q : ~&zeros_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= 1'b0;
    end else if (mbist_mode & mismatch) begin
      fail <= 1'b1;
    end
  end

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (rd_out)
  );

endmodule
