// Crossbar output to one SE: round-robin allocator, credit counter and spine register.
// A free output grants the next requesting input, round robin, whose head flit is a
// warp head for this SE, and then stays with that input until the warp's tail flit
// has gone. A flit leaves only while a credit from the SE is in hand. The data mux
// is steered by the grant alone, so the credit check stays off the wide path. The
// spine register and the spine credit register sit beside the crossbar, one cycle
// from the port registers in the north strip.
module vbc_xbar_output
  import vbc_pkg::*;
#(
  parameter int OUTPUT = 0
) (
  input  logic                              core_clk,
  input  logic                              rst_n,

  input  logic [SLICES-1:0]                 head_valid,
  input  logic [SLICES-1:0]                 head_request,
  input  logic [SLICES-1:0]                 head_last,
  input  logic [SLICES-1:0][FLIT_BITS-1:0]  head_flit,
  input  logic [SLICES-1:0][TAG_BITS-1:0]   head_tag,
  output logic [SLICES-1:0]                 dequeue,

  // The spine register's outputs carry keep, so that synthesis names its flops
  // after them and not after the port register's inputs, whose names sort first.
  (* keep *) output logic                   spine_valid,
  (* keep *) output logic [FLIT_BITS-1:0]   spine_flit,
  (* keep *) output logic [TAG_BITS-1:0]    spine_tag,
  input  logic                              port_credit
);

  localparam int COUNT_BITS = $clog2(SE_CREDITS + 1);

  logic locked;
  logic [SLICES-1:0] owner;
  logic [SLICES-1:0] priority_mask;

  logic [SLICES-1:0] request;
  logic [SLICES-1:0] masked_request;
  logic [SLICES-1:0] grant;
  logic [SLICES-1:0] select;
  logic selected_valid;
  logic selected_last;
  logic credit_available;
  logic send;

  // requests for a new warp: each input's head flit that is a warp head for
  // this SE, decoded and registered in the input buffer
  assign request = head_request;

  // round robin, lowest index above the last winner first
  assign masked_request = request & priority_mask;
  assign grant = masked_request != '0 ? masked_request & (~masked_request + 1'b1) : request & (~request + 1'b1);
  assign select = locked ? owner : grant;

  // An input requests only with a valid head, so a free output has a valid
  // flit selected whenever any input requests it. The grant then stays off
  // the send and dequeue logic, which closes the loop back to the inputs'
  // head registers in one cycle.
  assign selected_valid = locked ? (owner & head_valid) != '0 : request != '0;
  assign selected_last = (select & head_last) != '0;

  // SE credits, from the north-edge credit register
  // A credit counts, and can be spent, in the cycle it is in the spine credit register.
  logic spine_credit;
  logic [COUNT_BITS-1:0] credit_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      spine_credit <= 1'b0;
    end else begin
      spine_credit <= port_credit;
    end
  end

  assign credit_available = credit_count != '0 || spine_credit;
  assign send = selected_valid && credit_available;
  assign dequeue = send ? select : '0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_count <= COUNT_BITS'(SE_CREDITS);
    end else begin
      credit_count <= credit_count + COUNT_BITS'(spine_credit) - COUNT_BITS'(send);
    end
  end

  // warp lock and round-robin pointer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      owner <= '0;
      priority_mask <= '0;
    end else if (send) begin
      locked <= !selected_last;
      owner <= select;
      if (!locked) begin
        priority_mask <= ~(grant | (grant - 1'b1));
      end
    end
  end

  // spine register
  logic [FLIT_BITS-1:0] selected_flit;
  logic [TAG_BITS-1:0] selected_tag;

  always_comb begin
    selected_flit = '0;
    selected_tag = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      selected_flit = selected_flit | (head_flit[slice] & {FLIT_BITS{select[slice]}});
      selected_tag = selected_tag | (head_tag[slice] & {TAG_BITS{select[slice]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= send;
    end
  end

  always_ff @(posedge core_clk) begin
    spine_flit <= selected_flit;
    spine_tag <= selected_tag;
  end

endmodule
