// ----------------------------------------------------------------------------
// rpe_sram_128x64.sv: 128x64 SRAM with its BIST collar
// ----------------------------------------------------------------------------

module rpe_sram_128x64 (
  input  logic          clk,
  input  logic          rst,
  input  logic          mbist_mode,

  // Functional port
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [6:0]    addr_in,
  input  logic [63:0]   wd_in,
  output logic [63:0]   rd_out,

  // BIST engine
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_wbit,
  input  logic          bist_cmp,
  input  logic          bist_ebit,
  output logic          fail
);

  logic          macro_ce;
  logic          macro_we;
  logic [6:0]    macro_addr;
  logic [63:0]   macro_wd;
  logic          mismatch;
  logic          cmp_q;
  logic          ebit_q;
  logic          bist_in_range;
  logic          bist_in_range_q;

  // Engine addresses at or above the depth would alias low words
  assign bist_in_range = ~bist_addr[7];

  // Compare one cycle after the read
  always_ff @(posedge clk) begin
    bist_in_range_q <= bist_in_range;
    cmp_q           <= bist_cmp;
    ebit_q          <= bist_ebit;
  end

  // Collar
  assign macro_ce   = mbist_mode ? (bist_ce & bist_in_range) : ce_in;
  assign macro_we   = mbist_mode ? bist_we : we_in;
  assign macro_addr = mbist_mode ? bist_addr[6:0] : addr_in;
  assign macro_wd   = mbist_mode ? {64{bist_wbit}} : wd_in;

  assign mismatch = cmp_q & bist_in_range_q & (rd_out != {64{ebit_q}});

  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= 1'b0;
    end else if (mbist_mode & mismatch) begin
      fail <= 1'b1;
    end
  end

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (rd_out)
  );

endmodule
