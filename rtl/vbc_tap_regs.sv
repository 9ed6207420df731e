// TAP instruction and data registers, and the tck side of the BIST handshakes.
// One shift register serves every data register, with TDI entering at the
// top bit of the selected length. The update registers load on the falling
// edge of tck in Update-IR or Update-DR, as IEEE 1149.1 has them. A BIST start
// and a new BIST selection each go to the core as a four-phase request, and
// the result word is sampled from a core-domain holding register at Capture-DR.
module vbc_tap_regs
  import vbc_pkg::*;
(
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tdi,
  output logic       tdo,

  input  logic       test_logic_reset,
  input  logic       capture_dr,
  input  logic       shift_dr,
  input  logic       update_dr,
  input  logic       capture_ir,
  input  logic       shift_ir,
  input  logic       update_ir,

  output logic       test_mode,
  output logic       bist_select,

  output logic       start_request,
  input  logic       start_ack,
  output logic       select_request,
  output logic [6:0] select_word,
  input  logic       select_ack,
  input  logic [BIST_REC_BITS+2:0] result
);

  localparam int DR_BITS = BIST_REC_BITS + 3;

  // instruction codes
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] SCAN_CFG = 4'b0010;
  localparam logic [3:0] BIST_START = 4'b0011;
  localparam logic [3:0] BIST_SEL = 4'b0100;
  localparam logic [3:0] BIST_RESULT = 4'b0101;

  localparam logic [31:0] ID_CODE = 32'h1A7C_0A03;

  // instruction register
  logic [3:0] ir_q;
  logic [3:0] instruction_q;

  always_ff @(posedge tck) begin
    if (capture_ir) begin
      ir_q <= 4'b0001;
    end else if (shift_ir) begin
      ir_q <= {tdi, ir_q[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_q <= IDCODE;
    end else if (test_logic_reset) begin
      instruction_q <= IDCODE;
    end else if (update_ir) begin
      instruction_q <= ir_q;
    end
  end

  // data register length and capture value
  logic                test_mode_q;
  logic                bist_select_q;
  logic [6:0]          tap_select_q;
  logic [5:0]          tdi_position;
  logic [DR_BITS-1:0]  dr_capture;

  always_comb begin
    case (instruction_q)
      IDCODE: begin
        tdi_position = 6'd31;
        dr_capture = DR_BITS'(ID_CODE);
      end
      SCAN_CFG: begin
        tdi_position = 6'd1;
        dr_capture = DR_BITS'({bist_select_q, test_mode_q});
      end
      BIST_SEL: begin
        tdi_position = 6'd6;
        dr_capture = DR_BITS'(tap_select_q);
      end
      // The result word is held in a core-domain register that changes only
      // when the run status or a record changes, so we sample it directly.
      BIST_RESULT: begin
        tdi_position = 6'(DR_BITS - 1);
        dr_capture = result;
      end
      default: begin
        tdi_position = 6'd0;
        dr_capture = '0;
      end
    endcase
  end

  // data shift register
  logic [DR_BITS-1:0] dr_q;
  logic [DR_BITS-1:0] dr_shifted;

  always_comb begin
    dr_shifted = {1'b0, dr_q[DR_BITS-1:1]};
    dr_shifted[tdi_position] = tdi;
  end

  always_ff @(posedge tck) begin
    if (capture_dr) begin
      dr_q <= dr_capture;
    end else if (shift_dr) begin
      dr_q <= dr_shifted;
    end
  end

  // TDO on the falling edge
  logic tdo_q;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (shift_ir) begin
      tdo_q <= ir_q[0];
    end else if (shift_dr) begin
      tdo_q <= dr_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

  // scan configuration
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode_q <= 1'b0;
      bist_select_q <= 1'b0;
    end else if (test_logic_reset) begin
      test_mode_q <= 1'b0;
      bist_select_q <= 1'b0;
    end else if (update_dr && (instruction_q == SCAN_CFG)) begin
      test_mode_q <= dr_q[0];
      bist_select_q <= dr_q[1];
    end
  end

  assign test_mode = test_mode_q;
  assign bist_select = bist_select_q;

  // acknowledges from the core
  // These synchronizers have no reset, because trst_n is an asynchronous
  // reset everywhere else in this domain. They follow the core within two
  // tck edges, and a new request waits until the acknowledge is seen low.
  logic start_ack_seen;
  logic select_ack_seen;

  vbc_sync u_start_ack_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (start_ack),
    .q     (start_ack_seen)
  );

  vbc_sync u_select_ack_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (select_ack),
    .q     (select_ack_seen)
  );

  // BIST start request
  // The request is itself the update register of BIST_START. It falls on the
  // falling edge after the acknowledge has been seen.
  logic start_request_q;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_request_q <= 1'b0;
    end else if (start_ack_seen) begin
      start_request_q <= 1'b0;
    end else if (update_dr && (instruction_q == BIST_START) && dr_q[0]) begin
      start_request_q <= 1'b1;
    end
  end

  assign start_request = start_request_q;

  // BIST selection request
  logic       select_pending_q;
  logic       select_request_q;
  logic [6:0] select_word_q;
  logic       select_update;
  logic       select_idle;

  assign select_update = update_dr && (instruction_q == BIST_SEL);
  assign select_idle = !select_request_q && !select_ack_seen;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_select_q <= '0;
    end else if (select_update) begin
      tap_select_q <= dr_q[6:0];
    end
  end

  // A selection waits here until the previous handshake has ended, so the
  // word never changes while the core may sample it. The pending flag comes
  // out of reset set, so the core learns the cleared selection as well.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      select_pending_q <= 1'b1;
    end else if (select_update) begin
      select_pending_q <= 1'b1;
    end else if (select_idle) begin
      select_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      select_request_q <= 1'b0;
      select_word_q <= '0;
    end else if (select_ack_seen) begin
      select_request_q <= 1'b0;
    end else if (select_pending_q && select_idle) begin
      select_request_q <= 1'b1;
      select_word_q <= tap_select_q;
    end
  end

  assign select_request = select_request_q;
  assign select_word = select_word_q;

endmodule
