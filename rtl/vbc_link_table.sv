// Row link table: for each ring row, the row two places further on in its bin's chain
module vbc_link_table
  import vbc_pkg::*;
#(
  parameter int GROUP_BITS = 5,
  parameter int GROUP_ROWS = 1 << GROUP_BITS
)
(
  input  logic                            clk,

  input  logic [LANES-1:0]                write,
  input  logic [LANES-1:0][ROW_BITS-1:0]  write_row,
  input  logic [ROW_BITS-1:0]             write_base,

  input  logic [GROUP_ROWS-1:0]           lookup_line,
  input  logic [ROW_BITS-GROUP_BITS-1:0]  lookup_high,
  output logic [ROW_BITS-1:0]             lookup_next
);

  localparam int ENTRY_BITS = ROW_BITS + 1;
  localparam int GROUPS = RING_ROWS / GROUP_ROWS;

  logic [RING_ROWS-1:0][ENTRY_BITS-1:0] entry_q;
  logic [LANES-1:0]                     port_wraps;
  logic [63:0]                          select_low [LANES];
  logic [7:0]                           select_high [LANES];

  logic [GROUPS-1:0][ENTRY_BITS-1:0]    group_entry;
  logic [GROUPS-1:0][ENTRY_BITS-1:0]    group_q;
  logic [ROW_BITS-GROUP_BITS-1:0]       group_select;
  logic [ENTRY_BITS-1:0]                read_entry;

  // The rows that a group takes are consecutive from write_base, so port p
  // carries the one whose low bits are p. Its upper bits are those of the
  // base, or one more where p lies below the base's low bits. An entry keeps
  // the base's upper bits and that one-more flag, and the read adds them up,
  // which costs one incrementer instead of a select in every entry.
  always_comb begin
    for (int port = 0; port < LANES; port++) begin
      port_wraps[port] = (2'(port) < write_base[1:0]);
    end
  end

  // Each port's row is decoded once, as its low six and high three bits,
  // and an entry takes the AND of one line from each.
  for (genvar port = 0; port < LANES; port++) begin : g_port
    logic [ROW_BITS-1:0] row;

    assign row = write_row[port];
    assign select_low[port] = {63'd0, write[port]} << row[5:0];
    assign select_high[port] = 8'd1 << row[8:6];
  end

  // At most four entries change per cycle, and the ports never address one
  // row together. Each entry holds by enable on the common clock tree: a
  // clock gate an entry would be clocked ahead of the write registers that
  // drive its enable (run slice-route-2).
  for (genvar entry = 0; entry < RING_ROWS; entry++) begin : g_entry
    logic [LANES-1:0]      port_hit;
    logic [ENTRY_BITS-1:0] entry_next;
    logic [ENTRY_BITS-1:0] next_q;

    always_comb begin
      for (int port = 0; port < LANES; port++) begin
        port_hit[port] = select_low[port][entry % 64] & select_high[port][entry / 64];
      end
      entry_next[ENTRY_BITS-1:3] = write_base[ROW_BITS-1:2];
      entry_next[2] = |(port_hit & port_wraps);
      entry_next[1] = port_hit[2] | port_hit[3];
      entry_next[0] = port_hit[1] | port_hit[3];
    end

    always_ff @(posedge clk) begin
      if (|port_hit) begin
        next_q <= entry_next;
      end
    end

    assign entry_q[entry] = next_q;
  end

  // The read takes two cycles. The first picks one entry in each group of
  // 32 by the one-hot low bits of the row asked for and registers it, the
  // second picks the group by the high bits and adds the upper bits up.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_entry[group] = '0;
      for (int line = 0; line < GROUP_ROWS; line++) begin
        group_entry[group] = group_entry[group] | (entry_q[group*GROUP_ROWS + line] & {ENTRY_BITS{lookup_line[line]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    group_q <= group_entry;
    group_select <= lookup_high;
  end

  assign read_entry = group_q[group_select];
  assign lookup_next[ROW_BITS-1:2] = read_entry[ENTRY_BITS-1:3] + (ROW_BITS-2)'(read_entry[2]);
  assign lookup_next[1:0] = read_entry[1:0];

endmodule
