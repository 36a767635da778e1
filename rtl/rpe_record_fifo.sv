// ----------------------------------------------------------------------------
// rpe_record_fifo.sv: record FIFO control with flop head and marks
// ----------------------------------------------------------------------------

module rpe_record_fifo
  import rpe_pkg::*;
#(
  parameter int DEPTH  = 256,
  parameter int ADDR_W = 8,
  parameter int WIDTH  = 64
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // From the compactor
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                mark_push,

  // Head towards the lane egress
  output logic                head_valid,
  output logic [WIDTH-1:0]    head_data,
  output logic                at_mark,
  input  logic                pop,
  input  logic                mark_pop,

  // Room for the items that the pipeline can still deliver
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]          need_records,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]          need_marks,
  output logic                room,
  output logic                empty,

  // SRAM functional port
  output logic                sram_ce,
  output logic                sram_we,
  output logic [ADDR_W-1:0]   sram_addr,
  output logic [WIDTH-1:0]    sram_wd,
  input  logic [WIDTH-1:0]    sram_rd
);

  // Sequence numbers count records modulo 2^SEQUENCE_W. A FIFO holds at most
  // DEPTH + 2 records, so a mark compares with the read sequence exactly.
  localparam int COUNT_W    = ADDR_W + 1;
  localparam int SEQUENCE_W = ADDR_W + 1;
  localparam int MARK_W     = $clog2(MARK_DEPTH);

  // SRAM FIFO
  logic [ADDR_W-1:0]     write_addr;
  logic [ADDR_W-1:0]     read_addr;
  logic [COUNT_W-1:0]    count;
  logic [COUNT_W-1:0]    count_next;
  logic                  sram_empty;
  logic                  bypass;
  logic                  write;
  logic                  read;
  logic                  read_room;
  logic                  in_flight;
  logic                  head_clear;
  logic                  double;

  // Flop head
  logic                  head0_valid;
  logic                  head1_valid;
  logic [WIDTH-1:0]      head1_data;
  logic                  incoming;
  logic [WIDTH-1:0]      incoming_data;
  logic                  head0_load;
  logic                  head1_load;
  logic                  head0_shift;
  logic [1:0]            head_count;
  logic [1:0]            head_count_next;
  logic                  head0_clk;
  logic                  head1_clk;

  // Marks
  logic [SEQUENCE_W-1:0] write_seq;
  logic [SEQUENCE_W-1:0] read_seq;
  logic [SEQUENCE_W-1:0] push_seq;
  logic [SEQUENCE_W-1:0] pop_seq;
  logic [SEQUENCE_W-1:0] mark_seq [MARK_DEPTH];
  logic                  mark_clk;
  logic [MARK_W-1:0]     mark_write;
  logic [MARK_W-1:0]     mark_read;
  logic [MARK_W:0]       mark_count;
  logic                  at_mark_next;
  logic [SEQUENCE_W-1:0] write_seq_inc;
  logic [SEQUENCE_W-1:0] read_seq_inc;
  logic [SEQUENCE_W-1:0] first_mark;
  logic [SEQUENCE_W-1:0] second_mark;
  logic                  read_at_first;
  logic                  inc_at_first;
  logic                  read_at_second;
  logic                  read_at_write;
  logic                  read_at_write_inc;
  logic                  inc_at_write;
  logic                  read_at_push;
  logic                  pop_at_push;
  logic                  count_one;

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  // A push cannot wait, because the compactor has no stall, so it takes the
  // port in its own cycle. Reads use every cycle without a push to the SRAM.
  // A push that meets the last read in flight lands beside it when the head
  // is empty after this cycle's pop. Sent to the SRAM instead, it would
  // close the room and lock the merge to every second cycle.
  assign head_clear = !head0_valid || (pop && !head1_valid);
  assign bypass     = push && sram_empty && (in_flight ? head_clear : (!head1_valid || pop));
  assign write      = push && !bypass;
  assign double     = bypass && in_flight;

  // Read data lands in the head one cycle later
  always_comb begin
    if (in_flight) begin
      read_room = head_clear;
    end else begin
      read_room = !head1_valid || pop;
    end
  end

  assign read = !write && !sram_empty && read_room;

  assign sram_ce   = write || read;
  assign sram_we   = write;
  assign sram_addr = write ? write_addr : read_addr;
  assign sram_wd   = push_data;

  // sram_empty is kept in a flip-flop beside the count, because it leads
  // the bypass and read decisions in front of the SRAM inputs. Its next
  // value is selected by write and read, which never come together.
  assign count_one = count == COUNT_W'(1);
  always_comb begin
    count_next = count;
    if (write && !read) begin
      count_next = count + 1'b1;
    end else if (read && !write) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr <= '0;
      read_addr  <= '0;
      count      <= '0;
      sram_empty <= 1'b1;
      in_flight  <= 1'b0;
    end else begin
      in_flight <= read;
      if (write) begin
        write_addr <= write_addr + 1'b1;
      end
      if (read) begin
        read_addr <= read_addr + 1'b1;
      end
      count      <= count_next;
      sram_empty <= !write && (read ? count_one : sram_empty);
    end
  end

  // ==========================================================================
  // Flop head
  // ==========================================================================

  // With two arrivals the read data is older and takes head0
  assign incoming      = bypass || in_flight;
  assign incoming_data = in_flight ? sram_rd : push_data;

  assign head_count      = {1'b0, head0_valid} + {1'b0, head1_valid};
  assign head_count_next = head_count - {1'b0, pop} + {1'b0, incoming} + {1'b0, double};

  assign head0_shift = pop && head1_valid;
  assign head0_load  = head0_shift || (incoming && (!head0_valid || pop));
  assign head1_load  = double || (incoming && (head0_valid && (head1_valid || !pop)));

  always_ff @(posedge clk) begin
    if (rst) begin
      head0_valid <= 1'b0;
      head1_valid <= 1'b0;
    end else begin
      head0_valid <= (head_count_next != 2'd0);
      head1_valid <= (head_count_next == 2'd2);
    end
  end

  rpe_clock_gate u_head0_gate (
    .clk         (clk),
    .enable      (head0_load || rst),
    .test_enable (scan_en),
    .gated_clk   (head0_clk)
  );

  always_ff @(posedge head0_clk) begin
    head_data <= head0_shift ? head1_data : incoming_data;
  end

  rpe_clock_gate u_head1_gate (
    .clk         (clk),
    .enable      (head1_load || rst),
    .test_enable (scan_en),
    .gated_clk   (head1_clk)
  );

  always_ff @(posedge head1_clk) begin
    head1_data <= double ? push_data : incoming_data;
  end

  assign head_valid = head0_valid;

  // ==========================================================================
  // Batch-end marks
  // ==========================================================================

  // A mark holds the write sequence after the last record of its batch,
  // including a record pushed in the same cycle.
  assign push_seq = write_seq + SEQUENCE_W'(push);
  assign pop_seq  = read_seq + SEQUENCE_W'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_seq  <= '0;
      read_seq   <= '0;
      mark_write <= '0;
      mark_read  <= '0;
      mark_count <= '0;
      at_mark    <= 1'b0;
    end else begin
      write_seq <= push_seq;
      read_seq  <= pop_seq;
      at_mark   <= at_mark_next;
      if (mark_push) begin
        mark_write <= mark_write + 1'b1;
      end
      if (mark_pop) begin
        mark_read <= mark_read + 1'b1;
      end
      if (mark_push && !mark_pop) begin
        mark_count <= mark_count + 1'b1;
      end else if (mark_pop && !mark_push) begin
        mark_count <= mark_count - 1'b1;
      end
    end
  end

  rpe_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (rst || mark_push),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    if (mark_push) begin
      mark_seq[mark_write] <= push_seq;
    end
  end

  // at_mark is registered so that the egress pop and the SRAM read behind it
  // start from a flip-flop. The egress never pops a record and a mark in the
  // same cycle. Push and pop arrive late, so the sequences are compared
  // from registers for each of their values, and push and pop select last.
  assign write_seq_inc     = write_seq + 1'b1;
  assign read_seq_inc      = read_seq + 1'b1;
  assign first_mark        = mark_seq[mark_read];
  assign second_mark       = mark_seq[mark_read + 1'b1];
  assign read_at_first     = first_mark == read_seq;
  assign inc_at_first      = first_mark == read_seq_inc;
  assign read_at_second    = second_mark == read_seq;
  assign read_at_write     = write_seq == read_seq;
  assign read_at_write_inc = write_seq_inc == read_seq;
  assign inc_at_write      = write_seq == read_seq_inc;

  // push_seq against read_seq, and against pop_seq
  assign read_at_push = push ? read_at_write_inc : read_at_write;
  assign pop_at_push  = pop ? (push ? read_at_write : inc_at_write)
                            : read_at_push;

  always_comb begin
    if (mark_pop) begin
      at_mark_next = (mark_count > (MARK_W+1)'(1)) ? read_at_second
                                                 : (mark_push && read_at_push);
    end else begin
      at_mark_next = (mark_count != '0) ? (pop ? inc_at_first : read_at_first)
                                        : (mark_push && pop_at_push);
    end
  end

  // ==========================================================================
  // Room and status
  // ==========================================================================

  // The merge is let on only while the SRAM is empty, so the SRAM holds just
  // the records still in the pipeline when the head fills. A push takes the
  // port before a read, so a backlog in the SRAM would take one port cycle
  // in and one out per record and halve the egress rate of the lane. Backlog
  // waits in the column storage instead.
  assign room  = sram_empty
              && ({1'b0, mark_count} + (MARK_W+2)'(need_marks) <= (MARK_W+2)'(MARK_DEPTH));
  assign empty = !head0_valid && sram_empty && !in_flight && (mark_count == '0);

endmodule
