// Pixel input and draw-table lookup (S0 and S1)
//
// S0 is a two-entry skid buffer, so pix_ready comes straight from a flop and a
// stall costs the stream no beat. S1 holds the draw IDs that addressed the
// draw-table copies. When S2 does not take a group, its table entries go into
// the held register and S1 reads its own group again until the held one has
// gone, so S0, S1 and the table address never wait for the S3 decision. A
// pending draw-table write goes first, in the cycle after it arrives, and S1
// then reads its group again before offering it, so a held pipe never delays
// a broadcast write.
module vbc_slice_input
  import vbc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            pix_valid,
  input  logic [LANES*PIX_BITS-1:0]       pix_data,
  output logic                            pix_ready,
  input  logic [TILE_COORD_BITS-1:0]      tile_x,
  input  logic [TILE_COORD_BITS-1:0]      tile_y,
  output logic                            tile_take,
  output logic [2*TILE_COORD_BITS-1:0]    tile_coord,

  input  logic                            dtw_valid,
  input  logic [DRAW_BITS-1:0]            dtw_addr,
  input  logic [31:0]                     dtw_data,
  output logic                            dtw_pending,

  input  logic                            hold,
  input  logic                            bist_start,
  input  logic                            bist_busy,
  input  logic                            s2_take,

  output logic                            s1_valid,
  output logic [LANES-1:0][31:0]          s1_entry,
  output logic [LANES-1:0][PRIM_BITS-1:0] s1_prim,
  output logic [7:0]                      s1_beat,

  output logic [LANES-1:0]                dt_ce,
  output logic [LANES-1:0]                dt_we,
  output logic [LANES-1:0][7:0]           dt_addr,
  output logic [31:0]                     dt_wdata,
  input  logic [LANES-1:0][31:0]          dt_rdata
);

  localparam int ENTRY_BITS = DT_STATE_LSB + STATE_BITS;

  logic                    accept;
  logic [7:0]              beat_count;
  logic [2*TILE_COORD_BITS-1:0] coord_q;

  logic                    s0_valid;
  logic [LANES*PIX_BITS-1:0] s0_data;
  logic [7:0]              s0_beat;
  logic                    skid_valid;
  logic [LANES*PIX_BITS-1:0] skid_data;
  logic [7:0]              skid_beat;
  logic                    skid_valid_next;

  logic                    s0_take;
  logic                    s0_free;
  logic                    s1_load;
  logic                    reread;
  logic                    read_valid;
  logic                    read_fresh;
  logic                    read_ready;
  logic [LANES-1:0][DRAW_BITS-1:0] s0_draw;
  logic [LANES-1:0][DRAW_BITS-1:0] draw_q;
  logic [LANES-1:0][PRIM_BITS-1:0] prim_q;
  logic [7:0]              beat_q;

  logic                    held_valid;
  logic [LANES-1:0][ENTRY_BITS-1:0] held_entry;
  logic [LANES-1:0][PRIM_BITS-1:0] held_prim;
  logic [7:0]              held_beat;

  logic [DRAW_BITS-1:0]    pending_addr;
  logic [31:0]             pending_data;
  logic                    table_write;

  // handshake and beat count
  assign accept = pix_valid & pix_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 8'd0;
    end else if (accept) begin
      beat_count <= beat_count + 8'd1;
    end
  end

  // The tile pulse leaves a flop one cycle after the first beat's handshake.
  // The coordinates are registered every cycle, so the value of the handshake
  // cycle is still in coord_q when the pulse loads it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_take <= 1'b0;
    end else begin
      tile_take <= accept & (beat_count == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    coord_q <= {tile_x, tile_y};
    if (tile_take) begin
      tile_coord <= coord_q;
    end
  end

  // Stage hand-off, from registers only. While the held register is full, S1
  // keeps its group and reads it again, and so it does during a hold and after
  // a table write took the tables from it.
  assign read_ready = read_valid & read_fresh;
  assign reread = read_valid & (held_valid | hold | ~read_fresh);
  assign table_write = dtw_pending & ~hold;
  assign s1_load = ~reread & ~table_write & ~hold;
  assign s0_take = s0_valid & s1_load;
  assign s0_free = ~s0_valid | s0_take;

  // skid buffer
  assign skid_valid_next = s0_free ? 1'b0 : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      skid_valid <= 1'b0;
      pix_ready <= 1'b0;
    end else begin
      if (s0_free) begin
        s0_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      pix_ready <= ~skid_valid_next & ~bist_start & ~bist_busy;
    end
  end

  // Data registers load whether or not a beat arrives, so pix_valid reaches
  // only the valid flags. The skid holds a beat only while pix_ready is low.
  always_ff @(posedge clk) begin
    if (s0_free) begin
      s0_data <= skid_valid ? skid_data : pix_data;
      s0_beat <= skid_valid ? skid_beat : beat_count;
    end
    if (~s0_free & ~skid_valid) begin
      skid_data <= pix_data;
      skid_beat <= beat_count;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      s0_draw[lane] = s0_data[lane*PIX_BITS + PRIM_BITS +: DRAW_BITS];
    end
  end

  // S1 register: the group whose table read is in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (~reread & ~hold) begin
      read_valid <= s0_take;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_take) begin
      beat_q <= s0_beat;
      for (int lane = 0; lane < LANES; lane++) begin
        draw_q[lane] <= s0_draw[lane];
        prim_q[lane] <= s0_data[lane*PIX_BITS +: PRIM_BITS];
      end
    end
  end

  // The table outputs belong to S1's group unless the last cycle wrote them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fresh <= 1'b0;
    end else begin
      read_fresh <= ~table_write;
    end
  end

  // held register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (held_valid) begin
      held_valid <= ~s2_take;
    end else begin
      held_valid <= read_ready & ~hold & ~s2_take;
    end
  end

  always_ff @(posedge clk) begin
    if (~held_valid & read_ready & ~hold) begin
      held_beat <= beat_q;
      held_prim <= prim_q;
    end
  end

  // group offered to S2
  assign s1_valid = held_valid | read_ready;
  assign s1_beat = held_valid ? held_beat : beat_q;
  assign s1_prim = held_valid ? held_prim : prim_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [ENTRY_BITS-1:0] read_entry;

    assign read_entry = dt_rdata[lane][ENTRY_BITS-1:0];

    always_ff @(posedge clk) begin
      if (~held_valid & read_ready & ~hold) begin
        held_entry[lane] <= read_entry;
      end
    end

    assign s1_entry[lane] = {{(32-ENTRY_BITS){1'b0}}, held_valid ? held_entry[lane] : read_entry};
  end

  // pending draw-table write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dtw_pending <= 1'b0;
    end else if (dtw_valid) begin
      dtw_pending <= 1'b1;
    end else if (table_write) begin
      dtw_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dtw_valid) begin
      pending_addr <= dtw_addr;
      pending_data <= dtw_data;
    end
  end

  // Draw-table copies: write, re-read or new read. A read nobody takes is
  // harmless.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dt_ce[lane] = s0_valid | read_valid | dtw_pending;
      dt_we[lane] = table_write;
      if (table_write) begin
        dt_addr[lane] = pending_addr;
      end else if (reread) begin
        dt_addr[lane] = draw_q[lane];
      end else begin
        dt_addr[lane] = s0_draw[lane];
      end
    end
  end

  assign dt_wdata = pending_data;

endmodule
