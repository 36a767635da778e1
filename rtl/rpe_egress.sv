// ----------------------------------------------------------------------------
// rpe_egress.sv: egress credits, staging banks and output stage
// ----------------------------------------------------------------------------

module rpe_egress
  import rpe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   port_close,
  input  logic                   core_ready,
  input  logic                   mbist_mode,

  // Collection bus and credits
  input  slot_t                  bus_in,
  input  logic [LANES-1:0]       credit_req,
  output logic [LANES-1:0]       credit_grant,
  output logic [LANES-1:0]       credit_pass,

  // Egress port
  output logic [EGRESS_W-1:0]    m_tdata,
  output logic [RECORDS*8-1:0]   m_tkeep,
  output logic [3:0]             m_tdest,
  output logic                   m_tlast,
  output logic                   m_tvalid,
  input  logic                   m_tready,

  // MBIST
  output logic                   mbist_done,
  output logic [STAGE_BANKS-1:0] mbist_fail
);

  // Staging beats in use, in either bank. The beat tags do not fit the
  // 256-bit word and are held in flip-flops, which sets this depth.
  localparam int STAGE_USED  = 64;
  localparam int PTR_W       = $clog2(STAGE_USED);
  localparam int COUNT_W     = $clog2(STAGE_USED + 1);
  localparam int STAGE_ADDR  = $clog2(STAGE_DEPTH);
  localparam int OUT_REGS    = 3;
  localparam int LANE_W      = $clog2(LANES);
  localparam int TAG_GROUP   = 8;
  localparam int TAG_GROUPS  = STAGE_USED / TAG_GROUP;
  localparam int TAG_GROUP_W = $clog2(TAG_GROUP);

  // A grant in cycle t lets lane L insert in t+2, and its beat reaches the
  // packer in t+3+L. Bit p of due marks a slot that arrives p cycles ahead.
  localparam int SLOT_LEAD   = 3;
  localparam int SLOT_W      = SLOT_LEAD + LANES;

  typedef struct packed {
    logic               bank;
    logic               kind;
    logic [2:0]         lane;
    logic               last;
    logic [RECORDS-1:0] keep;
  } tag_t;

  // Credits and bus slots
  logic [LANES-1:0]                        active;
  logic [LANES-1:0]                        ahead;
  logic [LANES-1:0]                        choice;
  logic [LANE_W-1:0]                       chosen;
  logic [LANE_W-1:0]                       last_grant;
  logic                                    decide;
  logic [LANES-1:0]                        grant;
  logic [LANES-1:0]                        pass;
  logic [SLOT_W-1:0]                       due;
  logic [LANE_W-1:0]                       owner [SLOT_LEAD:SLOT_W-1];
  logic                                    missed;
  logic [COUNT_W-1:0]                      credits;

  // Staging
  logic                                    write;
  logic                                    read;
  logic [PTR_W-1:0]                        write_ptr;
  logic [PTR_W-1:0]                        read_ptr;
  logic [COUNT_W-1:0]                      staged;
  logic                                    read_bank;
  logic                                    write_bank;
  logic [PTR_W-1:0]                        read_next;
  logic [STAGE_BANKS-1:0][STAGE_ADDR-1:0]  bank_write_addr;
  logic [STAGE_BANKS-1:0][STAGE_ADDR-1:0]  bank_read_addr;
  tag_t                                    tag_mem [STAGE_USED];
  logic [STAGE_BANKS-1:0]                  bank_ce;
  logic [STAGE_BANKS-1:0]                  bank_we;
  logic [STAGE_BANKS-1:0][STAGE_ADDR-1:0]  bank_addr;
  logic [STAGE_BANKS-1:0][EGRESS_W-1:0]    bank_rd;

  // Output stage
  logic                                    fetch;
  logic                                    fetch_bank;
  tag_t                                    fetch_tag;
  logic [EGRESS_W-1:0]                     fetch_data;
  logic [1:0]                              reserved;
  logic [1:0]                              landed;
  logic [1:0]                              shown;
  logic [1:0]                              land_sel;
  logic [1:0]                              out_sel;
  logic                                    out_room;
  logic                                    close;
  logic                                    head_next;
  logic                                    head_after_pop;
  logic                                    valid_west;
  logic                                    pop;
  logic                                    pop_q;
  logic [EGRESS_W-1:0]                     out_data [OUT_REGS];
  tag_t [OUT_REGS-1:0]                     out_tag;
  tag_t                                    head_tag;

  // MBIST
  logic                                    bist_ce;
  logic                                    bist_we;
  logic [STAGE_ADDR-1:0]                   bist_addr;
  logic                                    bist_wbit;
  logic                                    bist_cmp;
  logic                                    bist_ebit;

  // ==========================================================================
  // Bus slots and credits
  // ==========================================================================

  // Each cycle one bus slot is given, round robin, to a lane with a started
  // beat. The slot is given SLOT_W cycles before it reaches the packer, in
  // time for the last lane, and its grant leaves when it is due at the
  // owner's hop. Lanes farther up the bus would otherwise win every slot, and
  // tready, which all lanes share, would follow the most starved lane.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
    end else begin
      active <= credit_req;
    end
  end

  // Round robin from the lane after the last owner
  for (genvar lane = 0; lane < LANES; lane++) begin : g_ahead
    assign ahead[lane] = active[lane] && (lane > int'(last_grant));
  end

  always_comb begin
    choice = '0;
    if (ahead != '0) begin
      choice = ahead & (~ahead + 1'b1);
    end else begin
      choice = active & (~active + 1'b1);
    end
  end

  always_comb begin
    chosen = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (choice[lane]) begin
        chosen = LANE_W'(lane);
      end
    end
  end

  assign decide = core_ready && !mbist_mode && (credits != '0) && (active != '0);

  // Grant when the slot is due at its owner's hop. A lane below the owner
  // is told the same cycle that it may fill the slot if the owner left it
  // empty.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
    assign grant[lane] = due[SLOT_LEAD + lane] && (owner[SLOT_LEAD + lane] == LANE_W'(lane));
    assign pass[lane]  = due[SLOT_LEAD + lane] && (owner[SLOT_LEAD + lane] > LANE_W'(lane));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant   <= LANE_W'(LANES - 1);
      due          <= '0;
      credit_grant <= '0;
      credit_pass  <= '0;
    end else begin
      credit_grant <= grant;
      credit_pass  <= pass;
      due          <= {decide, due[SLOT_W-1:1]};
      if (decide) begin
        last_grant <= chosen;
      end
    end
  end

  // Owners need no reset, because due qualifies them
  always_ff @(posedge clk) begin
    owner[SLOT_W-1] <= chosen;
    for (int slot = SLOT_LEAD; slot < SLOT_W - 1; slot++) begin
      owner[slot] <= owner[slot + 1];
    end
  end

  // An owner with no closed beat leaves its slot empty, and the credit returns
  assign missed = due[0] && !bus_in.valid;

  // Pool: staging space less the slots given whose beats have not arrived. A
  // staging slot is returned when its beat is read out.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= COUNT_W'(STAGE_USED);
    end else begin
      credits <= credits - COUNT_W'(decide) + COUNT_W'(read) + COUNT_W'(missed);
    end
  end

  // ==========================================================================
  // Staging banks
  // ==========================================================================

  // The bus cannot stall, so a beat from the bus goes to the bank that does
  // not hold the oldest staged beat, and a read never waits for a write.
  // Each bank is deep enough for every staged beat, and the tag of each beat
  // records its bank. read_bank is kept in a flip-flop, ahead of the SRAM
  // inputs, and follows the oldest beat.
  assign write      = bus_in.valid;
  assign out_room   = (reserved != 2'(OUT_REGS)) || pop_q;
  assign read       = (staged != '0) && out_room;
  assign write_bank = !read_bank;
  assign read_next  = read_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      staged    <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (read) begin
        read_ptr <= read_ptr + 1'b1;
      end
      staged <= staged + COUNT_W'(write) - COUNT_W'(read);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
    end else if (read && (staged > COUNT_W'(1))) begin
      read_bank <= tag_mem[read_next].bank;
    end else if (write && (staged == COUNT_W'(read))) begin
      read_bank <= write_bank;
    end
  end

  // Tags, clocked by groups of entries
  for (genvar group = 0; group < TAG_GROUPS; group++) begin : g_tag
    logic tag_clk;
    tag_t tags [TAG_GROUP];

    rpe_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (rst || (write && (write_ptr[PTR_W-1:TAG_GROUP_W] == (PTR_W-TAG_GROUP_W)'(group)))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (write && (write_ptr[PTR_W-1:TAG_GROUP_W] == (PTR_W-TAG_GROUP_W)'(group))) begin
        tags[write_ptr[TAG_GROUP_W-1:0]] <= '{bank: write_bank, kind: bus_in.kind, lane: bus_in.lane,
                                              last: bus_in.last, keep: bus_in.keep};
      end
    end

    for (genvar entry = 0; entry < TAG_GROUP; entry++) begin : g_entry
      assign tag_mem[group * TAG_GROUP + entry] = tags[entry];
    end
  end

  for (genvar bank = 0; bank < STAGE_BANKS; bank++) begin : u_stage_gen
    assign bank_we[bank]   = write && (write_bank == 1'(bank));
    assign bank_ce[bank]   = bank_we[bank] || (read && (read_bank == 1'(bank)));
    assign bank_addr[bank] = bank_we[bank] ? bank_write_addr[bank] : bank_read_addr[bank];

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_write_addr[bank] <= '0;
        bank_read_addr[bank]  <= '0;
      end else begin
        if (bank_we[bank]) begin
          bank_write_addr[bank] <= bank_write_addr[bank] + 1'b1;
        end
        if (read && (read_bank == 1'(bank))) begin
          bank_read_addr[bank] <= bank_read_addr[bank] + 1'b1;
        end
      end
    end

    rpe_sram_64x256 u_sram (
      .clk        (clk),
      .rst        (rst),
      .mbist_mode (mbist_mode),
      .ce_in      (bank_ce[bank]),
      .we_in      (bank_we[bank]),
      .addr_in    (bank_addr[bank]),
      .wd_in      (bus_in.data),
      .rd_out     (bank_rd[bank]),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wbit  (bist_wbit),
      .bist_cmp   (bist_cmp),
      .bist_ebit  (bist_ebit),
      .fail       (mbist_fail[bank])
    );
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // Read data arrives in the cycle after the read and is loaded straight
  // into an output register.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch <= 1'b0;
    end else begin
      fetch <= read;
    end
    fetch_bank <= read_bank;
    fetch_tag  <= tag_mem[read_ptr];
  end

  assign fetch_data = fetch_bank ? bank_rd[1] : bank_rd[0];

  // Pops are counted one cycle late, through pop_q, so that m_tready reaches
  // only the select and valid flops. reserved covers reads in flight.
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      landed   <= '0;
      land_sel <= '0;
    end else begin
      reserved <= reserved + 2'(read) - 2'(pop_q);
      landed   <= landed + 2'(fetch) - 2'(pop_q);
      if (fetch) begin
        land_sel <= (land_sel == 2'(OUT_REGS - 1)) ? '0 : land_sel + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < OUT_REGS; entry++) begin : g_out
    logic                load;
    logic                data_clk;
    logic [EGRESS_W-1:0] data;

    assign load = fetch && (land_sel == 2'(entry));

    rpe_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= fetch_data;
    end

    assign out_data[entry] = data;

    always_ff @(posedge clk) begin
      if (rst) begin
        out_tag[entry] <= '0;
      end else if (load) begin
        out_tag[entry] <= fetch_tag;
      end
    end
  end

  // ==========================================================================
  // Select and valid
  // ==========================================================================

  // shown is the number of beats in the output registers this cycle. The
  // head flags are formed at the west end and travel east to the m_tvalid
  // flop, where the late m_tready picks between them.
  assign shown          = landed - 2'(pop_q);
  assign head_next      = (shown != '0) || fetch;
  assign head_after_pop = (shown > 2'd1) || ((shown == 2'd1) && fetch);
  assign close          = rst || port_close || mbist_mode;

  assign pop = m_tready && valid_west;

  // West copy for the select
  always_ff @(posedge clk) begin
    if (close) begin
      valid_west <= 1'b0;
    end else begin
      valid_west <= pop ? head_after_pop : head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_sel <= '0;
      pop_q   <= 1'b0;
    end else begin
      pop_q <= pop;
      if (pop) begin
        out_sel <= (out_sel == 2'(OUT_REGS - 1)) ? '0 : out_sel + 1'b1;
      end
    end
  end

  // East copy drives the pin
  always_ff @(posedge clk) begin
    if (close) begin
      m_tvalid <= 1'b0;
    end else begin
      m_tvalid <= (m_tready && m_tvalid) ? head_after_pop : head_next;
    end
  end

  assign head_tag = out_tag[out_sel];
  assign m_tdata  = out_data[out_sel];
  assign m_tdest  = {head_tag.kind, head_tag.lane};
  assign m_tlast  = head_tag.last;

  for (genvar record = 0; record < RECORDS; record++) begin : g_keep
    assign m_tkeep[8*record +: 8] = {8{head_tag.keep[record]}};
  end

  // ==========================================================================
  // MBIST of the staging banks
  // ==========================================================================

  rpe_mbist_engine #(
    .ADDR_W (STAGE_ADDR)
  ) u_mbist (
    .clk        (clk),
    .rst        (rst),
    .mbist_mode (mbist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_cmp   (bist_cmp),
    .bist_ebit  (bist_ebit),
    .done       (mbist_done)
  );

endmodule
