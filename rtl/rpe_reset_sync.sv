// ----------------------------------------------------------------------------
// rpe_reset_sync.sv: reset synchronizer, both edges on the clock
// ----------------------------------------------------------------------------

module rpe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // Assertion is synchronized too, so that the handshake outputs that the
  // reset closes change only at clock edges.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
