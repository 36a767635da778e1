// ----------------------------------------------------------------------------
// rpe_lane_egress.sv: beat assembly and collection bus hop
// ----------------------------------------------------------------------------

module rpe_lane_egress
  import rpe_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Output-run FIFO head
  input  logic                run_valid,
  input  logic [ROW_W+2:0]    run_data,
  input  logic                run_at_mark,
  output logic                run_pop,
  output logic                run_mark_pop,

  // Selection queue head
  input  logic                sel_valid,
  input  logic [RECORD_W-1:0] sel_data,
  input  logic                sel_at_mark,
  output logic                sel_pop,
  output logic                sel_mark_pop,

  // Collection bus
  input  slot_t               bus_in,
  output slot_t               bus_out,
  output logic                credit_req,
  input  logic                credit_grant,

  output logic                empty
);

  localparam int RUN_W = ROW_W + 3;
  localparam int BANKS = 3;
  localparam int SEL   = 2;

  // Beat registers: banks 0 and 1 take output runs in turn, bank 2 takes
  // selection ranges.
  logic [BANKS-1:0]                busy;
  logic [BANKS-1:0]                closed;
  logic [BANKS-1:0]                last;
  logic [BANKS-1:0][2:0]           count;
  logic [BANKS-1:0][RECORDS-1:0]   keep;
  logic [BANKS-1:0][EGRESS_W-1:0]  beat;
  logic [BANKS-1:0]                starts;
  logic [BANKS-1:0]                closes;
  logic [BANKS-1:0]                marks;
  logic [BANKS-1:0]                sent;
  logic [BANKS-1:0][RECORDS-1:0]   load;

  // Output runs
  logic                            fill;
  logic                            spare;
  logic                            run_send;
  logic                            run_open;
  logic                            run_begin;
  logic                            run_filling;
  logic                            run_full;
  logic                            run_take;
  logic                            run_close_full;
  logic                            run_close_mark;
  logic                            handoff;
  logic [2:0]                      run_count;

  // Selection ranges
  logic                            sel_begin;
  logic                            sel_filling;
  logic                            sel_take;
  logic                            sel_close_full;
  logic                            sel_close_mark;

  // Credits and insertion
  logic [1:0]                      credits;
  logic                            run_ready;
  logic                            sel_ready;
  logic                            offer;
  logic                            insert;
  logic                            send_sel;
  logic [1:0]                      send_bank;
  logic                            turn;
  logic                            data_clk;
  logic                            hop_valid;
  logic                            hop_kind;
  logic [2:0]                      hop_lane;
  logic                            hop_last;
  logic [RECORDS-1:0]              hop_keep;
  logic [EGRESS_W-1:0]             hop_data;

  // ==========================================================================
  // Output-run beats
  // ==========================================================================

  // fill names the bank that gathers output runs and run_send the bank that
  // goes out next, so the two banks leave in the order they were filled.
  assign spare       = !fill;
  assign run_open    = busy[fill] && !closed[fill];
  assign run_count   = count[fill];
  assign run_begin   = !busy[fill] && (run_valid || run_at_mark);
  assign run_filling = run_open || run_begin;
  assign run_full    = run_open && (run_count == 3'd4);

  assign run_close_mark = run_filling && run_at_mark;
  assign run_close_full = run_full && run_valid && !run_at_mark;
  assign run_take       = run_filling && run_valid && !run_at_mark && !run_full;

  // The record that closes a full bank starts the other bank in the same
  // cycle when that bank is free, so one lane takes a run in every cycle.
  assign handoff = run_close_full && !busy[spare];

  assign run_pop      = run_take || handoff;
  assign run_mark_pop = run_close_mark;

  always_comb begin
    starts = '0;
    closes = '0;
    marks  = '0;
    load   = '0;

    starts[fill]  = run_begin;
    starts[spare] = handoff;
    closes[fill]  = run_close_mark || run_close_full;
    marks[fill]   = run_close_mark;
    for (int i = 0; i < RECORDS; i++) begin
      load[fill][i] = run_take && (run_count == 3'(i));
    end
    load[spare][0] = handoff;

    starts[SEL] = sel_begin;
    closes[SEL] = sel_close_mark || sel_close_full;
    marks[SEL]  = sel_close_mark;
    for (int i = 0; i < RECORDS; i++) begin
      load[SEL][i] = sel_take && (count[SEL] == 3'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill     <= 1'b0;
      run_send <= 1'b0;
    end else begin
      if (closes[fill]) begin
        fill <= spare;
      end
      if (sent[0] || sent[1]) begin
        run_send <= !run_send;
      end
    end
  end

  // ==========================================================================
  // Selection-range beats
  // ==========================================================================

  // credit_req carries one request per cycle. A range beat that would start
  // together with a run beat waits one cycle.
  assign sel_begin   = !busy[SEL] && (sel_valid || sel_at_mark) && !(run_begin || handoff);
  assign sel_filling = (busy[SEL] && !closed[SEL]) || sel_begin;

  assign sel_close_mark = sel_filling && sel_at_mark;
  assign sel_close_full = sel_filling && sel_valid && !sel_at_mark && (count[SEL] == 3'd4);
  assign sel_take       = sel_filling && sel_valid && !sel_at_mark && (count[SEL] != 3'd4);

  assign sel_pop      = sel_take;
  assign sel_mark_pop = sel_close_mark;

  // ==========================================================================
  // Bank state and records
  // ==========================================================================

  // A full bank closes only when the item after it is known. A mark closes
  // it with m_tlast, so no empty beat follows a batch that fills it exactly.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int WIDTH = (b == SEL) ? RECORD_W : RUN_W;

    always_ff @(posedge clk) begin
      if (rst) begin
        busy[b]   <= 1'b0;
        closed[b] <= 1'b0;
        last[b]   <= 1'b0;
        count[b]  <= 3'd0;
      end else if (sent[b]) begin
        busy[b]   <= 1'b0;
        closed[b] <= 1'b0;
        count[b]  <= 3'd0;
      end else begin
        if (starts[b]) begin
          busy[b] <= 1'b1;
        end
        if (closes[b]) begin
          closed[b] <= 1'b1;
          last[b]   <= marks[b];
        end
        if (|load[b]) begin
          count[b] <= count[b] + 3'd1;
        end
      end
    end

    logic [WIDTH-1:0] source;

    assign source = (b == SEL) ? WIDTH'(sel_data) : WIDTH'(run_data);

    for (genvar i = 0; i < RECORDS; i++) begin : g_record
      logic             record_clk;
      logic [WIDTH-1:0] record;

      rpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[b][i] || rst),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
      );

      always_ff @(posedge record_clk) begin
        record <= source;
      end

      // Records past the count are left as they are, the keep bits mark them
      assign keep[b][i]                      = (count[b] > 3'(i));
      assign beat[b][RECORD_W*i +: RECORD_W] = RECORD_W'(record);
    end
  end

  assign empty = (busy == '0);

  // ==========================================================================
  // Credits and insertion
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_req <= 1'b0;
    end else begin
      credit_req <= |starts;
    end
  end

  // A closed beat goes into an empty slot when a credit is held. With both
  // kinds closed the kinds take turns, so neither waits on the other.
  assign run_ready = closed[run_send];
  assign sel_ready = closed[SEL];
  assign offer     = (run_ready || sel_ready) && (credits != 2'd0);
  assign insert    = offer && !bus_in.valid;
  assign send_sel  = sel_ready && (!run_ready || turn);
  assign send_bank = send_sel ? 2'(SEL) : 2'(run_send);

  assign sent[0]   = insert && !send_sel && !run_send;
  assign sent[1]   = insert && !send_sel && run_send;
  assign sent[SEL] = insert && send_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 2'd0;
      turn    <= 1'b0;
    end else begin
      credits <= credits + 2'(credit_grant) - 2'(insert);
      if (insert) begin
        turn <= !send_sel;
      end
    end
  end

  // ==========================================================================
  // Collection bus hop
  // ==========================================================================

  // bus_in.valid arrives from the next lane late in the cycle, so it
  // selects the hop input directly and the offered beat is prepared from
  // registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      hop_valid <= 1'b0;
      hop_kind  <= 1'b0;
      hop_lane  <= 3'd0;
      hop_last  <= 1'b0;
      hop_keep  <= '0;
    end else if (bus_in.valid) begin
      hop_valid <= 1'b1;
      hop_kind  <= bus_in.kind;
      hop_lane  <= bus_in.lane;
      hop_last  <= bus_in.last;
      hop_keep  <= bus_in.keep;
    end else begin
      hop_valid <= offer;
      hop_kind  <= send_sel;
      hop_lane  <= 3'(LANE_ID);
      hop_last  <= last[send_bank];
      hop_keep  <= keep[send_bank];
    end
  end

  // Data loads only with a beat in the slot
  rpe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (offer || bus_in.valid || rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    hop_data <= bus_in.valid ? bus_in.data : beat[send_bank];
  end

  assign bus_out.valid = hop_valid;
  assign bus_out.kind  = hop_kind;
  assign bus_out.lane  = hop_lane;
  assign bus_out.last  = hop_last;
  assign bus_out.keep  = hop_keep;
  assign bus_out.data  = hop_data;

endmodule
