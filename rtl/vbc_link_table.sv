// Row link table: the next row of each bin's chain, one entry per ring row
module vbc_link_table
  import vbc_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,

  input  logic [LANES-1:0]                write,
  input  logic [LANES-1:0][ROW_BITS-1:0]  write_row,
  input  logic [ROW_BITS-1:0]             write_base,

  input  logic [ROW_BITS-1:0]             read_row,
  output logic [ROW_BITS-1:0]             read_next
);

  localparam int ENTRY_BITS = ROW_BITS + 1;

  logic [RING_ROWS-1:0][ENTRY_BITS-1:0] entry_q;
  logic [LANES-1:0]                     port_wraps;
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

  // At most four entries change per cycle, so every entry has its own clock
  // gate and no hold multiplexer. The ports never address one row together.
  for (genvar entry = 0; entry < RING_ROWS; entry++) begin : g_entry
    logic [LANES-1:0]      port_hit;
    logic [ENTRY_BITS-1:0] entry_next;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] next_q;

    always_comb begin
      for (int port = 0; port < LANES; port++) begin
        port_hit[port] = write[port] & (write_row[port] == ROW_BITS'(entry));
      end
      entry_next[ENTRY_BITS-1:3] = write_base[ROW_BITS-1:2];
      entry_next[2] = |(port_hit & port_wraps);
      entry_next[1] = port_hit[2] | port_hit[3];
      entry_next[0] = port_hit[1] | port_hit[3];
    end

    vbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (|port_hit),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      next_q <= entry_next;
    end

    assign entry_q[entry] = next_q;
  end

  // read
  assign read_entry = entry_q[read_row];
  assign read_next[ROW_BITS-1:2] = read_entry[ENTRY_BITS-1:3] + (ROW_BITS-2)'(read_entry[2]);
  assign read_next[1:0] = read_entry[1:0];

endmodule
