// Stuck-at cell for the netlist BIST simulation, chosen by plusargs
package vbc_gate_fault;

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

  // +fault_slice, +fault_macro, +fault_address, +fault_bit and +fault_value
  function automatic bit selected(string path, output int address, output int position,
                                  output bit value);
    int slice;
    int macro;
    int stuck_value = 0;
    address = 0;
    position = 0;
    value = 1'b0;
    if (!$value$plusargs("fault_slice=%d", slice)) return 1'b0;
    if (!$value$plusargs("fault_macro=%d", macro)) return 1'b0;
    void'($value$plusargs("fault_address=%d", address));
    void'($value$plusargs("fault_bit=%d", position));
    void'($value$plusargs("fault_value=%d", stuck_value));
    value = (stuck_value != 0);
    return index_after(path, "gen_slice[") == slice && macro_number(path) == macro;
  endfunction

endpackage
