// ----------------------------------------------------------------------------
// rpe_lane_fifo.sv: lane input FIFO with two write ports
// ----------------------------------------------------------------------------

module rpe_lane_fifo
  import rpe_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Ingress broadcast
  input  beat_t [1:0]       beat_in,

  // Head towards the column write stages
  output logic              head_valid,
  output logic [1:0]        head_column,
  output logic              head_last,
  output logic [BEAT_W-1:0] head_data,
  input  logic              pop,

  output logic              empty,
  output logic              credit_return
);

  localparam int DEPTH  = IN_FIFO_DEPTH;
  localparam int WORD_W = BEAT_W + 3;

  typedef logic [WORD_W-1:0] word_t;

  logic               write0;
  logic               write1;
  word_t              data0;
  word_t              data1;
  logic [DEPTH-1:0]   write_ptr;
  logic [DEPTH-1:0]   write_ptr_one;
  logic [DEPTH-1:0]   write_ptr_two;
  logic [DEPTH-1:0]   read_ptr;
  logic [DEPTH:1]     level;
  logic [DEPTH:1]     level_pop;
  logic [DEPTH:1]     level_hold;
  word_t [DEPTH-1:0]  entries;
  word_t              head;

  // Both ports may address this lane in one cycle. Port 0 goes first, into
  // the entry at write_ptr, and port 1 into the entry after it.
  assign write0 = beat_in[0].valid && (beat_in[0].lane == 3'(LANE_ID));
  assign write1 = beat_in[1].valid && (beat_in[1].lane == 3'(LANE_ID));
  assign data0  = {beat_in[0].column, beat_in[0].last, beat_in[0].data};
  assign data1  = {beat_in[1].column, beat_in[1].last, beat_in[1].data};

  // ==========================================================================
  // Entries
  // ==========================================================================

  assign write_ptr_one = {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
  assign write_ptr_two = {write_ptr[DEPTH-3:0], write_ptr[DEPTH-1:DEPTH-2]};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic  load;
    logic  first;
    logic  entry_clk;
    word_t word;

    assign first = write_ptr[e] && write0;
    assign load  = (write_ptr[e] && (write0 || write1))
                || (write_ptr[(e + DEPTH - 1) % DEPTH] && write0 && write1);

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= first ? data0 : data1;
    end

    assign entries[e] = word;
  end

  // ==========================================================================
  // Pointers and fill level
  // ==========================================================================

  // level[i] is set while the FIFO holds at least i beats. The broadcast
  // arrives late in the cycle and the pop later still, so the next level
  // is prepared for both values of the pop and selected last.
  function automatic logic [DEPTH:1] level_after(input logic [DEPTH:0] kept,
                                                 input logic           first,
                                                 input logic           second);
    if (first && second) begin
      level_after = {kept[DEPTH-2:0], 1'b1};
    end else if (first || second) begin
      level_after = kept[DEPTH-1:0];
    end else begin
      level_after = kept[DEPTH:1];
    end
  endfunction

  assign level_pop  = level_after({1'b0, level}, write0, write1);
  assign level_hold = level_after({level, 1'b1}, write0, write1);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr     <= DEPTH'(1);
      read_ptr      <= DEPTH'(1);
      level         <= '0;
      credit_return <= 1'b0;
    end else begin
      if (write0) begin
        write_ptr <= write1 ? write_ptr_two : write_ptr_one;
      end else begin
        write_ptr <= write1 ? write_ptr_one : write_ptr;
      end
      level <= pop ? level_pop : level_hold;
      if (pop) begin
        read_ptr <= {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
      end
      credit_return <= pop;
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (entries[e] & {WORD_W{read_ptr[e]}});
    end
  end

  assign head_valid  = level[1];
  assign empty       = !level[1];
  assign head_column = head[WORD_W-1 -: 2];
  assign head_last   = head[BEAT_W];
  assign head_data   = head[BEAT_W-1:0];

endmodule
