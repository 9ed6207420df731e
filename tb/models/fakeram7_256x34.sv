// Behavioural model of the kit's fakeram7_256x34 for our own simulations
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [33:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [33:0] mem [0:255];

  // a macro that is not enabled drives X, as the kit's model does
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
