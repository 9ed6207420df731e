// Eight-by-eight warp crossbar: one input buffer per slice, one allocator per SE
module vbc_xbar
  import vbc_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [SLICES-1:0]                 in_valid,
  input  logic [SLICES-1:0][FLIT_BITS-1:0]  in_flit,
  input  logic [SLICES-1:0][TAG_BITS-1:0]   in_tag,
  output logic [SLICES-1:0]                 in_credit,

  output logic [SLICES-1:0]                 spine_valid,
  output logic [SLICES-1:0][FLIT_BITS-1:0]  spine_flit,
  output logic [SLICES-1:0][TAG_BITS-1:0]   spine_tag,
  input  logic [SLICES-1:0]                 port_credit
);

  logic [SLICES-1:0] head_valid;
  logic [SLICES-1:0][SLICES-1:0] head_request;
  logic [SLICES-1:0][SLICES-1:0] output_request;
  logic [SLICES-1:0] head_last;
  logic [SLICES-1:0][FLIT_BITS-1:0] head_flit;
  logic [SLICES-1:0][TAG_BITS-1:0] head_tag;
  logic [SLICES-1:0][SLICES-1:0] output_dequeue;
  logic [SLICES-1:0] dequeue;

  // input buffers, one per slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_input
    vbc_xbar_input u_input (
      .core_clk     (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .in_valid     (in_valid[slice]),
      .in_flit      (in_flit[slice]),
      .in_tag       (in_tag[slice]),
      .in_credit    (in_credit[slice]),
      .head_valid   (head_valid[slice]),
      .head_request (head_request[slice]),
      .head_last    (head_last[slice]),
      .head_flit    (head_flit[slice]),
      .head_tag     (head_tag[slice]),
      .dequeue      (dequeue[slice])
    );
  end

  // each SE's requests, one from each input
  for (genvar engine = 0; engine < SLICES; engine++) begin : gen_output_request
    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
      assign output_request[engine][slice] = head_request[slice][engine];
    end
  end

  // allocators and spine registers, one per SE
  for (genvar engine = 0; engine < SLICES; engine++) begin : gen_output
    vbc_xbar_output #(
      .OUTPUT (engine)
    ) u_output (
      .core_clk     (core_clk),
      .rst_n        (rst_n),
      .head_valid   (head_valid),
      .head_request (output_request[engine]),
      .head_last    (head_last),
      .head_flit    (head_flit),
      .head_tag     (head_tag),
      .dequeue      (output_dequeue[engine]),
      .spine_valid  (spine_valid[engine]),
      .spine_flit   (spine_flit[engine]),
      .spine_tag    (spine_tag[engine]),
      .port_credit  (port_credit[engine])
    );
  end

  // A head flit names one SE, so at most one output dequeues a given input.
  always_comb begin
    dequeue = '0;
    for (int engine = 0; engine < SLICES; engine++) begin
      dequeue = dequeue | output_dequeue[engine];
    end
  end

endmodule
