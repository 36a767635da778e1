// ----------------------------------------------------------------------------
// rpe_reset_ctrl.sv: core reset sequencing and core-ready flag
// ----------------------------------------------------------------------------

module rpe_reset_ctrl
  import rpe_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst,
  input  logic [LANES-1:0] lane_ready,
  output logic             port_close,
  output logic             unit_rst,
  output logic [LANES-1:0] lane_rst,
  output logic             core_ready
);

  // The handshake outputs close on the edge after port_close rises, and the
  // units behind them are reset one cycle later, so that no port changes
  // outside a clock edge and none is open while its logic is in reset.
  always_ff @(posedge clk) begin
    port_close <= core_rst;
    unit_rst   <= port_close;
  end

  // One register per lane, placed at the lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_rst
    always_ff @(posedge clk) begin
      lane_rst[lane] <= port_close;
    end
  end

  // Core ready
  always_ff @(posedge clk) begin
    core_ready <= !core_rst && !port_close && !unit_rst && (&lane_ready);
  end

endmodule
