// Crossbar input buffer of one slice.
// Flits are written into a ring of XBAR_IN_DEPTH entries, each behind its own
// clock gate, and read through one mux at the read pointer. The few fields that
// the allocators need (valid, SE, head, tail) also go into a small shift queue,
// so that the head flit's fields come straight from flops. Every dequeue returns
// one credit to the slice through a register.
module vbc_xbar_input
  import vbc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [FLIT_BITS-1:0] in_flit,
  input  logic [TAG_BITS-1:0]  in_tag,
  output logic                 in_credit,

  output logic                 head_valid,
  output logic [SE_BITS-1:0]   head_se,
  output logic                 head_first,
  output logic                 head_last,
  output logic [FLIT_BITS-1:0] head_flit,
  output logic [TAG_BITS-1:0]  head_tag,
  input  logic                 dequeue
);

  localparam int DEPTH = XBAR_IN_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int FIELD_BITS = SE_BITS + 2;

  // payload ring
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0][FLIT_BITS-1:0] entry_flit;
  logic [DEPTH-1:0][TAG_BITS-1:0] entry_tag;

  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic entry_clk;

    vbc_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (in_valid && write_pointer == POINTER_BITS'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [FLIT_BITS-1:0] flit_q;
    logic [TAG_BITS-1:0] tag_q;

    always_ff @(posedge entry_clk) begin
      flit_q <= in_flit;
      tag_q <= in_tag;
    end

    assign entry_flit[index] = flit_q;
    assign entry_tag[index] = tag_q;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (dequeue) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  assign head_flit = entry_flit[read_pointer];
  assign head_tag = entry_tag[read_pointer];

  // allocator fields, head at index 0
  logic [DEPTH-1:0] field_valid;
  logic [DEPTH-1:0][FIELD_BITS-1:0] field;
  logic [FIELD_BITS-1:0] in_field;
  logic [DEPTH-1:0] write_here;

  assign in_field = {in_tag[TAG_SE_LSB +: SE_BITS], in_flit[FLIT_HEAD], in_flit[FLIT_TAIL]};

  // After a dequeue the queue shifts by one, so the new flit lands one place lower.
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      if (dequeue) begin
        write_here[index] = field_valid[index] && (index == DEPTH - 1 || !field_valid[(index + 1) % DEPTH]);
      end else begin
        write_here[index] = !field_valid[index] && (index == 0 || field_valid[(index + DEPTH - 1) % DEPTH]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      field_valid <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (in_valid && write_here[index]) begin
          field_valid[index] <= 1'b1;
        end else if (dequeue) begin
          field_valid[index] <= index < DEPTH - 1 && field_valid[(index + 1) % DEPTH];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (in_valid && write_here[index]) begin
        field[index] <= in_field;
      end else if (dequeue && index < DEPTH - 1) begin
        field[index] <= field[(index + 1) % DEPTH];
      end
    end
  end

  assign head_valid = field_valid[0];
  assign head_se = field[0][FIELD_BITS-1 -: SE_BITS];
  assign head_first = field[0][1];
  assign head_last = field[0][0];

  // credit return
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= dequeue;
    end
  end

endmodule
