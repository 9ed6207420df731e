// 256x34 SRAM macro with its BIST path and read comparator
module vbc_sram_256x34 (
  input  logic        clk,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata,

  input  logic        bist_path,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [33:0] bist_wdata,
  input  logic        bist_compare,
  input  logic [33:0] bist_expect,
  output logic [33:0] bist_diff
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [33:0] macro_wdata;
  logic [33:0] diff_q;

  // The macro pins need about 50 ps of setup and some hold, so every input
  // arrives from a flop through this one 2:1 mux and nothing else.
  assign macro_ce = bist_path ? bist_ce : ce;
  assign macro_we = bist_path ? bist_we : we;
  assign macro_addr = bist_path ? bist_addr : addr;
  assign macro_wdata = bist_path ? bist_wdata : wdata;

  fakeram7_256x34 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // read comparator
  always_ff @(posedge clk) begin
    if (bist_compare) begin
      diff_q <= rdata ^ bist_expect;
    end else begin
      diff_q <= '0;
    end
  end

  assign bist_diff = diff_q;

endmodule
