`timescale 1ns/1ps
// Behavioural model of the kit's fakeram7_256x32 for our own simulations
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [31:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [31:0] mem [0:255];

  // Stuck-at cells for BIST tests. The instance whose path (%m) contains
  // +stuck_macro reads bit +stuck_bit of word +stuck_address as
  // +stuck_value. More cells, in any instances, come as a list
  // +stuck_cell0, +stuck_cell1 and so on up to the first missing index,
  // each as ADDRESS,BIT,VALUE,INSTANCE (for example
  // +stuck_cell0=17,4,1,gen_slice[3].u_slice.u_mem.g_draw_table[0]).
  // Every cell is stuck from +stuck_from_ns on (default 0), so a run can
  // test good memories first. Without these plusargs the model is fault free.
  localparam int MAX_CELLS = 16;

  int cells;
  int cell_address [MAX_CELLS];
  int cell_bit [MAX_CELLS];
  bit cell_value [MAX_CELLS];
  realtime stuck_from;

  function automatic bit path_contains(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void add_cell(string path, int address, int bit_index, int value);
    if (address < 0 || address > 255 || bit_index < 0 || bit_index >= $bits(rd_out) || value < 0 || value > 1 ||
        cells >= MAX_CELLS) begin
      $error("%m: no stuck cell at address %0d, bit %0d, value %0d for %s", address, bit_index, value, path);
      return;
    end
    cell_address[cells] = address;
    cell_bit[cells] = bit_index;
    cell_value[cells] = value[0];
    cells++;
    $display("%m: bit %0d of word %0d stuck at %0d from %0d ns", bit_index, address, value, int'(stuck_from));
  endfunction

  initial begin
    string part;
    string text;
    int value;
    int address;
    int bit_index;
    cells = 0;
    stuck_from = 0;
    if ($value$plusargs("stuck_from_ns=%d", value)) stuck_from = value;

    // single cell
    if ($value$plusargs("stuck_macro=%s", part) && path_contains($sformatf("%m"), part)) begin
      address = 0;
      bit_index = 0;
      value = 0;
      void'($value$plusargs("stuck_address=%d", address));
      void'($value$plusargs("stuck_bit=%d", bit_index));
      if ($value$plusargs("stuck_value=%d", value)) value = int'(value[0]);
      add_cell(part, address, bit_index, value);
    end

    // cell list
    for (int index = 0; $value$plusargs($sformatf("stuck_cell%0d=%%s", index), text); index++) begin
      if ($sscanf(text, "%d,%d,%d,%s", address, bit_index, value, part) != 4) begin
        $error("%m: +stuck_cell%0d=%s is not ADDRESS,BIT,VALUE,INSTANCE", index, text);
      end else if (path_contains($sformatf("%m"), part)) begin
        add_cell(part, address, bit_index, value);
      end
    end
  end

  // a macro that is not enabled drives X, as the kit's model does
  always_ff @(posedge clk) begin
    if (ce_in) begin
      logic [31:0] word;
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      word = mem[addr_in];
      if ($realtime >= stuck_from) begin
        for (int i = 0; i < cells; i++) begin
          if (int'(addr_in) == cell_address[i]) word[cell_bit[i]] = cell_value[i];
        end
      end
      rd_out <= word;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
