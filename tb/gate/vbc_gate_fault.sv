// Stuck-at cells for the netlist BIST simulation, chosen by plusargs
package vbc_gate_fault;

  localparam int FAULT_LIMIT = 16;

  // A macro finds its slice and macro number in its own hierarchical name,
  // which is the same in the RTL and in the netlists apart from the escapes
  // that a netlist writer may put before brackets.
  function automatic int index_after(string name, string key);
    int value = -1;
    string path = "";
    foreach (name[i]) if (name[i] != "\\") path = {path, name.substr(i, i)};
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        value = 0;
        for (int j = i + key.len(); j < path.len() && path[j] >= "0" && path[j] <= "9"; j++) begin
          value = value * 10 + int'(path[j] - "0");
        end
        break;
      end
    end
    return value;
  endfunction

  function automatic int macro_number(string path);
    int lane = index_after(path, "g_draw_table[");
    int list = index_after(path, "g_list[");
    if (lane >= 0) return lane;
    if (list >= 0) return 4 + list;
    return -1;
  endfunction

  // +fault0=slice,macro,address,bit,value and up to +fault15, at most one per macro
  function automatic bit selected(string path, output int address, output int position,
                                  output bit value);
    string text;
    int slice;
    int macro;
    int stuck_value;
    address = 0;
    position = 0;
    value = 1'b0;
    for (int i = 0; i < FAULT_LIMIT; i++) begin
      if (!$value$plusargs($sformatf("fault%0d=%%s", i), text)) continue;
      if ($sscanf(text, "%d,%d,%d,%d,%d", slice, macro, address, position, stuck_value) != 5) continue;
      if (index_after(path, "gen_slice[") == slice && macro_number(path) == macro) begin
        value = (stuck_value != 0);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
