// Warp emitter (E0 to E3)
//
// A finished table is copied into the emit table at the hand-over, and its
// first bin is loaded in the same cycle. The walk then reads one row per cycle,
// following each bin's chain through the link table and moving to the next bin
// without a gap, and it reserves a credit for every row it reads. The read data
// are registered, rotated back from the bank skew into a flit, and registered
// again at the port.
module vbc_emitter
  import vbc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                hold,
  input  logic [2:0]                          slice_id,

  // finished table
  input  logic                                table_done,
  input  logic                                table_tile_end,
  input  logic [2*TILE_COORD_BITS-1:0]        table_coord,
  input  logic [ROW_BITS:0]                   alloc,
  input  logic [BINS-1:0]                     bin_valid,
  input  logic [BINS-1:0][SE_BITS-1:0]        bin_se,
  input  logic [BINS-1:0][STATE_BITS-1:0]     bin_state,
  input  logic [BINS-1:0][ROW_BITS-1:0]       bin_head,
  input  logic [BINS-1:0][ROW_BITS-1:0]       bin_row,
  input  logic [BINS-1:0][1:0]                bin_fill,
  output logic                                handover,

  // write stage
  input  logic                                marker_in_flight,
  input  logic                                marker_write,
  output logic [ROW_BITS:0]                   free_pointer,
  output logic                                release_table,
  output logic [ROW_BITS:0]                   release_pointer,

  // link table and list macros
  output logic [ROW_BITS-1:0]                 walk_row,
  input  logic [ROW_BITS-1:0]                 link_next,
  output logic [1:0]                          read_half,
  output logic [7:0]                          read_addr,
  input  logic [2*BANKS-1:0][SLOT_BITS-1:0]   list_rdata,

  // warp port
  output logic                                warp_valid,
  output logic [FLIT_BITS-1:0]                warp_flit,
  output logic [TAG_BITS-1:0]                 warp_tag,
  input  logic                                warp_credit,
  output logic                                tile_done
);

  localparam int CREDIT_BITS = $clog2(XBAR_IN_DEPTH + 1);

  // emit table
  logic [BINS-1:0]                     emit_valid;
  logic [BINS-1:0][SE_BITS-1:0]        emit_se;
  logic [BINS-1:0][STATE_BITS-1:0]     emit_state;
  logic [BINS-1:0][ROW_BITS-1:0]       emit_head;
  logic [BINS-1:0][ROW_BITS-1:0]       emit_last;
  logic [BINS-1:0][1:0]                emit_fill;
  logic                                emit_tile_end;
  logic [2*TILE_COORD_BITS-1:0]        emit_coord;
  logic                                emit_clk;

  // walk
  logic                                walk_active;
  logic                                walk_written;
  logic [ROW_BITS-1:0]                 walk_last;
  logic [1:0]                          walk_fill;
  logic [SE_BITS-1:0]                  walk_se;
  logic [STATE_BITS-1:0]               walk_state;
  logic [BINS-1:0]                     walk_next;
  logic                                walk_more;
  logic [2:0]                          warp_rows;
  logic [CREDIT_BITS-1:0]              credit;
  logic                                last_row;
  logic                                fetch;
  logic                                dropped;

  logic [ROW_BITS-1:0]                 next_head;
  logic [ROW_BITS-1:0]                 next_last;
  logic [1:0]                          next_fill;
  logic [SE_BITS-1:0]                  next_se;
  logic [STATE_BITS-1:0]               next_state;

  // E0, macro read, E1, E2
  logic                                e0_valid;
  logic [1:0]                          e0_rotate;
  logic                                e0_head;
  logic                                e0_tail;
  logic [1:0]                          e0_count;
  logic [TAG_BITS-1:0]                 e0_tag;
  logic                                e0_tile_last;

  logic                                read_valid;
  logic                                read_upper;
  logic [1:0]                          read_rotate;
  logic                                read_head;
  logic                                read_tail;
  logic [1:0]                          read_count;
  logic [TAG_BITS-1:0]                 read_tag;
  logic                                read_tile_last;

  logic                                e1_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]     e1_data;
  logic [1:0]                          e1_rotate;
  logic                                e1_head;
  logic                                e1_tail;
  logic [1:0]                          e1_count;
  logic [TAG_BITS-1:0]                 e1_tag;
  logic                                e1_tile_last;

  logic                                e2_valid;
  logic [FLIT_BITS-1:0]                e2_flit;
  logic [TAG_BITS-1:0]                 e2_tag;
  logic                                e2_tile_last;
  logic [FLIT_BITS-1:0]                flit;

  // walk control
  assign last_row = (walk_row == walk_last);
  assign fetch = walk_active & (credit != '0) & (walk_written | marker_write) & ~hold;
  assign release_table = fetch & last_row & ~walk_more;
  assign handover = table_done & (~walk_active | release_table);

  // emit table, loaded once per part
  vbc_clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (handover),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    emit_valid <= bin_valid;
    emit_se <= bin_se;
    emit_state <= bin_state;
    emit_head <= bin_head;
    emit_last <= bin_row;
    emit_fill <= bin_fill;
    emit_tile_end <= table_tile_end;
    emit_coord <= table_coord;
    release_pointer <= alloc;
  end

  // next bin of the walk
  always_comb begin
    next_head = '0;
    next_last = '0;
    next_fill = '0;
    next_se = '0;
    next_state = '0;
    for (int bin = 0; bin < BINS; bin++) begin
      next_head = next_head | (emit_head[bin] & {ROW_BITS{walk_next[bin]}});
      next_last = next_last | (emit_last[bin] & {ROW_BITS{walk_next[bin]}});
      next_fill = next_fill | (emit_fill[bin] & {2{walk_next[bin]}});
      next_se = next_se | (emit_se[bin] & {SE_BITS{walk_next[bin]}});
      next_state = next_state | (emit_state[bin] & {STATE_BITS{walk_next[bin]}});
    end
  end

  // The part's last write may happen in the cycle of its first read address,
  // because the macro reads in the cycle after.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_written <= 1'b0;
    end else begin
      if (handover) begin
        walk_active <= 1'b1;
        walk_written <= ~marker_in_flight | marker_write;
      end else begin
        if (release_table) begin
          walk_active <= 1'b0;
        end
        if (marker_write) begin
          walk_written <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      walk_row <= bin_head[0];
      walk_last <= bin_row[0];
      walk_fill <= bin_fill[0];
      walk_se <= bin_se[0];
      walk_state <= bin_state[0];
      walk_next <= BINS'(2);
      walk_more <= bin_valid[1];
      warp_rows <= 3'd0;
    end else if (fetch & last_row) begin
      walk_row <= next_head;
      walk_last <= next_last;
      walk_fill <= next_fill;
      walk_se <= next_se;
      walk_state <= next_state;
      walk_next <= walk_next << 1;
      walk_more <= |(emit_valid & (walk_next << 1));
      warp_rows <= 3'd0;
    end else if (fetch) begin
      walk_row <= link_next;
      warp_rows <= warp_rows + 3'd1;
    end
  end

  // ring rows of the part are free once its last row is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pointer <= '0;
    end else if (release_table) begin
      free_pointer <= release_pointer;
    end
  end

  // One credit is taken per row read. A flit dropped in a BIST run gives its
  // credit back, because it never reaches the crossbar.
  assign dropped = e2_valid & hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_BITS'(XBAR_IN_DEPTH);
    end else begin
      credit <= credit + CREDIT_BITS'(warp_credit) + CREDIT_BITS'(dropped) - CREDIT_BITS'(fetch);
    end
  end

  // E0: row address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      read_half <= 2'b00;
    end else begin
      e0_valid <= fetch;
      read_half[0] <= fetch & ~walk_row[ROW_BITS-1];
      read_half[1] <= fetch & walk_row[ROW_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      read_addr <= walk_row[7:0];
      e0_rotate <= walk_row[1:0];
      e0_head <= (warp_rows == 3'd0);
      e0_tail <= (warp_rows == 3'(WARP_ROWS - 1)) | last_row;
      e0_count <= last_row ? walk_fill - 2'd1 : 2'd3;
      e0_tag[TAG_SE_LSB +: SE_BITS] <= walk_se;
      e0_tag[TAG_STATE_LSB +: STATE_BITS] <= walk_state;
      e0_tag[TAG_X_LSB +: TILE_COORD_BITS] <= emit_coord[TILE_COORD_BITS +: TILE_COORD_BITS];
      e0_tag[TAG_Y_LSB +: TILE_COORD_BITS] <= emit_coord[0 +: TILE_COORD_BITS];
      e0_tile_last <= release_table & emit_tile_end;
    end
  end

  // macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= e0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e0_valid) begin
      read_upper <= read_half[1];
      read_rotate <= e0_rotate;
      read_head <= e0_head;
      read_tail <= e0_tail;
      read_count <= e0_count;
      read_tag <= e0_tag;
      read_tile_last <= e0_tile_last;
    end
  end

  // E1: read data register, sampled only after an enabled read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        e1_data[bank] <= list_rdata[2*bank + int'(read_upper)];
      end
      e1_rotate <= read_rotate;
      e1_head <= read_head;
      e1_tail <= read_tail;
      e1_count <= read_count;
      e1_tag <= read_tag;
      e1_tile_last <= read_tile_last;
    end
  end

  // E2: slot c of row r was written to bank (c + r) mod 4
  always_comb begin
    flit = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      flit[slot*SLOT_BITS +: SLOT_BITS] = e1_data[2'(slot) + e1_rotate];
    end
    flit[FLIT_HEAD] = e1_head;
    flit[FLIT_TAIL] = e1_tail;
    flit[FLIT_COUNT_LSB +: 2] = e1_count;
    flit[FLIT_SRC_LSB +: 3] = slice_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      e2_flit <= flit;
      e2_tag <= e1_tag;
      e2_tile_last <= e1_tile_last;
    end
  end

  // E3: port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_valid <= 1'b0;
      warp_flit <= '0;
      warp_tag <= '0;
      tile_done <= 1'b0;
    end else begin
      warp_valid <= e2_valid & ~hold;
      tile_done <= e2_valid & ~hold & e2_tile_last;
      if (e2_valid & ~hold) begin
        warp_flit <= e2_flit;
        warp_tag <= e2_tag;
      end
    end
  end

endmodule
