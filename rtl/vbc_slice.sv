// Classifier slice: draw-table lookup, bin table, list ring and warp emitter
module vbc_slice
  import vbc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  logic                  pix_valid,
  input  logic [LANES*PIX_BITS-1:0] pix_data,
  output logic                  pix_ready,

  output logic                  warp_valid,
  output logic [FLIT_BITS-1:0]  warp_flit,
  output logic [TAG_BITS-1:0]   warp_tag,
  input  logic                  warp_credit,

  input  logic [TILE_COORD_BITS-1:0] tile_x,
  input  logic [TILE_COORD_BITS-1:0] tile_y,
  output logic                  tile_take,
  output logic                  tile_done,

  input  logic                  dtw_valid,
  input  logic [DRAW_BITS-1:0]  dtw_addr,
  input  logic [31:0]           dtw_data,
  output logic                  dtw_pending,

  input  logic [2:0]            cfg_slice_id,
  output logic                  sts_flush,

  input  logic                  bist_start,
  input  logic                  bist_select,
  input  logic [3:0]            bist_macro,
  output logic                  bist_busy,
  output logic                  bist_done,
  output logic                  bist_fail,
  output logic [BIST_REC_BITS-1:0] bist_record,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // The link table is read in groups of 32 rows.
  localparam int LINK_GROUP_BITS = 5;

  // stage wiring
  logic                                hold;
  logic                                bist_busy_last;
  logic                                s2_take;
  logic                                s3_free;
  logic                                handover;
  logic                                clear_hits;

  logic [2*TILE_COORD_BITS-1:0]        tile_coord;
  logic                                s1_valid;
  logic [LANES-1:0][31:0]              s1_entry;
  logic [LANES-1:0][PRIM_BITS-1:0]     s1_prim;
  logic [7:0]                          s1_beat;

  logic [LANES-1:0]                    dt_ce;
  logic [LANES-1:0]                    dt_we;
  logic [LANES-1:0][7:0]               dt_addr;
  logic [31:0]                         dt_wdata;
  logic [LANES-1:0][31:0]              dt_rdata;

  logic                                s2_valid;
  logic                                s2_first;
  logic                                s2_last;
  logic [LANES-1:0][MAT_BITS-1:0]      s2_material;
  logic [LANES-1:0][SE_BITS-1:0]       s2_se;
  logic [LANES-1:0][STATE_BITS-1:0]    s2_state;
  logic [LANES-1:0][SLOT_BITS-1:0]     s2_slot;
  logic [LANES-1:0][BINS-1:0]          s2_hit;
  logic [LANES-1:0]                    s2_any_hit;
  logic [LANES-1:0][LANES-1:0]         s2_prev_match;
  logic [LANES-1:0][LANES-1:0]         s2_first_lane;
  logic [LANES-1:0][1:0]               s2_rank;
  logic [LANES-1:0][2:0]               s2_count;

  logic [BINS-1:0]                     bin_valid;
  logic [BINS-1:0][MAT_BITS-1:0]       bin_material;
  logic [BINS-1:0][SE_BITS-1:0]        bin_se;
  logic [BINS-1:0][STATE_BITS-1:0]     bin_state;
  logic [BINS-1:0][ROW_BITS-1:0]       bin_head;
  logic [BINS-1:0][ROW_BITS-1:0]       bin_second;
  logic [BINS-1:0][1:0]                bin_rows;
  logic [BINS-1:0][ROW_BITS-1:0]       bin_row;
  logic [BINS-1:0][1:0]                bin_fill;
  logic                                table_done;
  logic                                table_tile_end;
  logic [2*TILE_COORD_BITS-1:0]        table_coord;
  logic [ROW_BITS:0]                   alloc;

  logic                                s3_valid;
  logic                                s3_room;
  logic                                s3_write;
  logic                                s3_part_end;
  logic [LANES-1:0][ROW_BITS-1:0]      s3_row;
  logic [LANES-1:0][1:0]               s3_bank;
  logic [LANES-1:0][SLOT_BITS-1:0]     s3_slot;

  logic [LANES-1:0]                    link_write;
  logic [LANES-1:0][ROW_BITS-1:0]      link_row;
  logic [ROW_BITS-1:0]                 link_base;
  logic [(1 << LINK_GROUP_BITS)-1:0]   lookup_line;
  logic [ROW_BITS-LINK_GROUP_BITS-1:0] lookup_high;
  logic [ROW_BITS-1:0]                 lookup_next;

  logic [2*BANKS-1:0]                  write_macro;
  logic [BANKS-1:0][7:0]               write_addr;
  logic [BANKS-1:0][SLOT_BITS-1:0]     write_data;
  logic                                marker_in_flight;
  logic                                marker_write;
  logic [ROW_BITS:0]                   free_pointer;
  logic [1:0]                          read_half;
  logic [7:0]                          read_addr;

  logic [2*BANKS-1:0]                  list_ce;
  logic [2*BANKS-1:0]                  list_we;
  logic [2*BANKS-1:0][7:0]             list_addr;
  logic [2*BANKS-1:0][SLOT_BITS-1:0]   list_wdata;
  logic [2*BANKS-1:0][SLOT_BITS-1:0]   list_rdata;

  // The datapath also holds for one cycle after a BIST run, so that S2 never
  // samples a draw-table read that the BIST path took.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_busy_last <= 1'b0;
    end else begin
      bist_busy_last <= bist_busy;
    end
  end

  assign hold = bist_busy | bist_busy_last;

  // S0, S1
  vbc_slice_input u_input (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_ready   (pix_ready),
    .tile_x      (tile_x),
    .tile_y      (tile_y),
    .tile_take   (tile_take),
    .tile_coord  (tile_coord),
    .dtw_valid   (dtw_valid),
    .dtw_addr    (dtw_addr),
    .dtw_data    (dtw_data),
    .dtw_pending (dtw_pending),
    .hold        (hold),
    .bist_start  (bist_start),
    .bist_busy   (bist_busy),
    .s2_take     (s2_take),
    .s1_valid    (s1_valid),
    .s1_entry    (s1_entry),
    .s1_prim     (s1_prim),
    .s1_beat     (s1_beat),
    .dt_ce       (dt_ce),
    .dt_we       (dt_we),
    .dt_addr     (dt_addr),
    .dt_wdata    (dt_wdata),
    .dt_rdata    (dt_rdata)
  );

  // S2
  vbc_bin_match u_match (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .take          (s2_take),
    .s1_valid      (s1_valid),
    .s1_prim       (s1_prim),
    .s1_beat       (s1_beat),
    .s1_entry      (s1_entry),
    .bin_valid     (bin_valid),
    .bin_material  (bin_material),
    .table_done    (table_done),
    .clear_hits    (clear_hits),
    .s2_valid      (s2_valid),
    .s2_first      (s2_first),
    .s2_last       (s2_last),
    .s2_material   (s2_material),
    .s2_se         (s2_se),
    .s2_state      (s2_state),
    .s2_slot       (s2_slot),
    .s2_hit        (s2_hit),
    .s2_any_hit    (s2_any_hit),
    .s2_prev_match (s2_prev_match),
    .s2_first_lane (s2_first_lane),
    .s2_rank       (s2_rank),
    .s2_count      (s2_count)
  );

  // S3
  vbc_bin_tail u_tail (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .hold           (hold),
    .s3_free        (s3_free),
    .handover       (handover),
    .free_pointer   (free_pointer),
    .take           (s2_take),
    .clear_hits     (clear_hits),
    .sts_flush      (sts_flush),
    .tile_coord     (tile_coord),
    .s2_valid       (s2_valid),
    .s2_first       (s2_first),
    .s2_last        (s2_last),
    .s2_material    (s2_material),
    .s2_se          (s2_se),
    .s2_state       (s2_state),
    .s2_slot        (s2_slot),
    .s2_hit         (s2_hit),
    .s2_any_hit     (s2_any_hit),
    .s2_prev_match  (s2_prev_match),
    .s2_first_lane  (s2_first_lane),
    .s2_rank        (s2_rank),
    .s2_count       (s2_count),
    .bin_valid      (bin_valid),
    .bin_material   (bin_material),
    .bin_se         (bin_se),
    .bin_state      (bin_state),
    .bin_head       (bin_head),
    .bin_second     (bin_second),
    .bin_rows       (bin_rows),
    .bin_row        (bin_row),
    .bin_fill       (bin_fill),
    .table_done     (table_done),
    .table_tile_end (table_tile_end),
    .table_coord    (table_coord),
    .alloc          (alloc),
    .s3_valid       (s3_valid),
    .s3_room        (s3_room),
    .s3_write       (s3_write),
    .s3_part_end    (s3_part_end),
    .s3_row         (s3_row),
    .s3_bank        (s3_bank),
    .s3_slot        (s3_slot),
    .link_write     (link_write),
    .link_row       (link_row),
    .link_base      (link_base)
  );

  // S4
  vbc_slice_write u_write (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .hold             (hold),
    .s3_valid         (s3_valid),
    .s3_room          (s3_room),
    .s3_write         (s3_write),
    .s3_part_end      (s3_part_end),
    .s3_row           (s3_row),
    .s3_bank          (s3_bank),
    .s3_slot          (s3_slot),
    .s3_free          (s3_free),
    .read_half        (read_half),
    .write_macro      (write_macro),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .marker_in_flight (marker_in_flight),
    .marker_write     (marker_write)
  );

  // row chains
  vbc_link_table #(
    .GROUP_BITS (LINK_GROUP_BITS)
  ) u_link (
    .clk        (core_clk),
    .write      (link_write),
    .write_row  (link_row),
    .write_base (link_base),
    .lookup_line(lookup_line),
    .lookup_high(lookup_high),
    .lookup_next(lookup_next)
  );

  // E0 to E3
  vbc_emitter #(
    .LOOKUP_BITS (LINK_GROUP_BITS)
  ) u_emitter (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .hold             (hold),
    .slice_id         (cfg_slice_id),
    .table_done       (table_done),
    .table_tile_end   (table_tile_end),
    .table_coord      (table_coord),
    .alloc            (alloc),
    .bin_valid        (bin_valid),
    .bin_se           (bin_se),
    .bin_state        (bin_state),
    .bin_head         (bin_head),
    .bin_second       (bin_second),
    .bin_rows         (bin_rows),
    .bin_row          (bin_row),
    .bin_fill         (bin_fill),
    .handover         (handover),
    .marker_in_flight (marker_in_flight),
    .marker_write     (marker_write),
    .free_pointer     (free_pointer),
    .lookup_line      (lookup_line),
    .lookup_high      (lookup_high),
    .lookup_next      (lookup_next),
    .read_half        (read_half),
    .read_addr        (read_addr),
    .list_rdata       (list_rdata),
    .warp_valid       (warp_valid),
    .warp_flit        (warp_flit),
    .warp_tag         (warp_tag),
    .warp_credit      (warp_credit),
    .tile_done        (tile_done)
  );

  // List macro m is bank m/2, rows 0 to 255 in even m and 256 to 511 in odd m.
  // A read and a write never meet, because the write stage waits for the read.
  always_comb begin
    for (int macro = 0; macro < 2*BANKS; macro++) begin
      list_ce[macro] = read_half[macro % 2] | write_macro[macro];
      list_we[macro] = write_macro[macro] & ~read_half[macro % 2];
      list_addr[macro] = read_half[macro % 2] ? read_addr : write_addr[macro / 2];
      list_wdata[macro] = write_data[macro / 2];
    end
  end

  // The checks below hold from the first core reset on. Before it, the
  // registers hold whatever they started with, which is no state of the
  // design (gate-level runs start from random or all-ones values).
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) reset_seen <= 1'b1;
  end

  // A write that meets the emitter's read in one macro must still be there
  // in the next cycle, so no list macro loses a write to a read.
  logic [2*BANKS-1:0] write_met_read;
  logic [BANKS-1:0][7:0] write_addr_before;
  logic [BANKS-1:0][SLOT_BITS-1:0] write_data_before;

  always_ff @(posedge core_clk) begin
    for (int macro = 0; macro < 2*BANKS; macro++) begin
      write_met_read[macro] <= core_rst_n && write_macro[macro] && read_half[macro % 2];
    end
    write_addr_before <= write_addr;
    write_data_before <= write_data;
  end

  always_ff @(posedge core_clk) begin
    for (int macro = 0; macro < 2*BANKS; macro++) begin
      if (reset_seen && core_rst_n && write_met_read[macro]) begin
        assert (write_macro[macro] && write_addr[macro / 2] == write_addr_before[macro / 2] && write_data[macro / 2] == write_data_before[macro / 2]);
      end
    end
  end

  // The emitter never reads a row whose write is still waiting in S4, so a
  // part's rows are read only after their last write.
  logic [2*BANKS-1:0] read_met_write;

  always_comb begin
    for (int macro = 0; macro < 2*BANKS; macro++) begin
      read_met_write[macro] = write_macro[macro] && read_half[macro % 2] && write_addr[macro / 2] == read_addr;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_seen && core_rst_n) begin
      assert (read_met_write == '0);
    end
  end

  // macros and BIST
  vbc_slice_mem u_mem (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .dt_ce       (dt_ce),
    .dt_we       (dt_we),
    .dt_addr     (dt_addr),
    .dt_wdata    (dt_wdata),
    .dt_rdata    (dt_rdata),
    .list_ce     (list_ce),
    .list_we     (list_we),
    .list_addr   (list_addr),
    .list_wdata  (list_wdata),
    .list_rdata  (list_rdata),
    .bist_start  (bist_start),
    .bist_select (bist_select),
    .bist_macro  (bist_macro),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_record (bist_record)
  );

  // Scan chains are stitched into the netlist, where scan_in and test_mode
  // are connected, so the RTL leaves them open.
  assign scan_out = 4'b0000;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_test;
  assign unused_test = test_mode ^ (|scan_in);
  // verilator lint_on UNUSEDSIGNAL

endmodule
