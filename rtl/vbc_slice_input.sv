// Pixel input and draw-table lookup (S0 and S1)
//
// S0 is a two-entry skid buffer, so pix_ready comes straight from a flop and a
// stall costs the stream no beat. S1 holds the draw IDs that addressed the
// draw-table copies. While S2 cannot take the group, S1 addresses the copies
// again with the same IDs, so the read data stay valid for the cycle in which
// S2 finally samples them. A pending draw-table write uses the first cycle in
// which S1 is not re-reading.
module vbc_slice_input
  import vbc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            pix_valid,
  input  logic [LANES*PIX_BITS-1:0]       pix_data,
  output logic                            pix_ready,
  output logic                            tile_take,

  input  logic                            dtw_valid,
  input  logic [DRAW_BITS-1:0]            dtw_addr,
  input  logic [31:0]                     dtw_data,
  output logic                            dtw_pending,

  input  logic                            hold,
  input  logic                            bist_start,
  input  logic                            bist_busy,
  input  logic                            s1_ready,

  output logic                            s1_valid,
  output logic [LANES-1:0][PRIM_BITS-1:0] s1_prim,
  output logic [7:0]                      s1_beat,

  output logic [LANES-1:0]                dt_ce,
  output logic [LANES-1:0]                dt_we,
  output logic [LANES-1:0][7:0]           dt_addr,
  output logic [31:0]                     dt_wdata
);

  logic                    accept;
  logic [7:0]              beat_count;

  logic                    s0_valid;
  logic [LANES*PIX_BITS-1:0] s0_data;
  logic [7:0]              s0_beat;
  logic                    skid_valid;
  logic [LANES*PIX_BITS-1:0] skid_data;
  logic [7:0]              skid_beat;
  logic                    skid_valid_next;

  logic                    s0_take;
  logic                    s0_free;
  logic                    s1_free;
  logic                    s1_reread;
  logic [LANES-1:0][DRAW_BITS-1:0] s0_draw;
  logic [LANES-1:0][DRAW_BITS-1:0] s1_draw;

  logic [DRAW_BITS-1:0]    pending_addr;
  logic [31:0]             pending_data;
  logic                    table_write;

  // handshake and beat count
  assign accept = pix_valid & pix_ready;
  assign tile_take = accept & (beat_count == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 8'd0;
    end else if (accept) begin
      beat_count <= beat_count + 8'd1;
    end
  end

  // stage hand-off
  assign s1_reread = s1_valid & ~s1_ready;
  assign s1_free = ~s1_valid | s1_ready;
  assign table_write = dtw_pending & ~s1_reread & ~hold;
  assign s0_take = s0_valid & s1_free & ~table_write & ~hold;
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

  always_ff @(posedge clk) begin
    if (s0_free & skid_valid) begin
      s0_data <= skid_data;
      s0_beat <= skid_beat;
    end else if (s0_free & accept) begin
      s0_data <= pix_data;
      s0_beat <= beat_count;
    end
    if (~s0_free & accept) begin
      skid_data <= pix_data;
      skid_beat <= beat_count;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      s0_draw[lane] = s0_data[lane*PIX_BITS + PRIM_BITS +: DRAW_BITS];
    end
  end

  // S1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (s1_free & ~hold) begin
      s1_valid <= s0_take;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_take) begin
      s1_beat <= s0_beat;
      for (int lane = 0; lane < LANES; lane++) begin
        s1_draw[lane] <= s0_draw[lane];
        s1_prim[lane] <= s0_data[lane*PIX_BITS +: PRIM_BITS];
      end
    end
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

  // Draw-table copies: write, held re-read or new read. The enable comes
  // from registers only, because the stage hand-off is decided late in the
  // cycle. A read nobody takes is harmless.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dt_ce[lane] = s0_valid | s1_valid | dtw_pending;
      dt_we[lane] = table_write;
      if (table_write) begin
        dt_addr[lane] = pending_addr;
      end else if (s1_reread) begin
        dt_addr[lane] = s1_draw[lane];
      end else begin
        dt_addr[lane] = s0_draw[lane];
      end
    end
  end

  assign dt_wdata = pending_data;

endmodule
