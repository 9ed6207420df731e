// Core side of the register handshake and the core-domain registers.
// A new request is executed once from the held address and data words, and the
// acknowledge then stays high with the read data until the request falls. A
// request still up when the core reset ends is answered with the error flag
// instead. Draw-table writes and frame starts are acknowledged only once the
// broadcast unit or the tile distributor has taken them, and a draw-table
// write is refused with the error flag while the TAP holds the BIST select.
// The busy flag tells the hclk side that a request is still being served.
module vbc_core_regs
  import vbc_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,

  input  logic                     request,
  input  logic [11:2]              request_addr,
  input  logic                     request_write,
  input  logic [31:0]              request_wdata,
  output logic                     acknowledge,
  output logic                     acknowledge_error,
  output logic [31:0]              acknowledge_rdata,
  output logic                     busy,

  output logic [6:2]               status,

  output logic                     frame_start,
  output logic [7:0]               screen_width,
  output logic [1:0]               screen_interleave,
  output logic [15:0]              frame_tiles,
  input  logic                     frame_ready,
  input  logic                     frame_done,
  input  logic [15:0]              tiles_done,
  input  logic [15:0]              flushes,

  output logic                     dtw_take,
  output logic [DRAW_BITS-1:0]     dtw_addr,
  output logic [31:0]              dtw_data,
  input  logic                     dtw_ready,
  input  logic                     dtw_pending,

  input  logic                     bist_select,

  output logic                     bist_start,
  output logic [6:0]               bist_sel,
  input  logic [BIST_REC_BITS-1:0] bist_record,
  input  logic                     bist_busy,
  input  logic                     bist_done,
  input  logic                     bist_fail
);

  // word addresses
  localparam logic [11:2] WORD_FRAME_CTRL = 10'h004;
  localparam logic [11:2] WORD_SCREEN = 10'h005;
  localparam logic [11:2] WORD_FRAME_TILES = 10'h006;
  localparam logic [11:2] WORD_TILES_DONE = 10'h007;
  localparam logic [11:2] WORD_FLUSHES = 10'h008;
  localparam logic [11:2] WORD_BIST_CTRL = 10'h00C;
  localparam logic [11:2] WORD_BIST_SEL = 10'h00D;
  localparam logic [11:2] WORD_BIST_REC0 = 10'h00E;
  localparam logic [11:2] WORD_BIST_REC1 = 10'h00F;
  localparam logic [11:2] WORD_BIST_REC2 = 10'h010;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT_TABLE,
    STATE_WAIT_FRAME,
    STATE_ACKNOWLEDGE
  } core_state_e;

  core_state_e state;

  logic request_sync;
  logic request_seen;
  logic request_new;
  logic request_stale;
  logic table_write;
  logic [31:0] read_value;

  vbc_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // The previous-request flop also follows the synchronizer during reset, so
  // a request that was raised before the reset ended is never executed.
  always_ff @(posedge core_clk) begin
    request_seen <= request_sync;
  end

  assign request_new = request_sync && !request_seen;
  assign table_write = request_write && request_addr[11:10] == 2'b01;

  // BIST select from the TAP
  // While it is high every memory wrapper is on its BIST path and a slice
  // would drop the write, so the write is refused at the hand-off instead.
  logic bist_select_seen;

  vbc_sync u_bist_select_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (bist_select),
    .q     (bist_select_seen)
  );

  // register read mux
  always_comb begin
    case (request_addr)
      WORD_SCREEN: read_value = {22'd0, screen_interleave, screen_width};
      WORD_FRAME_TILES: read_value = {16'd0, frame_tiles};
      WORD_TILES_DONE: read_value = {16'd0, tiles_done};
      WORD_FLUSHES: read_value = {16'd0, flushes};
      WORD_BIST_SEL: read_value = {25'd0, bist_sel};
      WORD_BIST_REC0: read_value = {20'd0, bist_record[11:0]};
      WORD_BIST_REC1: read_value = bist_record[43:12];
      WORD_BIST_REC2: read_value = {30'd0, bist_record[45:44]};
      default: read_value = 32'd0;
    endcase
  end

  // draw-table hand-off
  assign dtw_take = state == STATE_WAIT_TABLE && dtw_ready && !bist_select_seen;
  assign dtw_addr = request_addr[9:2];
  assign dtw_data = request_wdata;

  // request execution
  // The read data word keeps its value through a core reset, because the hclk
  // side may still take it behind an acknowledge that the reset cut short.
  // busy is high exactly while the state is not idle, from a flop of its own
  // because it crosses into hclk.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      acknowledge_error <= 1'b0;
      request_stale <= request_sync;
      frame_start <= 1'b0;
      bist_start <= 1'b0;
      screen_width <= 8'd0;
      screen_interleave <= 2'd0;
      frame_tiles <= 16'd0;
      bist_sel <= 7'd0;
    end else begin
      frame_start <= 1'b0;
      bist_start <= 1'b0;

      case (state)
        STATE_IDLE: begin
          acknowledge_error <= 1'b0;
          if (request_stale) begin
            request_stale <= 1'b0;
            if (request_sync) begin
              state <= STATE_ACKNOWLEDGE;
              busy <= 1'b1;
              acknowledge <= 1'b1;
              acknowledge_error <= 1'b1;
              acknowledge_rdata <= 32'd0;
            end
          end else if (request_new) begin
            state <= STATE_ACKNOWLEDGE;
            busy <= 1'b1;
            acknowledge <= 1'b1;
            acknowledge_rdata <= request_write ? 32'd0 : read_value;
            if (table_write) begin
              state <= STATE_WAIT_TABLE;
              acknowledge <= 1'b0;
            end else if (request_write) begin
              case (request_addr)
                WORD_FRAME_CTRL: begin
                  if (request_wdata[0]) begin
                    frame_start <= 1'b1;
                    state <= STATE_WAIT_FRAME;
                    acknowledge <= 1'b0;
                  end
                end
                WORD_SCREEN: begin
                  screen_width <= request_wdata[7:0];
                  screen_interleave <= request_wdata[9:8];
                end
                WORD_FRAME_TILES: frame_tiles <= request_wdata[15:0];
                WORD_BIST_CTRL: bist_start <= request_wdata[0];
                WORD_BIST_SEL: bist_sel <= request_wdata[6:0];
                default: ;
              endcase
            end
          end
        end

        STATE_WAIT_TABLE: begin
          if (bist_select_seen) begin
            state <= STATE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
            acknowledge_error <= 1'b1;
          end else if (dtw_take) begin
            state <= STATE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end

        // frame_ready still shows the old frame in the cycle of the start pulse
        STATE_WAIT_FRAME: begin
          if (!frame_start && frame_ready) begin
            state <= STATE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end

        STATE_ACKNOWLEDGE: begin
          if (!request_sync) begin
            state <= STATE_IDLE;
            busy <= 1'b0;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= STATE_IDLE;
          busy <= 1'b0;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // status into hclk
  // Bit 6 rises on the hand-off edge itself, together with the acknowledge, so
  // that a STATUS read after the write completes never misses the pending write.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status <= 5'd0;
    end else begin
      status[2] <= bist_busy;
      status[3] <= bist_done;
      status[4] <= bist_fail;
      status[5] <= frame_done;
      status[6] <= dtw_take || dtw_pending;
    end
  end

endmodule
