// Shader-engine input buffer with its credit return
module vbc_tb_se
  import vbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flit_valid,
  input  int   drain_percent,
  output logic credit,
  output int   in_flight,
  output int   overruns
);

  int occupancy;
  int received;
  int returned;

  initial begin
    credit = 1'b0;
    occupancy = 0;
    returned = 0;
    in_flight = 0;
    received = 0;
    overruns = 0;
  end

  // The buffer resets with the core, as the SE side of the link does, so a
  // flit that arrives while core_rst_n is low is dropped here as well.
  always @(posedge clk) begin
    int level;
    int sent;
    int back;
    bit drain;

    if (!rst_n) begin
      occupancy <= 0;
      returned <= 0;
      in_flight <= 0;
      received <= 0;
      credit <= 1'b0;
    end else begin
      level = occupancy;
      drain = (level > 0) && (drain_percent > 0) && (($urandom % 100) < drain_percent);
      if (drain) level--;
      if (flit_valid) level++;
      occupancy <= level;
      credit <= drain;

      // flits sent and not yet credited back, at this edge
      sent = received + (flit_valid ? 1 : 0);
      back = returned + (credit ? 1 : 0);
      received <= sent;
      returned <= back;
      in_flight <= sent - back;
      if (sent - back > SE_CREDITS) overruns <= overruns + 1;
    end
  end

endmodule
