// Warp port register of one SE and its north-edge credit register
module vbc_warp_port
  import vbc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  input  logic                 spine_valid,
  input  logic [FLIT_BITS-1:0] spine_flit,
  input  logic [TAG_BITS-1:0]  spine_tag,
  output logic                 port_credit,

  output logic                 warp_valid,
  output logic [FLIT_BITS-1:0] warp_flit,
  output logic [TAG_BITS-1:0]  warp_tag,
  input  logic                 warp_credit
);

  // valid and credit
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      warp_valid <= 1'b0;
      port_credit <= 1'b0;
    end else begin
      warp_valid <= spine_valid;
      port_credit <= warp_credit;
    end
  end

  // flit and tag, one register per bit
  // Synthesis names a flop after the block port that it drives, unless the
  // flop has a one-bit wire of its own. Single-bit registers keep these flops
  // under this instance, where the floorplan finds the port registers.
  for (genvar index = 0; index < FLIT_BITS; index++) begin : gen_flit
    logic flit_q;

    always_ff @(posedge core_clk) begin
      flit_q <= spine_flit[index];
    end

    assign warp_flit[index] = flit_q;
  end

  for (genvar index = 0; index < TAG_BITS; index++) begin : gen_tag
    logic tag_q;

    always_ff @(posedge core_clk) begin
      tag_q <= spine_tag[index];
    end

    assign warp_tag[index] = tag_q;
  end

endmodule
