// Bin-tail loop (S3) and the filling bin table
//
// Every cycle one group is placed: its lanes join existing bins or open new
// ones in lane order, each pixel gets its row and column from the bin's current
// row and fill, bins that run past a row take new rows from the ring, and the
// table is updated for the next group in the same cycle. A group whose new
// materials would take the table past BINS bins finishes the table instead and
// waits, and it is placed in the fresh table once the emitter has taken over
// the finished one.
// The results leave in the S3 register, from which the write stage works.
module vbc_bin_tail
  import vbc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                hold,
  input  logic                                s3_free,
  input  logic                                handover,
  input  logic [ROW_BITS:0]                   free_pointer,
  output logic                                take,
  output logic                                clear_hits,
  output logic                                sts_flush,

  input  logic [2*TILE_COORD_BITS-1:0]        tile_coord,

  // S2 register
  input  logic                                s2_valid,
  input  logic                                s2_first,
  input  logic                                s2_last,
  input  logic [LANES-1:0][MAT_BITS-1:0]      s2_material,
  input  logic [LANES-1:0][SE_BITS-1:0]       s2_se,
  input  logic [LANES-1:0][STATE_BITS-1:0]    s2_state,
  input  logic [LANES-1:0][SLOT_BITS-1:0]     s2_slot,
  input  logic [LANES-1:0][BINS-1:0]          s2_hit,
  input  logic [LANES-1:0]                    s2_any_hit,
  input  logic [LANES-1:0][LANES-1:0]         s2_prev_match,
  input  logic [LANES-1:0][LANES-1:0]         s2_first_lane,
  input  logic [LANES-1:0][1:0]               s2_rank,
  input  logic [LANES-1:0][2:0]               s2_count,

  // filling table
  output logic [BINS-1:0]                     bin_valid,
  output logic [BINS-1:0][MAT_BITS-1:0]       bin_material,
  output logic [BINS-1:0][SE_BITS-1:0]        bin_se,
  output logic [BINS-1:0][STATE_BITS-1:0]     bin_state,
  output logic [BINS-1:0][ROW_BITS-1:0]       bin_head,
  output logic [BINS-1:0][ROW_BITS-1:0]       bin_second,
  output logic [BINS-1:0][1:0]                bin_rows,
  output logic [BINS-1:0][ROW_BITS-1:0]       bin_row,
  output logic [BINS-1:0][1:0]                bin_fill,
  output logic                                table_done,
  output logic                                table_tile_end,
  output logic [2*TILE_COORD_BITS-1:0]        table_coord,
  output logic [ROW_BITS:0]                   alloc,

  // S3 register
  output logic                                s3_valid,
  output logic                                s3_room,
  output logic                                s3_write,
  output logic                                s3_part_end,
  output logic [LANES-1:0][ROW_BITS-1:0]      s3_row,
  output logic [LANES-1:0][1:0]               s3_bank,
  output logic [LANES-1:0][SLOT_BITS-1:0]     s3_slot,

  // link-table write ports
  output logic [LANES-1:0]                    link_write,
  output logic [LANES-1:0][ROW_BITS-1:0]      link_row,
  output logic [ROW_BITS-1:0]                 link_base
);

  // bins opened by the group ahead, with the state it left them in
  logic [LANES-1:0]                    prev_open;
  logic [BINS-1:0]                     prev_bin [LANES];
  logic [ROW_BITS-1:0]                 prev_row [LANES];
  logic [1:0]                          prev_fill [LANES];

  // S2 fields as per-lane words
  logic [BINS-1:0]                     hit [LANES];
  logic [LANES-1:0]                    first_lane [LANES];
  logic [LANES-1:0]                    prev_select [LANES];

  logic [LANES-1:0]                    exists;
  logic [BINS-1:0]                     bin_hit [LANES];
  logic [ROW_BITS-1:0]                 current_row [LANES];
  logic [1:0]                          current_fill [LANES];
  logic [ROW_BITS-1:0]                 current_prev [LANES];
  logic [LANES-1:0]                    current_single;
  logic [BINS-1:0][ROW_BITS-1:0]       bin_prev;
  logic [BINS-1:0]                     second_write;
  logic [2:0]                          used [LANES];
  logic [2:0]                          position [LANES];
  logic [3:0]                          reach [LANES];
  logic [LANES-1:0]                    primary;
  logic [LANES-1:0]                    grows;
  logic [LANES-1:0]                    opens;
  logic [1:0]                          next_fill [LANES];

  logic [ROW_BITS:0]                   alloc_plus [LANES+1];
  logic [3:0]                          row_offset [LANES];
  logic [3:0]                          lane_row_offset [LANES];
  logic [1:0]                          open_offset [LANES];
  logic [ROW_BITS-1:0]                 new_row [LANES];
  logic [ROW_BITS-1:0]                 row [LANES];
  logic [1:0]                          bank [LANES];
  logic [2:0]                          rows_taken;
  logic                                opens_one;
  logic                                opens_two;
  logic                                opens_three;
  logic                                opens_four;
  logic [BINS-1:0]                     open_slot;
  logic [BINS-1:0]                     open_slot_next;
  logic [LANES:1]                      open_room;

  logic [BINS-1:0]                     valid_now;
  logic [BINS-1:0]                     new_bin [LANES];
  logic [BINS-1:0]                     select [LANES];
  logic [BINS-1:0]                     touched;
  logic [BINS-1:0]                     moved;
  logic [BINS-1:0]                     opened;
  logic [BINS-1:0][ROW_BITS-1:0]       bin_row_next;
  logic [BINS-1:0][1:0]                bin_fill_next;
  logic [BINS-1:0][MAT_BITS-1:0]       bin_material_next;
  logic [BINS-1:0][SE_BITS-1:0]        bin_se_next;
  logic [BINS-1:0][STATE_BITS-1:0]     bin_state_next;

  logic [LANES-1:0]                    link_port_write;
  logic [ROW_BITS-1:0]                 link_port_row [LANES];

  logic [ROW_BITS:0]                   ring_used;
  logic [ROW_BITS:0]                   rows_end;
  logic [ROW_BITS:0]                   part_start;
  logic [ROW_BITS:0]                   part_rows [LANES+1];
  logic [ROW_BITS:0]                   part_next [LANES+1];
  logic [ROW_BITS:0]                   flush_next;

  logic                                flush;
  logic                                advance;
  logic                                commit;
  logic                                flush_now;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hit[lane] = s2_hit[lane];
      first_lane[lane] = s2_first_lane[lane];
    end
  end

  // Hits were taken against the table of one cycle ago, so the bins opened by
  // the group that left in that cycle are matched here, and their state comes
  // from registers rather than through the table.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      prev_select[lane] = s2_prev_match[lane] & prev_open;
      exists[lane] = s2_any_hit[lane] | (|prev_select[lane]);
      bin_hit[lane] = hit[lane];
      current_row[lane] = '0;
      current_fill[lane] = '0;
      current_prev[lane] = '0;
      current_single[lane] = |prev_select[lane];
      for (int bin = 0; bin < BINS; bin++) begin
        current_row[lane] = current_row[lane] | (bin_row[bin] & {ROW_BITS{hit[lane][bin]}});
        current_fill[lane] = current_fill[lane] | (bin_fill[bin] & {2{hit[lane][bin]}});
        current_prev[lane] = current_prev[lane] | (bin_prev[bin] & {ROW_BITS{hit[lane][bin]}});
        current_single[lane] = current_single[lane] | (hit[lane][bin] & (bin_rows[bin] == 2'd0));
      end
      for (int other = 0; other < LANES; other++) begin
        bin_hit[lane] = bin_hit[lane] | (prev_bin[other] & {BINS{prev_select[lane][other]}});
        current_row[lane] = current_row[lane] | (prev_row[other] & {ROW_BITS{prev_select[lane][other]}});
        current_fill[lane] = current_fill[lane] | (prev_fill[other] & {2{prev_select[lane][other]}});
      end
    end
  end

  // Slots used in the current row run 1 to 4. A new bin counts as a full row,
  // so its first pixel takes a new row exactly as a bin at fill 0 does.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (exists[lane] && current_fill[lane] != 2'd0) begin
        used[lane] = {1'b0, current_fill[lane]};
      end else begin
        used[lane] = 3'd4;
      end
      position[lane] = used[lane] + {1'b0, s2_rank[lane]};
      reach[lane] = {1'b0, used[lane]} + {1'b0, s2_count[lane]};
      primary[lane] = first_lane[lane][lane];
      grows[lane] = primary[lane] & (reach[lane] > 4'd4);
      opens[lane] = primary[lane] & ~exists[lane];
      next_fill[lane] = reach[lane][1:0];
    end
  end

  // New rows go to the growing bins in lane order. The offsets are one-hot,
  // and the candidate rows and next alloc values are added from the alloc
  // register in parallel with the loop, so the loop only selects.
  always_comb begin
    for (int step = 0; step <= LANES; step++) begin
      alloc_plus[step] = alloc + (ROW_BITS+1)'(step);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      row_offset[lane] = 4'b0001;
      open_offset[lane] = 2'd0;
      for (int other = 0; other < LANES; other++) begin
        if (other < lane && grows[other]) begin
          row_offset[lane] = row_offset[lane] << 1;
        end
        if (other < lane && opens[other]) begin
          open_offset[lane] = open_offset[lane] + 2'd1;
        end
      end
    end
    rows_taken = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      rows_taken = rows_taken + {2'd0, grows[lane]};
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_row_offset[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        lane_row_offset[lane] = lane_row_offset[lane] | (row_offset[other] & {4{first_lane[lane][other]}});
      end
      new_row[lane] = '0;
      for (int step = 0; step < 4; step++) begin
        new_row[lane] = new_row[lane] | (alloc_plus[step][ROW_BITS-1:0] & {ROW_BITS{lane_row_offset[lane][step]}});
      end
      row[lane] = position[lane][2] ? new_row[lane] : current_row[lane];
      bank[lane] = position[lane][1:0] + row[lane][1:0];
    end
  end

  // New bins take the next free places of the table. The first free place
  // is kept one-hot in a register, which also reads 1 while the table is
  // finished, because the group that waits then opens its bins in the fresh
  // table.
  assign valid_now = table_done ? '0 : bin_valid;

  always_comb begin
    opens_two = 1'b0;
    opens_three = 1'b0;
    for (int first = 0; first < LANES; first++) begin
      for (int second = 0; second < LANES; second++) begin
        if (second > first) begin
          opens_two = opens_two | (opens[first] & opens[second]);
        end
        for (int third = 0; third < LANES; third++) begin
          if (second > first && third > second) begin
            opens_three = opens_three | (opens[first] & opens[second] & opens[third]);
          end
        end
      end
    end
    opens_one = |opens;
    opens_four = &opens;
    for (int lane = 0; lane < LANES; lane++) begin
      new_bin[lane] = open_slot << open_offset[lane];
    end
    opened = (open_slot & {BINS{opens_one}}) |
             ((open_slot << 1) & {BINS{opens_two}}) |
             ((open_slot << 2) & {BINS{opens_three}}) |
             ((open_slot << 3) & {BINS{opens_four}});
  end

  // A group that would pass BINS bins flushes: with n bins to open, when the
  // first free place lies above bin BINS-n.
  always_comb begin
    for (int need = 1; need <= LANES; need++) begin
      open_room[need] = |(open_slot & ({BINS{1'b1}} >> (need - 1)));
    end
    flush = (opens_one & ~open_room[1]) |
            (opens_two & ~open_room[2]) |
            (opens_three & ~open_room[3]) |
            (opens_four & ~open_room[4]);
  end

  always_comb begin
    if (opens_four) begin
      open_slot_next = open_slot << 4;
    end else if (opens_three) begin
      open_slot_next = open_slot << 3;
    end else if (opens_two) begin
      open_slot_next = open_slot << 2;
    end else if (opens_one) begin
      open_slot_next = open_slot << 1;
    end else begin
      open_slot_next = open_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_slot <= BINS'(1);
    end else if (commit & ~s2_last) begin
      open_slot <= open_slot_next;
    end else if (commit | flush_now | handover) begin
      open_slot <= BINS'(1);
    end
  end

  // per-bin update, each bin from its leading lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      select[lane] = exists[lane] ? bin_hit[lane] : new_bin[lane];
      select[lane] = select[lane] & {BINS{primary[lane]}};
    end
    for (int bin = 0; bin < BINS; bin++) begin
      touched[bin] = 1'b0;
      moved[bin] = 1'b0;
      bin_row_next[bin] = '0;
      bin_fill_next[bin] = '0;
      bin_material_next[bin] = '0;
      bin_se_next[bin] = '0;
      bin_state_next[bin] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        touched[bin] = touched[bin] | select[lane][bin];
        moved[bin] = moved[bin] | (select[lane][bin] & grows[lane]);
        bin_row_next[bin] = bin_row_next[bin] | (new_row[lane] & {ROW_BITS{select[lane][bin]}});
        bin_fill_next[bin] = bin_fill_next[bin] | (next_fill[lane] & {2{select[lane][bin]}});
        bin_material_next[bin] = bin_material_next[bin] | (s2_material[lane] & {MAT_BITS{select[lane][bin]}});
        bin_se_next[bin] = bin_se_next[bin] | (s2_se[lane] & {SE_BITS{select[lane][bin]}});
        bin_state_next[bin] = bin_state_next[bin] | (s2_state[lane] & {STATE_BITS{select[lane][bin]}});
      end
    end
  end

  // The ring check sits at the write stage rather than in the loop. The S3
  // register holds the newest group, so rows_end is the end of its rows, and
  // the group may be written once rows_end is no more than a ring ahead of
  // the free pointer. A row is freed when its part's last read issues, and
  // the earliest write then comes two edges later, after that read.
  assign ring_used = rows_end - free_pointer;
  assign s3_room = (ring_used <= (ROW_BITS+1)'(RING_ROWS));

  // group control
  assign advance = s2_valid & s3_free & ~hold;
  assign commit = advance & ~flush & (~table_done | handover);
  assign flush_now = advance & flush;
  assign take = (~s2_valid | commit) & ~hold;
  assign clear_hits = flush_now | handover;

  // Bins opened by the group now leaving stay visible to the next group only
  // while the table goes on filling.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_open <= '0;
    end else if (take) begin
      prev_open <= opens & {LANES{commit & ~s2_last}};
    end else if (clear_hits) begin
      prev_open <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      for (int lane = 0; lane < LANES; lane++) begin
        prev_bin[lane] <= new_bin[lane];
        prev_row[lane] <= new_row[lane];
        prev_fill[lane] <= next_fill[lane];
      end
    end
  end

  // filling table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= '0;
    end else if (commit) begin
      bin_valid <= valid_now | opened;
    end else if (handover) begin
      bin_valid <= '0;
    end
  end

  // Each bin also keeps the row before its current one, the count of its
  // rows up to four, and its second row, which the emitter's two-step walk
  // starts from.
  always_ff @(posedge clk) begin
    for (int bin = 0; bin < BINS; bin++) begin
      if (commit & moved[bin]) begin
        bin_row[bin] <= bin_row_next[bin];
        bin_prev[bin] <= bin_row[bin];
      end
      if (commit & touched[bin]) begin
        bin_fill[bin] <= bin_fill_next[bin];
      end
      if (commit & opened[bin]) begin
        bin_rows[bin] <= 2'd0;
      end else if (commit & moved[bin] & (bin_rows[bin] != 2'd3)) begin
        bin_rows[bin] <= bin_rows[bin] + 2'd1;
      end
    end
  end

  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      second_write[bin] = commit & moved[bin] & ~opened[bin] & (bin_rows[bin] == 2'd0);
    end
  end

  // Material, state and head row are written once per bin and part. They
  // hold by enable on the common clock tree: a clock gate here would take
  // its enable from the one-cycle loop and be clocked ahead of the loop's
  // registers (run slice-route-2).
  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    logic [MAT_BITS-1:0]   material_q;
    logic [SE_BITS-1:0]    se_q;
    logic [STATE_BITS-1:0] state_q;
    logic [ROW_BITS-1:0]   head_q;
    logic [ROW_BITS-1:0]   second_q;

    always_ff @(posedge clk) begin
      if (commit & opened[bin]) begin
        material_q <= bin_material_next[bin];
        se_q <= bin_se_next[bin];
        state_q <= bin_state_next[bin];
        head_q <= bin_row_next[bin];
      end
    end

    always_ff @(posedge clk) begin
      if (second_write[bin]) begin
        second_q <= bin_row_next[bin];
      end
    end

    assign bin_second[bin] = second_q;
    assign bin_material[bin] = material_q;
    assign bin_se[bin] = se_q;
    assign bin_state[bin] = state_q;
    assign bin_head[bin] = head_q;
  end

  // Half alignment of the ring. A part that fits in one half (256 rows or
  // fewer) moves the pointer on to the next half boundary when it finishes,
  // and the rows it skips are freed with it. Full tiles then each fill one
  // half while the emitter reads the other, so writer and emitter never meet
  // in a macro. A longer part keeps the pointer where it ends, because the
  // next part could not start on a boundary without waiting for a whole
  // tile's emission. The candidates for every row count are formed from
  // registers, so the loop only selects among them.
  function automatic logic [ROW_BITS:0] half_boundary(input logic [ROW_BITS:0] pointer);
    if (pointer[ROW_BITS-2:0] == '0) begin
      return pointer;
    end
    return {pointer[ROW_BITS:ROW_BITS-1] + 2'd1, {(ROW_BITS-1){1'b0}}};
  endfunction

  always_comb begin
    for (int step = 0; step <= LANES; step++) begin
      part_rows[step] = alloc_plus[step] - part_start;
      if (part_rows[step] <= (ROW_BITS+1)'(RING_ROWS / 2)) begin
        part_next[step] = half_boundary(alloc_plus[step]);
      end else begin
        part_next[step] = alloc_plus[step];
      end
    end
    flush_next = part_next[0];
  end

  // table state and ring allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_done <= 1'b0;
      table_tile_end <= 1'b0;
      alloc <= '0;
      rows_end <= '0;
      part_start <= '0;
      sts_flush <= 1'b0;
    end else begin
      if (flush_now | (commit & s2_last)) begin
        table_done <= 1'b1;
        table_tile_end <= ~flush_now;
      end else if (handover) begin
        table_done <= 1'b0;
      end
      if (commit & s2_last) begin
        alloc <= part_next[rows_taken];
        part_start <= part_next[rows_taken];
      end else if (commit) begin
        alloc <= alloc_plus[rows_taken];
      end else if (flush_now) begin
        alloc <= flush_next;
        part_start <= flush_next;
      end
      if (commit) begin
        rows_end <= alloc_plus[rows_taken];
      end
      sts_flush <= flush_now;
    end
  end

  always_ff @(posedge clk) begin
    if (commit & s2_first) begin
      table_coord <= tile_coord;
    end
  end

  // S3 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (s3_free) begin
      s3_valid <= commit | flush_now;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      s3_write <= 1'b1;
      s3_part_end <= s2_last;
      s3_slot <= s2_slot;
      for (int lane = 0; lane < LANES; lane++) begin
        s3_row[lane] <= row[lane];
        s3_bank[lane] <= bank[lane];
      end
    end else if (flush_now) begin
      s3_write <= 1'b0;
      s3_part_end <= 1'b1;
    end
  end

  // Link-table writes go out one cycle after the group, each on the port
  // given by the low bits of its new row. The new row is linked from the
  // row before the bin's current one. A bin that had a single row gets its
  // second row in the table instead.
  always_comb begin
    for (int port = 0; port < LANES; port++) begin
      link_port_write[port] = 1'b0;
      link_port_row[port] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grows[lane] && exists[lane] && !current_single[lane] && new_row[lane][1:0] == 2'(port)) begin
          link_port_write[port] = 1'b1;
          link_port_row[port] = link_port_row[port] | current_prev[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_write <= '0;
    end else begin
      link_write <= link_port_write & {LANES{commit}};
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      link_base <= alloc[ROW_BITS-1:0];
      for (int port = 0; port < LANES; port++) begin
        link_row[port] <= link_port_row[port];
      end
    end
  end

endmodule
