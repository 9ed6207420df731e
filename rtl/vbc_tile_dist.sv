// Tile distributor: the next tile coordinates of every slice and the frame counters.
// Tile n = y*W + x goes to slice (n >> k) & 7, so slice s walks runs of 2**k tiles
// that start at tile s*2**k and are 8*2**k tiles apart. After each tile_take the
// slice's tile number is advanced by 1, or by 7*2**k + 1 at the end of a run, and
// the new column is divided by W with a 9-step restoring division. The next
// coordinates reach the slice 12 cycles after the edge that samples tile_take.
module vbc_tile_dist
  import vbc_pkg::*;
(
  input  logic                                     core_clk,
  input  logic                                     rst_n,

  input  logic                                     frame_start,
  input  logic [7:0]                               screen_width,
  input  logic [1:0]                               screen_interleave,
  input  logic [15:0]                              frame_tiles,
  output logic                                     frame_ready,
  output logic                                     frame_done,
  output logic [15:0]                              tiles_done,
  output logic [15:0]                              flushes,

  input  logic [SLICES-1:0]                        tile_take,
  input  logic [SLICES-1:0]                        tile_done,
  input  logic [SLICES-1:0]                        sts_flush,
  output logic [SLICES-1:0][TILE_COORD_BITS-1:0]   tile_x,
  output logic [SLICES-1:0][TILE_COORD_BITS-1:0]   tile_y
);

  localparam int DIVIDE_STEPS = 9;

  // frame shape, latched at frame start
  logic [8:0] width;
  logic [1:0] interleave;
  logic [2:0] run_last;
  logic [8:0] run_skip;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      width <= 9'd256;
      interleave <= 2'd0;
    end else if (frame_start) begin
      width <= {screen_width == 8'd0, screen_width};
      interleave <= screen_interleave;
    end
  end

  assign run_last = 3'((4'd1 << interleave) - 4'd1);
  assign run_skip = (9'd7 << interleave) + 9'd1;

  // per-slice sequence
  logic [SLICES-1:0] dividing;

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    logic take_q;
    logic [2:0] run_position;
    logic [7:0] column;
    logic [7:0] row;
    logic [8:0] dividend;
    logic [7:0] remainder;
    logic [7:0] quotient;
    logic [3:0] steps_left;
    logic [8:0] trial;
    logic fits;

    assign trial = {remainder, dividend[8]};
    assign fits = trial >= width;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        take_q <= 1'b0;
      end else begin
        take_q <= tile_take[slice];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        run_position <= 3'd0;
        column <= 8'(slice);
        row <= 8'd0;
        dividing[slice] <= 1'b0;
      end else if (frame_start) begin
        run_position <= 3'd0;
        row <= 8'd0;
        dividend <= 9'(slice) << screen_interleave;
        remainder <= 8'd0;
        steps_left <= 4'(DIVIDE_STEPS);
        dividing[slice] <= 1'b1;
      end else if (dividing[slice]) begin
        if (steps_left == 4'd0) begin
          column <= remainder;
          row <= row + quotient;
          dividing[slice] <= 1'b0;
        end else begin
          remainder <= 8'(fits ? trial - width : trial);
          quotient <= {quotient[6:0], fits};
          dividend <= {dividend[7:0], 1'b0};
          steps_left <= steps_left - 4'd1;
        end
      end else if (take_q) begin
        if (run_position == run_last) begin
          run_position <= 3'd0;
          dividend <= {1'b0, column} + run_skip;
        end else begin
          run_position <= run_position + 3'd1;
          dividend <= {1'b0, column} + 9'd1;
        end
        remainder <= 8'd0;
        steps_left <= 4'(DIVIDE_STEPS);
        dividing[slice] <= 1'b1;
      end
    end

    // coordinate registers, placed at the slice
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        tile_x[slice] <= 8'(slice);
        tile_y[slice] <= 8'd0;
      end else begin
        tile_x[slice] <= column;
        tile_y[slice] <= row;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_ready <= 1'b1;
    end else begin
      frame_ready <= !frame_start && dividing == '0;
    end
  end

  // frame counters
  logic [SLICES-1:0] done_q;
  logic [SLICES-1:0] flush_q;
  logic [3:0] done_count;
  logic [3:0] flush_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_q <= '0;
      flush_q <= '0;
    end else begin
      done_q <= tile_done;
      flush_q <= sts_flush;
    end
  end

  always_comb begin
    done_count = 4'd0;
    flush_count = 4'd0;
    for (int slice = 0; slice < SLICES; slice++) begin
      done_count = done_count + 4'(done_q[slice]);
      flush_count = flush_count + 4'(flush_q[slice]);
    end
  end

  logic frame_active;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tiles_done <= 16'd0;
      flushes <= 16'd0;
      frame_active <= 1'b0;
      frame_done <= 1'b0;
    end else if (frame_start) begin
      tiles_done <= 16'd0;
      flushes <= 16'd0;
      frame_active <= 1'b1;
      frame_done <= 1'b0;
    end else begin
      tiles_done <= tiles_done + 16'(done_count);
      flushes <= flushes + 16'(flush_count);
      if (frame_active && tiles_done >= frame_tiles) begin
        frame_active <= 1'b0;
        frame_done <= 1'b1;
      end
    end
  end

endmodule
