// Draw-table write and BIST start broadcast to the slices.
// A write taken from the register side is held here and launched to all eight
// slices through one register per slice, which is placed near its slice. Only
// one write or BIST start is in flight at a time, and a launch waits until
// every slice has reported the previous one finished. A BIST start that meets
// a held write goes first, and the write is applied after the run.
module vbc_dt_bcast
  import vbc_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,

  input  logic                              take,
  input  logic [DRAW_BITS-1:0]              take_addr,
  input  logic [31:0]                       take_data,
  output logic                              ready,
  output logic                              pending,

  input  logic                              bist_request,

  output logic [SLICES-1:0]                 dtw_valid,
  output logic [SLICES-1:0][DRAW_BITS-1:0]  dtw_addr,
  output logic [SLICES-1:0][31:0]           dtw_data,
  input  logic [SLICES-1:0]                 dtw_pending,

  output logic [SLICES-1:0]                 bist_start,
  input  logic [SLICES-1:0]                 bist_busy
);

  // Launch to first sight of the slices' dtw_pending takes three cycles (slice
  // register, slice flop, return register) and of bist_busy four, because the
  // top registers every BIST output at its slice first. The wait ignores
  // those returns for one cycle more than that.
  localparam int WRITE_GUARD_CYCLES = 4;
  localparam int START_GUARD_CYCLES = 5;

  logic write_held;
  logic [DRAW_BITS-1:0] held_addr;
  logic [31:0] held_data;
  logic start_held;

  logic write_wait;
  logic bist_wait;
  logic [2:0] guard;
  logic slice_pending_any;
  logic slice_busy_any;

  logic idle;
  logic launch_start;
  logic launch_write;

  assign ready = !write_held;
  assign pending = write_held || write_wait;

  // returns from the slices
  // keep stops synthesis from merging slice_busy_any with the equal busy
  // register of the test controller, whose readers sit at the west end, far
  // from the launch logic.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_pending_any <= 1'b0;
      slice_busy_any <= 1'b0;
    end else begin
      slice_pending_any <= |dtw_pending;
      slice_busy_any <= |bist_busy;
    end
  end

  // launch choice
  assign idle = !write_wait && !bist_wait && !slice_busy_any;
  assign launch_start = idle && start_held;
  assign launch_write = idle && !start_held && write_held;

  // held requests
  // A start that arrives while another is held or running is dropped,
  // as the slices would ignore it while busy.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_held <= 1'b0;
      start_held <= 1'b0;
    end else begin
      if (take) begin
        write_held <= 1'b1;
      end else if (launch_write) begin
        write_held <= 1'b0;
      end

      if (bist_request && !start_held && !bist_wait) begin
        start_held <= 1'b1;
      end else if (launch_start) begin
        start_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      held_addr <= take_addr;
      held_data <= take_data;
    end
  end

  // in-flight tracking
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_wait <= 1'b0;
      bist_wait <= 1'b0;
      guard <= 3'd0;
    end else begin
      if (guard != 3'd0) begin
        guard <= guard - 3'd1;
      end

      if (write_wait && guard == 3'd0 && !slice_pending_any) begin
        write_wait <= 1'b0;
      end

      if (bist_wait && guard == 3'd0 && !slice_busy_any) begin
        bist_wait <= 1'b0;
      end

      if (launch_start) begin
        bist_wait <= 1'b1;
        guard <= 3'(START_GUARD_CYCLES);
      end

      if (launch_write) begin
        write_wait <= 1'b1;
        guard <= 3'(WRITE_GUARD_CYCLES);
      end
    end
  end

  // slice registers
  // keep stops synthesis from merging the eight equal copies, each of which
  // is placed at its own slice.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        dtw_valid[slice] <= 1'b0;
        bist_start[slice] <= 1'b0;
      end else begin
        dtw_valid[slice] <= launch_write;
        bist_start[slice] <= launch_start;
      end
    end

    // held words change only at a take, which never falls in the launch cycle
    (* keep *)
    always_ff @(posedge core_clk) begin
      dtw_addr[slice] <= held_addr;
      dtw_data[slice] <= held_data;
    end
  end

endmodule
