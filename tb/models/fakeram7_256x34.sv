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

  // Stuck-at cells for BIST tests. The instance whose path (%m) matches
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

  // Netlists flatten the slice below its top, so %m holds names such as
  // u_u_mem.g_list[5].u_sram.u_macro or an escaped \u_mem.g_list[5].u_sram.u_macro.
  // Every component of the pattern must therefore match a later component
  // of %m, either exactly or as its end after a character other than a
  // letter or digit (u_mem in u_u_mem, but not g_list[1] in g_list[11]).
  // Both strings are walked in place by index, because Icarus has no getc()
  // and crashes on the size of a queue inside an automatic function.
  function automatic bit separator(byte character);
    return character == "." || character == "/" || character == " ";
  endfunction

  function automatic int component_end(string text, int start);
    int i = start;
    while (i < text.len() && !separator(text[i])) i++;
    return i;
  endfunction

  function automatic bit name_matches(string name, string part);
    int offset = name.len() - part.len();
    byte previous;
    if (offset < 0 || name.substr(offset, name.len() - 1) != part) return 1'b0;
    if (offset == 0) return 1'b1;
    previous = name[offset - 1];
    return !((previous >= "a" && previous <= "z") || (previous >= "A" && previous <= "Z") ||
             (previous >= "0" && previous <= "9"));
  endfunction

  function automatic bit path_matches(string path, string pattern);
    string part;
    int part_start = 0;
    int part_end;
    int name_end;
    int next = 0;
    int parts = 0;
    bit found;
    while (part_start < pattern.len()) begin
      part_end = component_end(pattern, part_start);
      if (part_end > part_start) begin
        part = pattern.substr(part_start, part_end - 1);
        found = 1'b0;
        while (!found && next < path.len()) begin
          name_end = component_end(path, next);
          found = name_end > next && name_matches(path.substr(next, name_end - 1), part);
          next = name_end + 1;
        end
        if (!found) return 1'b0;
        parts++;
      end
      part_start = part_end + 1;
    end
    return parts > 0;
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
    if ($value$plusargs("stuck_macro=%s", part) && path_matches($sformatf("%m"), part)) begin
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
      end else if (path_matches($sformatf("%m"), part)) begin
        add_cell(part, address, bit_index, value);
      end
    end
  end

  // a macro that is not enabled drives X, as the kit's model does
  always_ff @(posedge clk) begin
    if (ce_in) begin
      logic [33:0] word;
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
