// Two-flop synchronizer for one bit
module vbc_sync #(
  parameter int RESET_VALUE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_q;
  logic last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'(RESET_VALUE);
      last_q <= 1'(RESET_VALUE);
    end else begin
      first_q <= d;
      last_q <= first_q;
    end
  end

  assign q = last_q;

endmodule
