// ----------------------------------------------------------------------------
// rpe_run_fifo.sv: output-run FIFO on a 256x64 SRAM
// ----------------------------------------------------------------------------

module rpe_run_fifo
  import rpe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                mbist_mode,

  // From the compactor
  input  logic                push,
  input  logic [ROW_W+2:0]    push_data,
  input  logic                mark_push,

  // Head towards the lane egress
  output logic                head_valid,
  output logic [ROW_W+2:0]    head_data,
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
  logic [7:0]          sram_addr;
  logic [ROW_W+2:0]    sram_wd;

  // Bits 63:35 of an output-run record are zero and are not read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RECORD_W-1:0] sram_rd;
  /* verilator lint_on UNUSEDSIGNAL */

  rpe_record_fifo #(
    .DEPTH  (256),
    .ADDR_W (8),
    .WIDTH  (ROW_W + 3)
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
    .sram_rd      (sram_rd[ROW_W+2:0])
  );

  rpe_sram_256x64 u_sram (
    .clk        (clk),
    .rst        (rst),
    .mbist_mode (mbist_mode),
    .ce_in      (sram_ce),
    .we_in      (sram_we),
    .addr_in    (sram_addr),
    .wd_in      (RECORD_W'(sram_wd)),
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
