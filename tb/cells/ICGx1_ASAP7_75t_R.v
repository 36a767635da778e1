// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v: behavioural model of the clock gate cell
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  // Transparent while the clock is low
  always @(*) begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
