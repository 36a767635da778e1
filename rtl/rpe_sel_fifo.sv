// ----------------------------------------------------------------------------
// rpe_sel_fifo.sv: selection queue on a 128x64 SRAM
// ----------------------------------------------------------------------------

module rpe_sel_fifo
  import rpe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                mbist_mode,

  // From the compactor
  input  logic                push,
  input  logic [RECORD_W-1:0] push_data,
  input  logic                mark_push,

  // Head towards the lane egress
  output logic                head_valid,
  output logic [RECORD_W-1:0] head_data,
  output logic                at_mark,
  input  logic                pop,
  input  logic                mark_pop,

  // Room and status
  input  logic [2:0]          need_records,
  input  logic [2:0]          need_marks,
  output logic                room,
  output logic                empty,

  // BIST
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic                bist_wbit,
  input  logic                bist_cmp,
  input  logic                bist_ebit,
  output logic                bist_fail
);

  logic                sram_ce;
  logic                sram_we;
  logic [6:0]          sram_addr;
  logic [RECORD_W-1:0] sram_wd;
  logic [RECORD_W-1:0] sram_rd;

  rpe_record_fifo #(
    .DEPTH  (128),
    .ADDR_W (7),
    .WIDTH  (RECORD_W)
  ) u_control (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (push),
    .push_data    (push_data),
    .mark_push    (mark_push),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .at_mark      (at_mark),
    .pop          (pop),
    .mark_pop     (mark_pop),
    .need_records (need_records),
    .need_marks   (need_marks),
    .room         (room),
    .empty        (empty),
    .sram_ce      (sram_ce),
    .sram_we      (sram_we),
    .sram_addr    (sram_addr),
    .sram_wd      (sram_wd),
    .sram_rd      (sram_rd)
  );

  rpe_sram_128x64 u_sram (
    .clk        (clk),
    .rst        (rst),
    .mbist_mode (mbist_mode),
    .ce_in      (sram_ce),
    .we_in      (sram_we),
    .addr_in    (sram_addr),
    .wd_in      (sram_wd),
    .rd_out     (sram_rd),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_cmp   (bist_cmp),
    .bist_ebit  (bist_ebit),
    .fail       (bist_fail)
  );

endmodule
