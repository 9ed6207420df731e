// Warp emitter (E0 to E3)
//
// A finished table is copied into the emit table at the hand-over, and its
// first bin is loaded in the same cycle. The walk then reads one row per cycle,
// following each bin's chain and moving to the next bin without a gap, and it
// reserves a credit for every row it reads. The link table gives the row two
// places on, in two cycles, so the walk keeps the current and the next row and
// asks for the link of the row it is about to move to. The read data are
// registered, rotated back from the bank skew into a flit, and registered
// again at the port.
module vbc_emitter
  import vbc_pkg::*;
#(
  parameter int LOOKUP_BITS = 5,
  parameter int LOOKUP_LINES = 1 << LOOKUP_BITS
)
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
  input  logic [BINS-1:0][ROW_BITS-1:0]       bin_second,
  input  logic [BINS-1:0][1:0]                bin_rows,
  input  logic [BINS-1:0][ROW_BITS-1:0]       bin_row,
  input  logic [BINS-1:0][1:0]                bin_fill,
  output logic                                handover,

  // write stage
  input  logic                                marker_in_flight,
  input  logic                                marker_write,
  output logic [ROW_BITS:0]                   free_pointer,

  // link table and list macros
  output logic [LOOKUP_LINES-1:0]             lookup_line,
  output logic [ROW_BITS-LOOKUP_BITS-1:0]     lookup_high,
  input  logic [ROW_BITS-1:0]                 lookup_next,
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
  logic [BINS-1:0][ROW_BITS-1:0]       emit_second;
  logic [BINS-1:0][1:0]                emit_rows;
  logic [BINS-1:0][ROW_BITS-1:0]       emit_last;
  logic [BINS-1:0][1:0]                emit_fill;
  logic                                emit_tile_end;
  logic [2*TILE_COORD_BITS-1:0]        emit_coord;
  logic [ROW_BITS:0]                   release_pointer;
  logic                                emit_clk;

  // walk
  logic                                walk_active;
  logic                                walk_written;
  logic [ROW_BITS-1:0]                 walk_row;
  logic [ROW_BITS-1:0]                 walk_after;
  logic [ROW_BITS-1:0]                 walk_last;
  logic [1:0]                          walk_fill;
  logic [SE_BITS-1:0]                  walk_se;
  logic [STATE_BITS-1:0]               walk_state;
  logic                                walk_first;
  logic                                walk_three;
  logic [2:0]                          warp_rows;
  logic [CREDIT_BITS-1:0]              credit;
  logic [CREDIT_BITS-1:0]              credit_next;
  logic                                credit_ok;
  logic                                last_row;
  logic                                fetch;
  logic                                advance;
  logic                                switch_bin;
  logic                                release_table;
  logic                                dropped;

  // next bin of the walk, one-hot in the emit table
  logic [BINS-1:0]                     queue_bin;
  logic                                queue_valid;
  logic [ROW_BITS-1:0]                 queue_head;
  logic [ROW_BITS-1:0]                 queue_second;
  logic [ROW_BITS-1:0]                 queue_last;
  logic [1:0]                          queue_fill;
  logic [1:0]                          queue_rows;
  logic [SE_BITS-1:0]                  queue_se;
  logic [STATE_BITS-1:0]               queue_state;

  logic [BINS-1:0]                     pick_bin;
  logic                                pick_valid;
  logic [ROW_BITS-1:0]                 pick_head;
  logic [ROW_BITS-1:0]                 pick_second;
  logic [ROW_BITS-1:0]                 pick_last;
  logic [1:0]                          pick_fill;
  logic [1:0]                          pick_rows;
  logic [SE_BITS-1:0]                  pick_se;
  logic [STATE_BITS-1:0]               pick_state;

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
  assign fetch = walk_active & credit_ok & (walk_written | marker_write) & ~hold;
  assign advance = fetch & ~last_row;
  assign switch_bin = fetch & last_row & queue_valid;
  assign release_table = fetch & last_row & ~queue_valid;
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
    emit_second <= bin_second;
    emit_rows <= bin_rows;
    emit_last <= bin_row;
    emit_fill <= bin_fill;
    emit_tile_end <= table_tile_end;
    emit_coord <= table_coord;
    release_pointer <= alloc;
  end

  // The bin after the queued one, for the queue register
  always_comb begin
    pick_bin = queue_bin << 1;
    pick_valid = |(emit_valid & pick_bin);
    pick_head = '0;
    pick_second = '0;
    pick_last = '0;
    pick_fill = '0;
    pick_rows = '0;
    pick_se = '0;
    pick_state = '0;
    for (int bin = 0; bin < BINS; bin++) begin
      pick_head = pick_head | (emit_head[bin] & {ROW_BITS{pick_bin[bin]}});
      pick_second = pick_second | (emit_second[bin] & {ROW_BITS{pick_bin[bin]}});
      pick_last = pick_last | (emit_last[bin] & {ROW_BITS{pick_bin[bin]}});
      pick_fill = pick_fill | (emit_fill[bin] & {2{pick_bin[bin]}});
      pick_rows = pick_rows | (emit_rows[bin] & {2{pick_bin[bin]}});
      pick_se = pick_se | (emit_se[bin] & {SE_BITS{pick_bin[bin]}});
      pick_state = pick_state | (emit_state[bin] & {STATE_BITS{pick_bin[bin]}});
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

  // The row the walk will stand on in the next cycle goes to the link table,
  // which answers with its link in that cycle. Its low bits go as one-hot
  // lines, decoded from each candidate register ahead of the late select.
  always_comb begin
    if (handover) begin
      lookup_line = LOOKUP_LINES'(1) << bin_head[0][LOOKUP_BITS-1:0];
      lookup_high = bin_head[0][ROW_BITS-1:LOOKUP_BITS];
    end else if (switch_bin) begin
      lookup_line = LOOKUP_LINES'(1) << queue_head[LOOKUP_BITS-1:0];
      lookup_high = queue_head[ROW_BITS-1:LOOKUP_BITS];
    end else if (advance) begin
      lookup_line = LOOKUP_LINES'(1) << walk_after[LOOKUP_BITS-1:0];
      lookup_high = walk_after[ROW_BITS-1:LOOKUP_BITS];
    end else begin
      lookup_line = LOOKUP_LINES'(1) << walk_row[LOOKUP_BITS-1:0];
      lookup_high = walk_row[ROW_BITS-1:LOOKUP_BITS];
    end
  end

  // A bin of exactly three rows gets its third row linked in its last group,
  // which may write the link table in the hand-over cycle, after the lookup
  // of bin 0's head was made. That link is the bin's last row, so it is
  // taken from there.
  always_ff @(posedge clk) begin
    if (handover) begin
      walk_row <= bin_head[0];
      walk_after <= bin_second[0];
      walk_last <= bin_row[0];
      walk_fill <= bin_fill[0];
      walk_se <= bin_se[0];
      walk_state <= bin_state[0];
      walk_first <= 1'b1;
      walk_three <= (bin_rows[0] == 2'd2);
      last_row <= (bin_rows[0] == 2'd0);
      warp_rows <= 3'd0;
    end else if (switch_bin) begin
      walk_row <= queue_head;
      walk_after <= queue_second;
      walk_last <= queue_last;
      walk_fill <= queue_fill;
      walk_se <= queue_se;
      walk_state <= queue_state;
      walk_first <= 1'b1;
      walk_three <= (queue_rows == 2'd2);
      last_row <= (queue_rows == 2'd0);
      warp_rows <= 3'd0;
    end else if (advance) begin
      walk_row <= walk_after;
      walk_after <= (walk_first & walk_three) ? walk_last : lookup_next;
      walk_first <= 1'b0;
      last_row <= (walk_after == walk_last);
      warp_rows <= warp_rows + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      queue_bin <= BINS'(2);
      queue_valid <= bin_valid[1];
      queue_head <= bin_head[1];
      queue_second <= bin_second[1];
      queue_last <= bin_row[1];
      queue_fill <= bin_fill[1];
      queue_rows <= bin_rows[1];
      queue_se <= bin_se[1];
      queue_state <= bin_state[1];
    end else if (switch_bin) begin
      queue_bin <= pick_bin;
      queue_valid <= pick_valid;
      queue_head <= pick_head;
      queue_second <= pick_second;
      queue_last <= pick_last;
      queue_fill <= pick_fill;
      queue_rows <= pick_rows;
      queue_se <= pick_se;
      queue_state <= pick_state;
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
  assign credit_next = credit + CREDIT_BITS'(warp_credit) + CREDIT_BITS'(dropped) - CREDIT_BITS'(fetch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_BITS'(XBAR_IN_DEPTH);
      credit_ok <= 1'b1;
    end else begin
      credit <= credit_next;
      credit_ok <= (credit_next != '0);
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
