// lautoka-vbc top: eight slices, crossbar, registers and test controller
module vbc_top
  import vbc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,

  input  logic [SLICES-1:0]     pix_valid,
  input  logic [SLICES*LANES*PIX_BITS-1:0] pix_data,
  output logic [SLICES-1:0]     pix_ready,

  output logic [SLICES-1:0]     warp_valid,
  output logic [SLICES*FLIT_BITS-1:0] warp_flit,
  output logic [SLICES*TAG_BITS-1:0]  warp_tag,
  input  logic [SLICES-1:0]     warp_credit,

  input  logic                  ahb_hsel,
  input  logic [31:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,

  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tap_tms,
  input  logic                  tap_tdi,
  output logic                  tap_tdo,

  input  logic                  scan_en,
  input  logic [35:0]           scan_in,
  output logic [35:0]           scan_out
);

  // core reset
  logic [SLICES-1:0] slice_rst_n;
  (* keep *) logic top_rst_n;
  logic test_mode;
  logic bist_select;

  vbc_reset_sync u_reset_sync (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .slice_rst_n (slice_rst_n),
    .top_rst_n   (top_rst_n)
  );

  // pixel skid buffers, in the spine at each slice's port edge
  logic [SLICES-1:0] slice_pix_valid;
  logic [SLICES-1:0][LANES*PIX_BITS-1:0] slice_pix_data;
  logic [SLICES-1:0] slice_pix_ready;

  for (genvar s = 0; s < SLICES; s++) begin : gen_pixel
    vbc_pix_skid u_skid (
      .core_clk  (core_clk),
      .rst_n     (slice_rst_n[s]),
      .in_valid  (pix_valid[s]),
      .in_data   (pix_data[s*LANES*PIX_BITS +: LANES*PIX_BITS]),
      .in_ready  (pix_ready[s]),
      .out_valid (slice_pix_valid[s]),
      .out_data  (slice_pix_data[s]),
      .out_ready (slice_pix_ready[s])
    );
  end

  // slice signals
  logic [SLICES-1:0] slice_warp_valid;
  logic [SLICES-1:0][FLIT_BITS-1:0] slice_warp_flit;
  logic [SLICES-1:0][TAG_BITS-1:0] slice_warp_tag;
  logic [SLICES-1:0] slice_warp_credit;
  logic [SLICES-1:0][TILE_COORD_BITS-1:0] tile_x;
  logic [SLICES-1:0][TILE_COORD_BITS-1:0] tile_y;
  logic [SLICES-1:0] tile_take;
  logic [SLICES-1:0] tile_done;
  logic [SLICES-1:0] dtw_valid;
  logic [SLICES-1:0][DRAW_BITS-1:0] dtw_addr;
  logic [SLICES-1:0][31:0] dtw_data;
  logic [SLICES-1:0] dtw_pending;
  logic [SLICES-1:0] sts_flush;
  logic [SLICES-1:0] slice_bist_start;
  logic [3:0] bist_macro;
  logic [SLICES-1:0] slice_bist_busy;
  logic [SLICES-1:0] slice_bist_done;
  logic [SLICES-1:0] slice_bist_fail;
  logic [SLICES-1:0][BIST_REC_BITS-1:0] slice_bist_record;

  // classifier slices
  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    vbc_slice u_slice (
      .core_clk     (core_clk),
      .core_rst_n   (slice_rst_n[s]),
      .pix_valid    (slice_pix_valid[s]),
      .pix_data     (slice_pix_data[s]),
      .pix_ready    (slice_pix_ready[s]),
      .warp_valid   (slice_warp_valid[s]),
      .warp_flit    (slice_warp_flit[s]),
      .warp_tag     (slice_warp_tag[s]),
      .warp_credit  (slice_warp_credit[s]),
      .tile_x       (tile_x[s]),
      .tile_y       (tile_y[s]),
      .tile_take    (tile_take[s]),
      .tile_done    (tile_done[s]),
      .dtw_valid    (dtw_valid[s]),
      .dtw_addr     (dtw_addr[s]),
      .dtw_data     (dtw_data[s]),
      .dtw_pending  (dtw_pending[s]),
      .cfg_slice_id (3'(s)),
      .sts_flush    (sts_flush[s]),
      .bist_start   (slice_bist_start[s]),
      .bist_select  (bist_select),
      .bist_macro   (bist_macro),
      .bist_busy    (slice_bist_busy[s]),
      .bist_done    (slice_bist_done[s]),
      .bist_fail    (slice_bist_fail[s]),
      .bist_record  (slice_bist_record[s]),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in[4*s+7:4*s+4]),
      .scan_out     (scan_out[4*s+7:4*s+4])
    );
  end

  // BIST returns
  // Every slice BIST output is registered at the slice's edge of the spine,
  // ahead of the OR and the record multiplexer across the slices, because the
  // slice sends them late in the cycle. The record needs no reset, since it
  // follows the slice's own record, which the same core reset clears.
  logic [SLICES-1:0] slice_bist_busy_q;
  logic [SLICES-1:0] slice_bist_done_q;
  logic [SLICES-1:0] slice_bist_fail_q;
  logic [SLICES-1:0][BIST_REC_BITS-1:0] slice_bist_record_q;

  for (genvar s = 0; s < SLICES; s++) begin : gen_bist_return
    always_ff @(posedge core_clk) begin
      if (!top_rst_n) begin
        slice_bist_busy_q[s] <= 1'b0;
        slice_bist_done_q[s] <= 1'b0;
        slice_bist_fail_q[s] <= 1'b0;
      end else begin
        slice_bist_busy_q[s] <= slice_bist_busy[s];
        slice_bist_done_q[s] <= slice_bist_done[s];
        slice_bist_fail_q[s] <= slice_bist_fail[s];
      end
    end

    always_ff @(posedge core_clk) begin
      slice_bist_record_q[s] <= slice_bist_record[s];
    end
  end

  // top chains are stitched in the netlist
  assign scan_out[3:0] = 4'd0;

  // warp crossbar, ending in the spine registers
  logic [SLICES-1:0] spine_valid;
  logic [SLICES-1:0][FLIT_BITS-1:0] spine_flit;
  logic [SLICES-1:0][TAG_BITS-1:0] spine_tag;
  logic [SLICES-1:0] port_credit;

  // Bit 143 of a flit is zero (interface, flit layout), and each slice
  // drives it from a tie cell, with no timing arc in its view. Carried into
  // the crossbar, slice 4's crossed 220 um of the spine unbuffered, with
  // 685 ps of slew at its eight entry registers (runs top-r13i and top-r14),
  // so the top sets the bit to zero at the crossbar's inputs.
  logic [SLICES-1:0][FLIT_BITS-1:0] xbar_in_flit;
  logic [SLICES-1:0] unused_flit_zero;

  for (genvar s = 0; s < SLICES; s++) begin : gen_flit_zero
    assign xbar_in_flit[s] = {1'b0, slice_warp_flit[s][FLIT_BITS-2:0]};
    assign unused_flit_zero[s] = slice_warp_flit[s][FLIT_BITS-1];
  end

  vbc_xbar u_xbar (
    .core_clk    (core_clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .in_valid    (slice_warp_valid),
    .in_flit     (xbar_in_flit),
    .in_tag      (slice_warp_tag),
    .in_credit   (slice_warp_credit),
    .spine_valid (spine_valid),
    .spine_flit  (spine_flit),
    .spine_tag   (spine_tag),
    .port_credit (port_credit)
  );

  // warp port registers, in the north strip beside each SE's pins
  for (genvar n = 0; n < SLICES; n++) begin : gen_warp
    vbc_warp_port u_port (
      .core_clk    (core_clk),
      .rst_n       (top_rst_n),
      .spine_valid (spine_valid[n]),
      .spine_flit  (spine_flit[n]),
      .spine_tag   (spine_tag[n]),
      .port_credit (port_credit[n]),
      .warp_valid  (warp_valid[n]),
      .warp_flit   (warp_flit[n*FLIT_BITS +: FLIT_BITS]),
      .warp_tag    (warp_tag[n*TAG_BITS +: TAG_BITS]),
      .warp_credit (warp_credit[n])
    );
  end

  // register handshake
  logic core_request;
  logic [11:2] core_addr;
  logic core_write;
  logic [31:0] core_wdata;
  logic core_acknowledge;
  logic core_busy;
  logic core_acknowledge_error;
  logic [31:0] core_rdata;
  logic [6:2] core_status;

  vbc_ahb_regs u_ahb_regs (
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr[11:2]),
    .ahb_htrans             (ahb_htrans[1]),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hresp              (ahb_hresp),
    .core_request           (core_request),
    .core_addr              (core_addr),
    .core_write             (core_write),
    .core_wdata             (core_wdata),
    .core_acknowledge       (core_acknowledge),
    .core_busy              (core_busy),
    .core_acknowledge_error (core_acknowledge_error),
    .core_rdata             (core_rdata),
    .core_rst_n             (top_rst_n),
    .core_status            (core_status)
  );

  // Bursts run as single transfers, and the address is word aligned.
  logic unused_ahb;

  assign unused_ahb = ^{ahb_haddr[31:12], ahb_haddr[1:0], ahb_hburst, ahb_hprot, ahb_htrans[0]};

  logic unused_scan;

  assign unused_scan = ^scan_in[3:0];

  // core registers
  logic frame_start;
  logic [7:0] screen_width;
  logic [1:0] screen_interleave;
  logic [15:0] frame_tiles;
  logic frame_ready;
  logic frame_done;
  logic [15:0] tiles_done;
  logic [15:0] flushes;
  logic table_take;
  logic [DRAW_BITS-1:0] table_addr;
  logic [31:0] table_data;
  logic table_ready;
  logic table_pending;
  logic reg_bist_start;
  logic [6:0] reg_bist_sel;
  logic [BIST_REC_BITS-1:0] reg_bist_record;
  logic reg_bist_busy;
  logic reg_bist_done;
  logic reg_bist_fail;

  vbc_core_regs u_core_regs (
    .core_clk          (core_clk),
    .rst_n             (top_rst_n),
    .request           (core_request),
    .request_addr      (core_addr),
    .request_write     (core_write),
    .request_wdata     (core_wdata),
    .acknowledge       (core_acknowledge),
    .busy              (core_busy),
    .acknowledge_error (core_acknowledge_error),
    .acknowledge_rdata (core_rdata),
    .status            (core_status),
    .frame_start       (frame_start),
    .screen_width      (screen_width),
    .screen_interleave (screen_interleave),
    .frame_tiles       (frame_tiles),
    .frame_ready       (frame_ready),
    .frame_done        (frame_done),
    .tiles_done        (tiles_done),
    .flushes           (flushes),
    .dtw_take          (table_take),
    .dtw_addr          (table_addr),
    .dtw_data          (table_data),
    .dtw_ready         (table_ready),
    .dtw_pending       (table_pending),
    .bist_select       (bist_select),
    .bist_start        (reg_bist_start),
    .bist_sel          (reg_bist_sel),
    .bist_record       (reg_bist_record),
    .bist_busy         (reg_bist_busy),
    .bist_done         (reg_bist_done),
    .bist_fail         (reg_bist_fail)
  );

  // tile distributor
  vbc_tile_dist u_tile_dist (
    .core_clk          (core_clk),
    .rst_n             (top_rst_n),
    .frame_start       (frame_start),
    .screen_width      (screen_width),
    .screen_interleave (screen_interleave),
    .frame_tiles       (frame_tiles),
    .frame_ready       (frame_ready),
    .frame_done        (frame_done),
    .tiles_done        (tiles_done),
    .flushes           (flushes),
    .tile_take         (tile_take),
    .tile_done         (tile_done),
    .sts_flush         (sts_flush),
    .tile_x            (tile_x),
    .tile_y            (tile_y)
  );

  // draw-table and BIST start broadcast
  logic test_bist_start;

  vbc_dt_bcast u_dt_bcast (
    .core_clk     (core_clk),
    .rst_n        (top_rst_n),
    .take         (table_take),
    .take_addr    (table_addr),
    .take_data    (table_data),
    .ready        (table_ready),
    .pending      (table_pending),
    .bist_request (test_bist_start),
    .dtw_valid    (dtw_valid),
    .dtw_addr     (dtw_addr),
    .dtw_data     (dtw_data),
    .dtw_pending  (dtw_pending),
    .bist_start   (slice_bist_start),
    .bist_busy    (slice_bist_busy_q)
  );

  // test controller
  vbc_test_ctrl u_test_ctrl (
    .tck               (tck),
    .trst_n            (trst_n),
    .tap_tms           (tap_tms),
    .tap_tdi           (tap_tdi),
    .tap_tdo           (tap_tdo),
    .test_mode         (test_mode),
    .bist_select       (bist_select),
    .core_clk          (core_clk),
    .core_rst_n        (top_rst_n),
    .reg_bist_start    (reg_bist_start),
    .reg_bist_sel      (reg_bist_sel),
    .reg_bist_record   (reg_bist_record),
    .reg_bist_busy     (reg_bist_busy),
    .reg_bist_done     (reg_bist_done),
    .reg_bist_fail     (reg_bist_fail),
    .bist_start        (test_bist_start),
    .bist_macro        (bist_macro),
    .slice_bist_busy   (slice_bist_busy_q),
    .slice_bist_done   (slice_bist_done_q),
    .slice_bist_fail   (slice_bist_fail_q),
    .slice_bist_record (slice_bist_record_q)
  );

endmodule
