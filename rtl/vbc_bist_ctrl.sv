// Core side of BIST control: starts the slice engines and collects records.
// Starts come from the AHB path as a pulse and from the TAP as a four-phase
// request and go on to the broadcast unit, which holds one start and drops
// every other until that run has ended. bist_macro alternates between the AHB
// and the TAP selection, two cycles each, and each reader's record is
// captured into its own holding register.
module vbc_bist_ctrl
  import vbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start_request,
  output logic                  start_ack,
  input  logic                  select_request,
  input  logic [6:0]            select_word,
  output logic                  select_ack,
  output logic [BIST_REC_BITS+2:0] tap_result,

  input  logic                  reg_bist_start,
  input  logic [6:0]            reg_bist_sel,
  output logic [BIST_REC_BITS-1:0] reg_bist_record,
  output logic                  reg_bist_busy,
  output logic                  reg_bist_done,
  output logic                  reg_bist_fail,

  output logic                  bist_start,
  output logic [3:0]            bist_macro,
  input  logic [SLICES-1:0]     slice_bist_busy,
  input  logic [SLICES-1:0]     slice_bist_done,
  input  logic [SLICES-1:0]     slice_bist_fail,
  input  logic [SLICES*BIST_REC_BITS-1:0] slice_bist_record
);

  // TAP requests
  // The request synchronizers and their previous-value flops run through the
  // core reset on purpose. A request that rises during reset is absorbed and
  // acknowledged, so it never starts a run once the reset ends.
  logic start_synced;
  logic start_seen_q;
  logic select_synced;
  logic select_seen_q;
  logic tap_start;
  logic select_rise;

  vbc_sync u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_request),
    .q     (start_synced)
  );

  vbc_sync u_select_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (select_request),
    .q     (select_synced)
  );

  always_ff @(posedge clk) begin
    start_seen_q <= start_synced;
    select_seen_q <= select_synced;
  end

  assign start_ack = start_seen_q;
  assign select_ack = select_seen_q;
  assign tap_start = start_synced && !start_seen_q;
  assign select_rise = select_synced && !select_seen_q;

  // TAP selection, kept through a core reset
  logic [6:0] tap_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n || select_rise) begin
      tap_select_q <= select_word;
    end
  end

  // start pulse
  // Starts are not checked against the slices' busy here, which comes back
  // too late to cover the first cycles of a run. The broadcast unit drops
  // every start that meets one already taken.
  logic start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= tap_start || reg_bist_start;
    end
  end

  assign bist_start = start_q;

  // run status
  logic busy_q;
  logic done_q;
  logic fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      busy_q <= |slice_bist_busy;
      done_q <= &slice_bist_done;
      fail_q <= |slice_bist_fail;
    end
  end

  assign reg_bist_busy = busy_q;
  assign reg_bist_done = done_q;
  assign reg_bist_fail = fail_q;

  // record selection
  // bist_macro shows the AHB selection in phases 1 and 2 and the TAP
  // selection in phases 3 and 0. A record arrives three cycles after
  // bist_macro (two in the slice and one in the top's return register), so a
  // holding register takes it three phases after its selection started, in
  // phase 0 for AHB and in phase 2 for the TAP.
  logic [1:0] phase_q;
  logic [3:0] macro_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= '0;
      macro_q <= '0;
    end else begin
      phase_q <= phase_q + 2'd1;
      if (phase_q[1]) begin
        macro_q <= tap_select_q[3:0];
      end else begin
        macro_q <= reg_bist_sel[3:0];
      end
    end
  end

  assign bist_macro = macro_q;

  // holding registers
  // busy, done and fail pass the same return register as the record, so a
  // TAP word that shows done always holds the final record.
  logic [BIST_REC_BITS-1:0] ahb_record_q;
  logic [BIST_REC_BITS+2:0] tap_result_q;
  logic [BIST_REC_BITS-1:0] ahb_slice_record;
  logic [BIST_REC_BITS-1:0] tap_slice_record;

  assign ahb_slice_record = slice_bist_record[reg_bist_sel[6:4] * BIST_REC_BITS +: BIST_REC_BITS];
  assign tap_slice_record = slice_bist_record[tap_select_q[6:4] * BIST_REC_BITS +: BIST_REC_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_record_q <= '0;
      tap_result_q <= '0;
    end else begin
      if (phase_q == 2'd0) begin
        ahb_record_q <= ahb_slice_record;
      end
      if (phase_q == 2'd2) begin
        tap_result_q <= {tap_slice_record, fail_q, done_q, busy_q};
      end
    end
  end

  assign reg_bist_record = ahb_record_q;
  assign tap_result = tap_result_q;

endmodule
