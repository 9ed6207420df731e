// Bin match (S2)
//
// Each lane's material from the draw-table copy is compared with every bin of
// the filling table, with the other lanes of its group and with the lanes of
// the group now leaving S3. All of it is registered, so the S3 loop starts from
// one-hot hits and small per-lane counts.
module vbc_bin_match
  import vbc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                take,
  input  logic                                s1_valid,
  input  logic [LANES-1:0][PRIM_BITS-1:0]     s1_prim,
  input  logic [7:0]                          s1_beat,
  input  logic [LANES-1:0][31:0]              s1_entry,

  input  logic [BINS-1:0]                     bin_valid,
  input  logic [BINS-1:0][MAT_BITS-1:0]       bin_material,
  input  logic                                table_done,
  input  logic                                clear_hits,

  output logic                                s2_valid,
  output logic                                s2_first,
  output logic                                s2_last,
  output logic [LANES-1:0][MAT_BITS-1:0]      s2_material,
  output logic [LANES-1:0][SE_BITS-1:0]       s2_se,
  output logic [LANES-1:0][STATE_BITS-1:0]    s2_state,
  output logic [LANES-1:0][SLOT_BITS-1:0]     s2_slot,
  output logic [LANES-1:0][BINS-1:0]          s2_hit,
  output logic [LANES-1:0]                    s2_any_hit,
  output logic [LANES-1:0][LANES-1:0]         s2_prev_match,
  output logic [LANES-1:0][LANES-1:0]         s2_first_lane,
  output logic [LANES-1:0][1:0]               s2_rank,
  output logic [LANES-1:0][2:0]               s2_count
);

  logic [LANES-1:0][MAT_BITS-1:0]   material;
  logic [31:0]                      entry [LANES];
  logic [BINS-1:0]                  hit [LANES];
  logic [LANES-1:0]                 same [LANES];
  logic [LANES-1:0]                 prev_match [LANES];
  logic [LANES-1:0]                 first_lane [LANES];
  logic [1:0]                       rank [LANES];
  logic [2:0]                       count [LANES];
  logic                             stale;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      entry[lane] = s1_entry[lane];
      material[lane] = entry[lane][DT_MAT_LSB +: MAT_BITS];
    end
  end

  // bins of the filling table
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        hit[lane][bin] = bin_valid[bin] & (bin_material[bin] == material[lane]);
      end
    end
  end

  // lanes of this group and of the group ahead
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same[lane][other] = (material[lane] == material[other]);
        prev_match[lane][other] = (material[lane] == s2_material[other]);
      end
    end
  end

  // first lane, rank and count per material
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = 2'd0;
      count[lane] = 3'd0;
      first_lane[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        if (same[lane][other]) begin
          count[lane] = count[lane] + 3'd1;
        end
        if (other < lane && same[lane][other]) begin
          rank[lane] = rank[lane] + 2'd1;
        end
      end
      for (int other = LANES - 1; other >= 0; other--) begin
        if (same[lane][other]) begin
          first_lane[lane] = '0;
          first_lane[lane][other] = 1'b1;
        end
      end
    end
  end

  // S2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (take) begin
      s2_valid <= s1_valid;
    end
  end

  // Hits taken against a table that is finished, or that finishes while the
  // group waits, are cleared here, so that S3 sees none.
  assign stale = table_done | (s2_valid & s2_last);

  always_ff @(posedge clk) begin
    if (take & s1_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        s2_hit[lane] <= hit[lane] & {BINS{~stale}};
        s2_any_hit[lane] <= (|hit[lane]) & ~stale;
      end
    end else if (clear_hits) begin
      s2_hit <= '0;
      s2_any_hit <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take & s1_valid) begin
      s2_first <= (s1_beat == 8'd0);
      s2_last <= (s1_beat == 8'(TILE_BEATS - 1));
      for (int lane = 0; lane < LANES; lane++) begin
        s2_prev_match[lane] <= prev_match[lane];
        s2_first_lane[lane] <= first_lane[lane];
        s2_rank[lane] <= rank[lane];
        s2_count[lane] <= count[lane];
        s2_material[lane] <= material[lane];
        s2_se[lane] <= entry[lane][DT_SE_LSB +: SE_BITS];
        s2_state[lane] <= entry[lane][DT_STATE_LSB +: STATE_BITS];
        s2_slot[lane] <= {s1_prim[lane], s1_beat, 2'(lane)};
      end
    end
  end

endmodule
