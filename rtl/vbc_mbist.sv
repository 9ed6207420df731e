// March C- engine for the twelve macros of one slice.
// Every macro runs the same sequence in lock step. The engine drives one
// address and operation into all wrappers, and each wrapper returns the
// registered XOR of its read data with the expected word two cycles later.
// A nonzero difference sets the macro's fail flag and freezes its record at
// the first failing read.
module vbc_mbist
  import vbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic [3:0]            macro_select,
  input  logic [SLICE_MACROS-1:0][SLOT_BITS-1:0] diff,

  output logic                  mem_ce,
  output logic                  mem_we,
  output logic [7:0]            mem_addr,
  output logic                  mem_wdata,
  output logic                  mem_compare,
  output logic                  mem_expect,

  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic [BIST_REC_BITS-1:0] record
);

  localparam logic [BIST_ELEM_BITS-1:0] LAST_ELEMENT = 3'd5;

  logic                      busy_q;
  logic                      done_q;
  logic                      run_q;
  logic [BIST_ELEM_BITS-1:0] element_q;
  logic [7:0]                address_q;
  logic                      write_q;
  logic                      launch;

  // sequence position
  // elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic descending;
  logic pair_element;
  logic step;
  logic last_address;

  assign launch = start && !busy_q;
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign pair_element = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
  assign step = !pair_element || write_q;
  assign last_address = descending ? (address_q == 8'd0) : (address_q == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      element_q <= '0;
      address_q <= '0;
      write_q <= 1'b0;
    end else if (launch) begin
      run_q <= 1'b1;
      element_q <= '0;
      address_q <= '0;
      write_q <= 1'b1;
    end else if (run_q) begin
      if (step && last_address) begin
        write_q <= 1'b0;
        if (element_q == LAST_ELEMENT) begin
          run_q <= 1'b0;
        end else begin
          element_q <= element_q + 3'd1;
          // elements 3 and 4 run downwards
          if ((element_q == 3'd2) || (element_q == 3'd3)) begin
            address_q <= 8'd255;
          end else begin
            address_q <= 8'd0;
          end
        end
      end else if (step) begin
        write_q <= (element_q == 3'd0);
        if (descending) begin
          address_q <= address_q - 8'd1;
        end else begin
          address_q <= address_q + 8'd1;
        end
      end else begin
        write_q <= 1'b1;
      end
    end
  end

  // macro operation, straight from flops
  assign mem_ce = run_q;
  assign mem_we = write_q;
  assign mem_addr = address_q;
  assign mem_wdata = element_q[0];

  // compare and check stages
  logic                      compare_q;
  logic                      expect_q;
  logic [BIST_ELEM_BITS-1:0] compare_element_q;
  logic [7:0]                compare_address_q;
  logic                      check_q;
  logic [BIST_ELEM_BITS-1:0] check_element_q;
  logic [7:0]                check_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
      check_q <= 1'b0;
    end else begin
      compare_q <= run_q && !write_q;
      check_q <= compare_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= !element_q[0];
    compare_element_q <= element_q;
    compare_address_q <= address_q;
    check_element_q <= compare_element_q;
    check_address_q <= compare_address_q;
  end

  assign mem_compare = compare_q;
  assign mem_expect = expect_q;

  // run status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else if (launch) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
    end else if (busy_q && !run_q && !compare_q && !check_q) begin
      busy_q <= 1'b0;
      done_q <= 1'b1;
    end
  end

  assign busy = busy_q;
  assign done = done_q;

  // first-fail records
  logic [SLICE_MACROS-1:0]                     fail_q;
  logic [SLICE_MACROS-1:0][BIST_ELEM_BITS-1:0] fail_element_q;
  logic [SLICE_MACROS-1:0][7:0]                fail_address_q;
  logic [SLICE_MACROS-1:0][SLOT_BITS-1:0]      fail_bits_q;

  for (genvar macro = 0; macro < SLICE_MACROS; macro++) begin : g_record
    always_ff @(posedge clk) begin
      if (!rst_n || launch) begin
        fail_q[macro] <= 1'b0;
        fail_element_q[macro] <= '0;
        fail_address_q[macro] <= '0;
        fail_bits_q[macro] <= '0;
      end else if (check_q && !fail_q[macro] && (diff[macro] != '0)) begin
        fail_q[macro] <= 1'b1;
        fail_element_q[macro] <= check_element_q;
        fail_address_q[macro] <= check_address_q;
        fail_bits_q[macro] <= diff[macro];
      end
    end
  end

  // record readout
  logic [3:0]               macro_q;
  logic [BIST_REC_BITS-1:0] selected;
  logic [BIST_REC_BITS-1:0] record_q;
  logic                     fail_any_q;

  always_comb begin
    selected = '0;
    for (int m = 0; m < SLICE_MACROS; m++) begin
      if (macro_q == 4'(m)) begin
        selected = {fail_bits_q[m], fail_address_q[m], fail_element_q[m], fail_q[m]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_q <= '0;
      record_q <= '0;
      fail_any_q <= 1'b0;
    end else begin
      macro_q <= macro_select;
      record_q <= selected;
      fail_any_q <= |fail_q;
    end
  end

  assign record = record_q;
  assign fail = fail_any_q;

endmodule
