// Crossbar input buffer of one slice.
// Flits are written into a ring of XBAR_IN_DEPTH entries, each behind its own
// clock gate, and read through an AND-OR at a one-hot head select. The few
// fields that the allocators need (valid, SE, head, tail) also go into a small
// shift queue. A dequeue is only registered, and the queue moves in the next
// cycle, so the allocators' dequeue ends at a flop. The head that the
// allocators see (its valid, its tail, its request to each SE and its select
// into the ring) is itself a register, loaded with the head of the next cycle,
// so the allocators' requests and the ring's read start at flops. Every
// dequeue returns one credit through a register.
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
  output logic [SLICES-1:0]    head_request,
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
  logic [DEPTH-1:0] head_select;
  logic [DEPTH-1:0] read_select_next;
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

  // The queue and the ring's second entry follow a dequeue one cycle late, so
  // a full queue has no room in the cycle of its dequeue. No flit can arrive
  // then, because the slice holds XBAR_IN_DEPTH credits and gets this one
  // back a cycle later. The flop is kept apart from in_credit, which equals it
  // but drives the long wire back to the slice.
  (* keep *) logic shift_pending;

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      shift_pending <= 1'b0;
    end else begin
      shift_pending <= dequeue;
    end
  end

  // The head select moves to the second entry in the cycle of a dequeue. The
  // second entry moves on one cycle later, with the pending shift.
  logic [DEPTH-1:0] read_select_next_d;

  assign read_select_next_d = shift_pending ? {read_select_next[DEPTH-2:0], read_select_next[DEPTH-1]} : read_select_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      head_select <= DEPTH'(1);
      read_select_next <= DEPTH'(2);
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (dequeue) begin
        head_select <= read_select_next_d;
      end
      read_select_next <= read_select_next_d;
    end
  end

  always_comb begin
    head_flit = '0;
    head_tag = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_flit = head_flit | (entry_flit[index] & {FLIT_BITS{head_select[index]}});
      head_tag = head_tag | (entry_tag[index] & {TAG_BITS{head_select[index]}});
    end
  end

  // allocator fields, head at index 0
  logic [DEPTH-1:0] field_valid;
  logic [DEPTH-1:0][FIELD_BITS-1:0] field;
  logic [DEPTH-1:0] field_valid_d;
  logic [DEPTH-1:0][FIELD_BITS-1:0] field_d;
  logic [FIELD_BITS-1:0] in_field;
  logic [DEPTH-1:0] write_here;

  assign in_field = {in_tag[TAG_SE_LSB +: SE_BITS], in_flit[FLIT_HEAD], in_flit[FLIT_TAIL]};

  // While a shift is pending the new flit lands one place lower.
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      if (shift_pending) begin
        write_here[index] = field_valid[index] && (index == DEPTH - 1 || !field_valid[(index + 1) % DEPTH]);
      end else begin
        write_here[index] = !field_valid[index] && (index == 0 || field_valid[(index + DEPTH - 1) % DEPTH]);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      field_valid_d[index] = field_valid[index];
      field_d[index] = field[index];
      if (in_valid && write_here[index]) begin
        field_valid_d[index] = 1'b1;
        field_d[index] = in_field;
      end else if (shift_pending) begin
        field_valid_d[index] = index < DEPTH - 1 && field_valid[(index + 1) % DEPTH];
        if (index < DEPTH - 1) begin
          field_d[index] = field[(index + 1) % DEPTH];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      field_valid <= '0;
    end else begin
      field_valid <= field_valid_d;
    end
  end

  always_ff @(posedge core_clk) begin
    field <= field_d;
  end

  // The head of the next cycle: one place further on after a dequeue, since
  // the queue then shifts one cycle later. The dequeue comes last, from the
  // allocators, so it only selects between two heads decoded beforehand.
  logic head_valid_d;
  logic [FIELD_BITS-1:0] head_field_d;
  logic [1:0][SLICES-1:0] place_request;
  logic [SLICES-1:0] head_request_d;
  logic [FIELD_BITS-1:0] head_field;

  assign head_valid_d = dequeue ? field_valid_d[1] : field_valid_d[0];
  assign head_field_d = dequeue ? field_d[1] : field_d[0];

  // a head flit's request for a new warp at the SE that it names, for the
  // first two places of the queue
  for (genvar place = 0; place < 2; place++) begin : gen_place
    for (genvar engine = 0; engine < SLICES; engine++) begin : gen_request
      assign place_request[place][engine] = field_valid_d[place] && field_d[place][1]
          && field_d[place][FIELD_BITS-1 -: SE_BITS] == SE_BITS'(engine);
    end
  end

  assign head_request_d = dequeue ? place_request[1] : place_request[0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_request <= '0;
    end else begin
      head_valid <= head_valid_d;
      head_request <= head_request_d;
    end
  end

  always_ff @(posedge core_clk) begin
    head_field <= head_field_d;
  end

  assign head_last = head_field[0];

  // credit return
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= dequeue;
    end
  end

endmodule
