// Macros of one slice and their March C- engine
module vbc_slice_mem
  import vbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LANES-1:0]      dt_ce,
  input  logic [LANES-1:0]      dt_we,
  input  logic [LANES-1:0][7:0] dt_addr,
  input  logic [31:0]           dt_wdata,
  output logic [LANES-1:0][31:0] dt_rdata,

  input  logic [7:0]            list_ce,
  input  logic [7:0]            list_we,
  input  logic [7:0][7:0]       list_addr,
  input  logic [7:0][SLOT_BITS-1:0] list_wdata,
  output logic [7:0][SLOT_BITS-1:0] list_rdata,

  input  logic                  bist_start,
  input  logic                  bist_select,
  input  logic [3:0]            bist_macro,
  output logic                  bist_busy,
  output logic                  bist_done,
  output logic                  bist_fail,
  output logic [BIST_REC_BITS-1:0] bist_record
);

  logic                  bist_path;
  logic                  mem_ce;
  logic                  mem_we;
  logic [7:0]            mem_addr;
  logic                  mem_wdata;
  logic                  mem_compare;
  logic                  mem_expect;
  logic [SLICE_MACROS-1:0][SLOT_BITS-1:0] diff;

  assign bist_path = bist_select | bist_busy;

  // draw-table copies, macros 0 to 3
  for (genvar lane = 0; lane < LANES; lane++) begin : g_draw_table
    logic [31:0] table_diff;

    vbc_sram_256x32 u_sram (
      .clk          (clk),
      .ce           (dt_ce[lane]),
      .we           (dt_we[lane]),
      .addr         (dt_addr[lane]),
      .wdata        (dt_wdata),
      .rdata        (dt_rdata[lane]),
      .bist_path    (bist_path),
      .bist_ce      (mem_ce),
      .bist_we      (mem_we),
      .bist_addr    (mem_addr),
      .bist_wdata   ({32{mem_wdata}}),
      .bist_compare (mem_compare),
      .bist_expect  ({32{mem_expect}}),
      .bist_diff    (table_diff)
    );

    assign diff[lane] = {2'b00, table_diff};
  end

  // list macros, macros 4 to 11
  for (genvar list = 0; list < 8; list++) begin : g_list
    vbc_sram_256x34 u_sram (
      .clk          (clk),
      .ce           (list_ce[list]),
      .we           (list_we[list]),
      .addr         (list_addr[list]),
      .wdata        (list_wdata[list]),
      .rdata        (list_rdata[list]),
      .bist_path    (bist_path),
      .bist_ce      (mem_ce),
      .bist_we      (mem_we),
      .bist_addr    (mem_addr),
      .bist_wdata   ({SLOT_BITS{mem_wdata}}),
      .bist_compare (mem_compare),
      .bist_expect  ({SLOT_BITS{mem_expect}}),
      .bist_diff    (diff[LANES + list])
    );
  end

  vbc_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .macro_select (bist_macro),
    .diff         (diff),
    .mem_ce       (mem_ce),
    .mem_we       (mem_we),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_compare  (mem_compare),
    .mem_expect   (mem_expect),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .record       (bist_record)
  );

endmodule
