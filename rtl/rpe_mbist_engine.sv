// ----------------------------------------------------------------------------
// rpe_mbist_engine.sv: March C- sequencer for the BIST collars
// ----------------------------------------------------------------------------

module rpe_mbist_engine #(
  parameter int ADDR_W = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              mbist_mode,
  output logic              bist_ce,
  output logic              bist_we,
  output logic [ADDR_W-1:0] bist_addr,
  output logic              bist_wbit,
  output logic              bist_cmp,
  output logic              bist_ebit,
  output logic              done
);

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0]        element;
  logic              second;
  logic              started;
  logic              finishing;
  logic              draining;
  logic              settling;
  logic              two_ops;
  logic              down;
  logic              element_end;
  logic              address_end;
  logic              last_op;
  logic [2:0]        next_element;
  logic              next_second;
  logic              next_two_ops;
  logic              next_write;
  logic              next_wbit;
  logic              read_value;

  // ==========================================================================
  // Current operation
  // ==========================================================================

  // bist_ce, bist_addr, element and second describe the operation on the
  // collars in this cycle.
  assign two_ops     = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down        = (element == 3'd3) || (element == 3'd4);
  assign read_value  = (element == 3'd2) || (element == 3'd4);
  assign address_end = down ? (bist_addr == '0) : (bist_addr == '1);
  assign element_end = address_end && (!two_ops || second);
  assign last_op     = bist_ce && element_end && (element == LAST_ELEMENT);

  // ==========================================================================
  // Next operation
  // ==========================================================================

  always_comb begin
    next_element = element;
    next_second  = 1'b0;
    if (two_ops && !second) begin
      next_second = 1'b1;
    end else if (element_end) begin
      next_element = element + 3'd1;
    end
  end

  assign next_two_ops = (next_element != 3'd0) && (next_element != LAST_ELEMENT);
  assign next_write   = (next_element == 3'd0) || (next_two_ops && next_second);
  assign next_wbit    = (next_element == 3'd1) || (next_element == 3'd3);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      started   <= 1'b0;
      finishing <= 1'b0;
      bist_ce   <= 1'b0;
      bist_we   <= 1'b0;
      bist_wbit <= 1'b0;
      bist_addr <= '0;
      element   <= 3'd0;
      second    <= 1'b0;
    end else if (!started) begin
      // First operation is w0 at address 0
      started   <= mbist_mode;
      bist_ce   <= mbist_mode;
      bist_we   <= mbist_mode;
      bist_wbit <= 1'b0;
    end else if (bist_ce) begin
      second    <= next_second;
      element   <= next_element;
      bist_we   <= next_write;
      bist_wbit <= next_wbit;
      if (last_op) begin
        bist_ce   <= 1'b0;
        finishing <= 1'b1;
      end
      // The address holds where the direction turns (up to down, down to up)
      if (!(two_ops && !second) && !(element_end && (element == 3'd2 || element == 3'd4))) begin
        bist_addr <= down ? bist_addr - 1'b1 : bist_addr + 1'b1;
      end
    end else begin
      finishing <= 1'b0;
    end
  end

  // ==========================================================================
  // Compare and done
  // ==========================================================================

  // The read of this cycle and its expected bit go to every collar, which
  // registers them next to its own compare, so the wide compare has a local
  // driver instead of one flip-flop fanning out across the lane.
  assign bist_cmp  = bist_ce && !bist_we;
  assign bist_ebit = read_value;

  // The collars register the engine's signals and compare in two steps, so
  // done waits two cycles more
  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      settling <= 1'b0;
      done     <= 1'b0;
    end else begin
      draining <= finishing;
      settling <= draining;
      if (settling) begin
        done <= 1'b1;
      end
    end
  end

endmodule
