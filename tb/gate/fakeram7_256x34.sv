// Model of fakeram7_256x34 with an optional stuck-at cell for the BIST netlist simulation
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [33:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [33:0] mem [0:255];

  bit stuck;
  int stuck_address;
  int stuck_bit;
  bit stuck_value;

  initial begin
    stuck = vbc_gate_fault::selected($sformatf("%m"), stuck_address, stuck_bit, stuck_value);
    if (stuck) begin
      $display("fault: %m address %0d bit %0d stuck at %0d", stuck_address, stuck_bit, stuck_value);
    end
  end

  // The stuck cell shows on every read of its word, whatever was written.
  logic [33:0] word;

  always_comb begin
    word = mem[addr_in];
    if (stuck && int'(addr_in) == stuck_address) begin
      word[stuck_bit] = stuck_value;
    end
  end

  // a macro that is not enabled drives X, as the kit's model does
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= word;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
