// Test controller: TAP in the tck domain and BIST control in the core domain
module vbc_test_ctrl
  import vbc_pkg::*;
(
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tap_tms,
  input  logic                  tap_tdi,
  output logic                  tap_tdo,

  output logic                  test_mode,
  output logic                  bist_select,

  input  logic                  core_clk,
  input  logic                  core_rst_n,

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

  logic                     test_logic_reset;
  logic                     capture_dr;
  logic                     shift_dr;
  logic                     update_dr;
  logic                     capture_ir;
  logic                     shift_ir;
  logic                     update_ir;

  logic                     start_request;
  logic                     start_ack;
  logic                     select_request;
  logic [6:0]               select_word;
  logic                     select_ack;
  logic [BIST_REC_BITS+2:0] tap_result;

  vbc_tap_fsm u_tap_fsm (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tap_tms),
    .test_logic_reset (test_logic_reset),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr),
    .capture_ir       (capture_ir),
    .shift_ir         (shift_ir),
    .update_ir        (update_ir)
  );

  vbc_tap_regs u_tap_regs (
    .tck              (tck),
    .trst_n           (trst_n),
    .tdi              (tap_tdi),
    .tdo              (tap_tdo),
    .test_logic_reset (test_logic_reset),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr),
    .capture_ir       (capture_ir),
    .shift_ir         (shift_ir),
    .update_ir        (update_ir),
    .test_mode        (test_mode),
    .bist_select      (bist_select),
    .start_request    (start_request),
    .start_ack        (start_ack),
    .select_request   (select_request),
    .select_word      (select_word),
    .select_ack       (select_ack),
    .result           (tap_result)
  );

  vbc_bist_ctrl u_bist_ctrl (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .start_request     (start_request),
    .start_ack         (start_ack),
    .select_request    (select_request),
    .select_word       (select_word),
    .select_ack        (select_ack),
    .tap_result        (tap_result),
    .reg_bist_start    (reg_bist_start),
    .reg_bist_sel      (reg_bist_sel),
    .reg_bist_record   (reg_bist_record),
    .reg_bist_busy     (reg_bist_busy),
    .reg_bist_done     (reg_bist_done),
    .reg_bist_fail     (reg_bist_fail),
    .bist_start        (bist_start),
    .bist_macro        (bist_macro),
    .slice_bist_busy   (slice_bist_busy),
    .slice_bist_done   (slice_bist_done),
    .slice_bist_fail   (slice_bist_fail),
    .slice_bist_record (slice_bist_record)
  );

endmodule
