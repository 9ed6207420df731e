// List write crossbar (S4)
//
// The group in the S3 register is written over as many cycles as the most
// lanes that fall into one bank. A lane's order is the number of lower lanes
// in its bank, and in cycle k each bank takes the lane of order k, so no bank
// sees two writes at once. A step waits while the emitter reads the same
// macro.
module vbc_slice_write
  import vbc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                hold,

  input  logic                                s3_valid,
  input  logic                                s3_room,
  input  logic                                s3_write,
  input  logic                                s3_part_end,
  input  logic [LANES-1:0][ROW_BITS-1:0]      s3_row,
  input  logic [LANES-1:0][1:0]               s3_bank,
  input  logic [LANES-1:0][SLOT_BITS-1:0]     s3_slot,
  output logic                                s3_free,

  input  logic [1:0]                          read_half,

  output logic [2*BANKS-1:0]                  write_macro,
  output logic [BANKS-1:0][7:0]               write_addr,
  output logic [BANKS-1:0][SLOT_BITS-1:0]     write_data,

  output logic                                marker_in_flight,
  output logic                                marker_write
);

  logic [1:0]                   s3_order [LANES];
  logic [1:0]                   s3_stall;
  logic [1:0]                   step;
  logic                         s4_valid;
  logic                         s4_part_end;
  logic                         blocked;
  logic                         s4_free;
  logic                         s3_move;
  logic                         s3_done;

  logic [BANKS-1:0]             pick_valid;
  logic [ROW_BITS-1:0]          pick_row [BANKS];
  logic [SLOT_BITS-1:0]         pick_slot [BANKS];
  logic [2*BANKS-1:0]           pick_macro;

  // order within each bank and the extra write cycles
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      s3_order[lane] = 2'd0;
      for (int other = 0; other < LANES; other++) begin
        if (other < lane && s3_bank[other] == s3_bank[lane]) begin
          s3_order[lane] = s3_order[lane] + 2'd1;
        end
      end
    end
    if (s3_order[3] == 2'd3) begin
      s3_stall = 2'd3;
    end else if (s3_order[3] == 2'd2 || s3_order[2] == 2'd2) begin
      s3_stall = 2'd2;
    end else if (s3_order[3] != 2'd0 || s3_order[2] != 2'd0 || s3_order[1] != 2'd0) begin
      s3_stall = 2'd1;
    end else begin
      s3_stall = 2'd0;
    end
  end

  // The emitter reads all four banks of one half, and it goes first.
  assign blocked = |(write_macro & {BANKS{read_half}});
  assign s4_free = ~s4_valid | (~blocked & ~hold);

  assign s3_move = s3_valid & s3_room & s4_free & ~hold;
  assign s3_done = s3_move & (step == s3_stall);
  assign s3_free = ~s3_valid | s3_done;

  // crossbar: one lane per bank in this step
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      pick_valid[bank] = 1'b0;
      pick_row[bank] = '0;
      pick_slot[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (s3_write && s3_bank[lane] == 2'(bank) && s3_order[lane] == step) begin
          pick_valid[bank] = 1'b1;
          pick_row[bank] = pick_row[bank] | s3_row[lane];
          pick_slot[bank] = pick_slot[bank] | s3_slot[lane];
        end
      end
      pick_macro[2*bank] = pick_valid[bank] & ~pick_row[bank][ROW_BITS-1];
      pick_macro[2*bank+1] = pick_valid[bank] & pick_row[bank][ROW_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 2'd0;
    end else if (s3_move) begin
      step <= s3_done ? 2'd0 : step + 2'd1;
    end
  end

  // S4 register, driving the list macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_part_end <= 1'b0;
      write_macro <= '0;
    end else if (s4_free) begin
      s4_valid <= s3_move;
      s4_part_end <= s3_done & s3_part_end;
      write_macro <= pick_macro & {(2*BANKS){s3_move}};
    end
  end

  always_ff @(posedge clk) begin
    if (s3_move) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        write_addr[bank] <= pick_row[bank][7:0];
        write_data[bank] <= pick_slot[bank];
      end
    end
  end

  // end-of-part markers for the emitter
  assign marker_in_flight = (s3_valid & s3_part_end) | (s4_valid & s4_part_end);
  assign marker_write = s4_valid & s4_part_end & ~blocked & ~hold;

endmodule
