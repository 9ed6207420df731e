// AHB-Lite slave: local registers and the hclk side of the core register handshake.
// ID and STATUS answer with no wait state. A core register access raises one
// request with the address, write flag and write data held beside it, and the
// data phase waits with hreadyout low until the synchronized acknowledge returns.
// A new request waits until the core side is idle as well, because after
// hresetn the core may still be serving the request that the reset cut off.
// A core access made while the core domain is seen in reset, cut off by a core
// reset, or answered with the core's error flag gets a two-cycle ERROR and sets
// STATUS.abort.
module vbc_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic [1:1]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        core_request,
  output logic [11:2] core_addr,
  output logic        core_write,
  output logic [31:0] core_wdata,
  input  logic        core_acknowledge,
  input  logic        core_busy,
  input  logic        core_acknowledge_error,
  input  logic [31:0] core_rdata,

  input  logic        core_rst_n,
  input  logic [6:2]  core_status
);

  localparam logic [31:0] ID_VALUE = 32'h5642_4301;

  // word addresses
  localparam logic [11:2] WORD_ID = 10'h000;
  localparam logic [11:2] WORD_STATUS = 10'h001;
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

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ERROR_FIRST,
    STATE_ERROR_LAST,
    STATE_CORE_START,
    STATE_CORE_WAIT
  } ahb_state_e;

  ahb_state_e state;

  logic core_running;
  logic acknowledge_sync;
  logic busy_sync;
  logic request_free;
  logic [6:2] status_sync;

  logic transfer;
  logic word_size;
  logic core_target;
  logic accepting;
  logic core_refused;
  logic core_cut_off;
  logic core_error;

  logic phase_write;
  logic [11:2] phase_addr;
  logic status_write;
  logic abort;
  logic abort_visible;
  logic [31:0] local_rdata;

  // core domain into hclk
  // None of these synchronizers is reset by hresetn, so that they show the
  // core domain's real state in the first cycle after hresetn is released.
  vbc_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  vbc_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_acknowledge),
    .q     (acknowledge_sync)
  );

  vbc_sync u_busy_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_busy),
    .q     (busy_sync)
  );

  for (genvar index = 2; index <= 6; index++) begin : gen_status_sync
    vbc_sync u_sync (
      .clk   (hclk),
      .rst_n (1'b1),
      .d     (core_status[index]),
      .q     (status_sync[index])
    );
  end

  // address phase decode
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word_size = ahb_hsize == 3'b010;
  assign accepting = state == STATE_IDLE || state == STATE_ERROR_LAST;
  assign request_free = !acknowledge_sync && !busy_sync;

  always_comb begin
    case (ahb_haddr)
      WORD_FRAME_CTRL,
      WORD_SCREEN,
      WORD_FRAME_TILES,
      WORD_TILES_DONE,
      WORD_FLUSHES,
      WORD_BIST_CTRL,
      WORD_BIST_SEL,
      WORD_BIST_REC0,
      WORD_BIST_REC1,
      WORD_BIST_REC2: core_target = 1'b1;
      default: core_target = ahb_haddr[11:10] == 2'b01;
    endcase
  end

  // abort causes
  assign core_refused = accepting && transfer && word_size && core_target && !core_running;
  assign core_cut_off = (state == STATE_CORE_START || (state == STATE_CORE_WAIT && !acknowledge_sync)) && !core_running;
  assign core_error = state == STATE_CORE_WAIT && acknowledge_sync && core_acknowledge_error;

  // local read data
  // A STATUS read right behind a STATUS write sees the cleared abort bit.
  assign abort_visible = abort && !(status_write && ahb_hwdata[1]);

  always_comb begin
    case (ahb_haddr)
      WORD_ID: local_rdata = ID_VALUE;
      WORD_STATUS: local_rdata = {25'd0, status_sync, abort_visible, !core_running};
      default: local_rdata = 32'd0;
    endcase
  end

  // transfer state
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      core_request <= 1'b0;
      status_write <= 1'b0;
    end else begin
      status_write <= 1'b0;

      case (state)
        STATE_IDLE,
        STATE_ERROR_LAST: begin
          state <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          ahb_hrdata <= 32'd0;
          if (transfer) begin
            if (!word_size || core_refused) begin
              state <= STATE_ERROR_FIRST;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (core_target) begin
              state <= STATE_CORE_START;
              ahb_hreadyout <= 1'b0;
            end else if (ahb_hwrite) begin
              status_write <= ahb_haddr == WORD_STATUS;
            end else begin
              ahb_hrdata <= local_rdata;
            end
          end
        end

        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end

        STATE_CORE_START: begin
          if (core_cut_off) begin
            state <= STATE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (request_free) begin
            state <= STATE_CORE_WAIT;
            core_request <= 1'b1;
          end
        end

        STATE_CORE_WAIT: begin
          if (core_error) begin
            state <= STATE_ERROR_FIRST;
            core_request <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (acknowledge_sync) begin
            state <= STATE_IDLE;
            core_request <= 1'b0;
            ahb_hreadyout <= 1'b1;
            if (!phase_write) begin
              ahb_hrdata <= core_rdata;
            end
          end else if (core_cut_off) begin
            state <= STATE_ERROR_FIRST;
            core_request <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // address phase capture
  always_ff @(posedge hclk) begin
    if (accepting && transfer) begin
      phase_addr <= ahb_haddr;
      phase_write <= ahb_hwrite;
    end
  end

  // Held words change only when the request rises, because a request cut
  // short by hresetn may still be sampled by the core domain.
  always_ff @(posedge hclk) begin
    if (state == STATE_CORE_START && !core_cut_off && request_free) begin
      core_addr <= phase_addr;
      core_write <= phase_write;
      core_wdata <= ahb_hwdata;
    end
  end

  // STATUS.abort
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      abort <= 1'b0;
    end else if (core_refused || core_cut_off || core_error) begin
      abort <= 1'b1;
    end else if (status_write && ahb_hwdata[1]) begin
      abort <= 1'b0;
    end
  end

endmodule
