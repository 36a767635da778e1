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
  input  logic                bus_in_next,
  output logic                bus_out_next,
  output logic                credit_req,
  input  logic                credit_grant,
  input  logic                credit_pass,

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
  logic [BANKS-1:0]                free;
  logic [BANKS-1:0]                leaving;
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
  logic                            sel_open;
  logic [2:0]                      sel_count;
  logic                            sel_begin;
  logic                            sel_filling;
  logic                            sel_take;
  logic                            sel_close_full;
  logic                            sel_close_mark;

  // Credits and insertion
  logic                            run_seen;
  logic                            sel_seen;
  logic                            run_coming;
  logic                            sel_coming;
  logic                            asking;
  logic                            slot;
  logic                            passing;
  logic                            up_valid;
  logic [1:0]                      gap;
  logic                            sparse;
  logic                            any_closed;
  logic                            slot_free;
  logic                            run_closing;
  logic                            sel_closing;
  logic                            sel_first;
  logic                            run_ready;
  logic                            sel_ready;
  logic                            offer;
  logic                            insert;
  logic                            send_sel;
  logic [1:0]                      send_bank;
  logic                            sel_older;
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
  // goes out next, so the two banks leave in the order they were filled. A
  // closed bank that is sent can start again in the same cycle, a bank sent
  // in the cycle that closes it cannot. free is taken from the sends of
  // closed banks alone, which come from flops, so that the closes do not
  // loop back through it.
  assign free        = ~busy | leaving;
  assign spare       = !fill;
  assign run_open    = busy[fill] && !closed[fill];
  assign run_count   = run_open ? count[fill] : 3'd0;
  assign run_begin   = free[fill] && (run_valid || run_at_mark);
  assign run_filling = run_open || run_begin;
  assign run_full    = run_open && (run_count == 3'd4);

  assign run_close_mark = run_filling && run_at_mark;
  assign run_close_full = run_full && run_valid && !run_at_mark;
  assign run_take       = run_filling && run_valid && !run_at_mark && !run_full;

  // The record that closes a full bank starts the other bank in the same
  // cycle when that bank is free or leaving, so one lane takes a run in
  // every cycle.
  assign handoff = run_close_full && free[spare];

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
      load[SEL][i] = sel_take && (sel_count == 3'(i));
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

  assign sel_open    = busy[SEL] && !closed[SEL];
  assign sel_count   = sel_open ? count[SEL] : 3'd0;
  assign sel_begin   = free[SEL] && (sel_valid || sel_at_mark);
  assign sel_filling = sel_open || sel_begin;

  assign sel_close_mark = sel_filling && sel_at_mark;
  assign sel_close_full = sel_filling && sel_valid && !sel_at_mark && (sel_count == 3'd4);
  assign sel_take       = sel_filling && sel_valid && !sel_at_mark && (sel_count != 3'd4);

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
      end else begin
        busy[b]   <= (busy[b] && !sent[b]) || (starts[b] && !(sent[b] && !closed[b]));
        closed[b] <= (closed[b] && !sent[b]) || (closes[b] && !(sent[b] && !closed[b]));
        count[b]  <= (sent[b] ? 3'd0 : count[b]) + 3'(|load[b]);
        if (closes[b]) begin
          last[b] <= marks[b];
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

  // credit_req holds while a beat is closed, closing, starting, or filling
  // from a queue that had a record in this cycle or the last. A beat that
  // waits on an empty queue asks for nothing, because its slots would pass
  // empty. Each grant is a staging credit for the one cycle in which this
  // hop's bus slot is free.
  assign run_coming = run_open && (run_valid || run_seen);
  assign sel_coming = sel_open && (sel_valid || sel_seen);
  assign asking     = ((closed & ~sent) != '0) || (closes != '0) || (starts != '0) || run_coming || sel_coming;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_seen <= 1'b0;
      sel_seen <= 1'b0;
    end else begin
      run_seen <= run_valid;
      sel_seen <= sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_req <= 1'b0;
      slot       <= 1'b0;
      passing    <= 1'b0;
    end else begin
      credit_req <= asking;
      slot       <= credit_grant;
      passing    <= credit_pass;
    end
  end

  // Slot spacing, sparse where the last two slots came four or more apart
  always_ff @(posedge clk) begin
    if (rst) begin
      gap    <= 2'd0;
      sparse <= 1'b0;
    end else if (slot) begin
      gap    <= 2'd0;
      sparse <= (gap == 2'd3);
    end else if (gap != 2'd3) begin
      gap <= gap + 2'd1;
    end
  end

  // With both kinds closed the older beat goes first. A closed range beat
  // already has its next record in the two-entry head of the selection
  // queue, so it goes first where this lane's slots are sparse.
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_older <= 1'b0;
    end else if (closed[SEL] != closed[run_send]) begin
      sel_older <= closed[SEL];
    end
  end

  // A slot that finds no closed beat takes a beat that closes in its cycle.
  // A lane below the owner fills a slot that the owner left empty, so a
  // slot passes empty only where no lane from its owner down has a beat.
  // With no bank closed no bank leaves, so the closes are formed again
  // with free taken as ~busy, from flops only, ahead of the 256-bit select.
  assign any_closed  = closed[run_send] || closed[SEL];
  assign run_closing = (run_send == fill)
                       && (((run_open || (!busy[fill] && (run_valid || run_at_mark))) && run_at_mark)
                           || run_close_full);
  assign sel_closing = ((sel_open || (!busy[SEL] && (sel_valid || sel_at_mark))) && sel_at_mark)
                       || (sel_open && sel_valid && !sel_at_mark && (count[SEL] == 3'd4));
  assign run_ready   = closed[run_send] || (!any_closed && run_closing);
  assign sel_ready   = closed[SEL] || (!any_closed && sel_closing);
  assign offer      = run_ready || sel_ready;
  assign insert     = slot_free && offer;
  assign send_sel   = sel_ready && (!run_ready || sel_older || sparse);
  assign send_bank  = send_sel ? 2'(SEL) : 2'(run_send);

  assign sent[0]   = insert && !send_sel && !run_send;
  assign sent[1]   = insert && !send_sel && run_send;
  assign sent[SEL] = insert && send_sel;

  // The same sends where a bank was already closed, for free
  assign slot_free   = slot || (passing && !up_valid);
  assign sel_first   = closed[SEL] && (!closed[run_send] || sel_older || sparse);
  assign leaving[0]  = slot_free && closed[0] && !run_send && !sel_first;
  assign leaving[1]  = slot_free && closed[1] && run_send && !sel_first;
  assign leaving[SEL] = slot_free && sel_first;

  // ==========================================================================
  // Collection bus hop
  // ==========================================================================

  // A slot that this lane fills carries no beat from above, so the insert,
  // which comes from this lane's flops, selects the hop input and the late
  // bus_in.valid only sets the valid bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      hop_valid <= 1'b0;
      hop_kind  <= 1'b0;
      hop_lane  <= 3'd0;
      hop_last  <= 1'b0;
      hop_keep  <= '0;
    end else if (insert) begin
      hop_valid <= 1'b1;
      hop_kind  <= send_sel;
      hop_lane  <= 3'(LANE_ID);
      hop_last  <= closed[send_bank] ? last[send_bank] : (send_sel ? sel_at_mark : run_at_mark);
      hop_keep  <= keep[send_bank];
    end else begin
      hop_valid <= bus_in.valid;
      hop_kind  <= bus_in.kind;
      hop_lane  <= bus_in.lane;
      hop_last  <= bus_in.last;
      hop_keep  <= bus_in.keep;
    end
  end

  // up_valid is this hop's own copy of the valid flop above, loaded from
  // the same inputs, so that the select of the 256 hop inputs starts at
  // flops of this lane. Only the one-bit path into the copy comes from the
  // lanes above.
  assign bus_out_next = insert || bus_in.valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      up_valid <= 1'b0;
    end else begin
      up_valid <= bus_in_next;
    end
  end

  // Data loads only with a beat in the slot
  rpe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (insert || bus_in.valid || rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    hop_data <= insert ? beat[send_bank] : bus_in.data;
  end

  assign bus_out.valid = hop_valid;
  assign bus_out.kind  = hop_kind;
  assign bus_out.lane  = hop_lane;
  assign bus_out.last  = hop_last;
  assign bus_out.keep  = hop_keep;
  assign bus_out.data  = hop_data;

endmodule
