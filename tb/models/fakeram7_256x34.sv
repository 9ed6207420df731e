`timescale 1ns/1ps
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

  // Stuck-at cell for BIST tests. The instance whose path (%m) contains
  // +stuck_macro reads bit +stuck_bit of word +stuck_address as
  // +stuck_value from +stuck_from_ns on, so a run can test good memories
  // first. Without +stuck_macro the model is fault free.
  bit stuck;
  int stuck_address;
  int stuck_bit;
  bit stuck_value;
  realtime stuck_from;

  function automatic bit path_contains(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string part;
    int value;
    stuck = 1'b0;
    stuck_address = 0;
    stuck_bit = 0;
    stuck_value = 1'b0;
    stuck_from = 0;
    if ($value$plusargs("stuck_macro=%s", part)) begin
      stuck = path_contains($sformatf("%m"), part);
      if ($value$plusargs("stuck_address=%d", value)) stuck_address = value;
      if ($value$plusargs("stuck_bit=%d", value)) stuck_bit = value;
      if ($value$plusargs("stuck_value=%d", value)) stuck_value = value[0];
      if ($value$plusargs("stuck_from_ns=%d", value)) stuck_from = value;
      if (stuck) begin
        $display("%m: bit %0d of word %0d stuck at %0d from %0d ns", stuck_bit, stuck_address,
                 stuck_value, int'(stuck_from));
      end
    end
  end

  // a macro that is not enabled drives X, as the kit's model does
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (stuck && $realtime >= stuck_from && int'(addr_in) == stuck_address) begin
        rd_out[stuck_bit] <= stuck_value;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
