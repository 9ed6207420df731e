// Shader-engine input buffer with its credit return
module vbc_tb_se
  import vbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flit_valid,
  input  int   drain_percent,
  input  int   credit_delay,
  input  bit   credit_in_reset,
  output logic credit,
  output int   in_flight,
  output int   overruns
);

  // edge at which each held flit was taken, oldest first
  longint arrival [$];
  longint edge_count;

  initial begin
    credit = 1'b0;
    in_flight = 0;
    overruns = 0;
    edge_count = 0;
  end

  // The buffer resets with the core, as the SE side of the link does, so a
  // flit that arrives while core_rst_n is low is dropped here as well. A
  // faulty SE can be made to hold warp_credit high through the reset, which
  // the block must ignore.
  //
  // A flit taken at edge E can be freed at edge E + credit_delay at the
  // earliest, and warp_credit is high in the cycle after the edge that frees it.
  always @(posedge clk) begin
    bit drain;

    edge_count <= edge_count + 1;
    if (!rst_n) begin
      arrival.delete();
      in_flight <= 0;
      credit <= credit_in_reset;
    end else begin
      drain = (arrival.size() > 0) && (edge_count - arrival[0] >= longint'(credit_delay)) &&
              (drain_percent > 0) && (($urandom % 100) < drain_percent);
      if (drain) void'(arrival.pop_front());
      if (flit_valid) arrival.push_back(edge_count);
      credit <= drain;
      in_flight <= arrival.size();
      if (arrival.size() > SE_CREDITS) overruns <= overruns + 1;
    end
  end

endmodule
