// Pixel skid buffer of one slice, two entries, placed in the spine at the slice's port edge.
// Entry 0 feeds the slice, and entry 1 takes a beat only in a cycle in which the
// slice holds entry 0. in_ready comes from a flop that looks one edge ahead, so a
// beat is never offered without room and the port sees the slice's ready one cycle late.
module vbc_pix_skid
  import vbc_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,

  input  logic                      in_valid,
  input  logic [LANES*PIX_BITS-1:0] in_data,
  output logic                      in_ready,

  output logic                      out_valid,
  output logic [LANES*PIX_BITS-1:0] out_data,
  input  logic                      out_ready
);

  logic push;
  logic pop;
  logic full;
  logic out_valid_next;
  logic full_next;
  logic [LANES*PIX_BITS-1:0] held_data;

  // handshakes
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // beats held: none, entry 0, or both entries
  // in_ready is low whenever entry 1 is full, so push and full never meet.
  assign out_valid_next = full || push || (out_valid && !pop);
  assign full_next = out_valid && !pop && (full || push);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      full <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      full <= full_next;
      in_ready <= !full_next && out_ready;
    end
  end

  // The data entries load whether or not a beat arrives, so in_valid reaches
  // only the state flops and never the selects of the 128-bit entries.
  always_ff @(posedge core_clk) begin
    if (out_ready || !out_valid) begin
      out_data <= full ? held_data : in_data;
    end
    if (out_valid && !out_ready && !full) begin
      held_data <= in_data;
    end
  end

endmodule
