// AHB-Lite master for the bench, one transfer at a time
module vbc_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp,
  output int          protocol_errors
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 400;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    protocol_errors = 0;
  end

  // One process drives the bus and callers post to it, which keeps the
  // bench small: Verilator copies a timed task into every place that calls it.
  bit request_pending = 1'b0;
  bit request_write;
  logic [31:0] request_address;
  logic [31:0] request_wdata;
  logic [2:0] request_size;
  logic [31:0] response_rdata;
  bit response_error;
  bit response_aborted;
  int response_waits;

  // The caller must be at a rising edge of hclk. The transfer ends at the
  // edge that completes its data phase, or at the first edge that sees
  // hresetn low, which aborts it.
  task automatic transfer(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error,
                          output bit aborted, output int waits);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_size = size;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata = response_rdata;
    error = response_error;
    aborted = response_aborted;
    waits = response_waits;
  endtask

  always begin
    bit error_seen;
    int cycles;

    wait (request_pending);
    response_rdata = '0;
    response_error = 1'b0;
    response_aborted = 1'b0;
    response_waits = 0;
    error_seen = 1'b0;

    // address phase
    hsel <= 1'b1;
    haddr <= request_address;
    htrans <= NONSEQ;
    hwrite <= request_write;
    hsize <= request_size;
    hburst <= 3'd0;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
      if (!hresetn) response_aborted = 1'b1;
    end while (!response_aborted && !hreadyout && cycles < WAIT_LIMIT);

    // data phase
    hsel <= 1'b0;
    htrans <= IDLE;
    hwdata <= request_write ? request_wdata : 32'h0;
    if (!response_aborted) begin
      cycles = 0;
      do begin
        @(posedge hclk);
        cycles++;
        if (!hresetn) begin
          response_aborted = 1'b1;
        end else if (!hreadyout) begin
          response_waits++;
          if (hresp) error_seen = 1'b1;
        end
      end while (!response_aborted && !hreadyout && cycles < WAIT_LIMIT);

      if (!response_aborted) begin
        if (!hreadyout) begin
          $display("BENCH FAIL AHB transfer to %h never completed", request_address);
          protocol_errors++;
        end
        response_rdata = hrdata;
        response_error = hresp;
        if (response_error && !error_seen) begin
          $display("BENCH FAIL AHB ERROR to %h was not a two-cycle response", request_address);
          protocol_errors++;
        end
      end
    end
    request_pending = 1'b0;
  end

endmodule
