`timescale 1ns/1ps
// Four-state reset check: from all-X, every reset at its minimum length, then no unknown control output
module vbc_gate_reset_tb;

  // reset lengths, the interface's minimum unless overridden
  integer core_reset_cycles;
  integer ahb_reset_cycles;
  real tap_reset_ns;

  // ports
  reg core_clk;
  reg hclk;
  reg tck;
  reg core_rst_n;
  reg hresetn;
  reg trst_n;
  reg [7:0] pix_valid;
  reg [1023:0] pix_data;
  wire [7:0] pix_ready;
  wire [7:0] warp_valid;
  wire [1151:0] warp_flit;
  wire [255:0] warp_tag;
  reg [7:0] warp_credit;
  reg ahb_hsel;
  reg [31:0] ahb_haddr;
  reg [1:0] ahb_htrans;
  reg ahb_hwrite;
  reg [2:0] ahb_hsize;
  reg [2:0] ahb_hburst;
  reg [3:0] ahb_hprot;
  reg [31:0] ahb_hwdata;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  reg tap_tms;
  reg tap_tdi;
  wire tap_tdo;
  reg scan_en;
  reg [35:0] scan_in;
  wire [35:0] scan_out;

  vbc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_ready(pix_ready),
    .warp_valid(warp_valid),
    .warp_flit(warp_flit),
    .warp_tag(warp_tag),
    .warp_credit(warp_credit),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, each starting unknown
  reg clocks_running = 1'b1;

  initial begin
    core_clk = 1'bx;
    #0.3 core_clk = 1'b0;
    forever #0.4715 core_clk = ~core_clk & clocks_running;
  end

  initial begin
    hclk = 1'bx;
    #0.7 hclk = 1'b0;
    forever #1.25 hclk = ~hclk & clocks_running;
  end

  initial begin
    tck = 1'bx;
    #1.1 tck = 1'b0;
    forever #20 tck = ~tck;
  end

  // Data inputs stay unknown throughout, and only the controls that qualify
  // them are driven. TMS is held low, because five cycles of TMS high would
  // reset the TAP without trst_n.
  initial begin
    core_rst_n = 1'bx;
    hresetn = 1'bx;
    trst_n = 1'bx;
    pix_valid = 8'h00;
    pix_data = {1024{1'bx}};
    warp_credit = 8'h00;
    ahb_hsel = 1'b0;
    ahb_haddr = {32{1'bx}};
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 3'bxxx;
    ahb_hburst = 3'bxxx;
    ahb_hprot = 4'bxxxx;
    ahb_hwdata = {32{1'bx}};
    tap_tms = 1'b0;
    tap_tdi = 1'bx;
    scan_en = 1'b0;
    scan_in = {36{1'bx}};
  end

  integer errors = 0;

  task fail(input [8*120-1:0] text);
    begin
      errors = errors + 1;
      $display("RESET FAIL %0s at %0.3f ns", text, $realtime);
    end
  endtask

  // known-value checks
  reg core_done;
  reg ahb_done;
  reg tap_done;

  function known(input [1023:0] value, input integer width);
    integer i;
    begin
      known = 1'b1;
      for (i = 0; i < width; i = i + 1) begin
        if (value[i] !== 1'b0 && value[i] !== 1'b1) known = 1'b0;
      end
    end
  endfunction

  // At every core edge, before it acts: the core's outputs are low from the
  // sixth edge of the reset on, and known from then or from its end.
  // scan_out is no control output: it carries chain data only in shift, and
  // each chain may end on a flop that has no reset.
  integer low_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) low_edges = low_edges + 1;
    if (low_edges > 6 && core_rst_n === 1'b0) begin
      if (pix_ready !== 8'h00) fail("pix_ready not low in the core reset");
      if (warp_valid !== 8'h00) fail("warp_valid not low in the core reset");
    end
    if (low_edges > 6 || core_done) begin
      if (!known(pix_ready, 8)) fail("pix_ready unknown after the core reset");
      if (!known(warp_valid, 8)) fail("warp_valid unknown after the core reset");
    end
  end

  always @(posedge hclk) begin
    if (ahb_done) begin
      if (!known(ahb_hreadyout, 1)) fail("ahb_hreadyout unknown after the AHB reset");
      if (!known(ahb_hresp, 1)) fail("ahb_hresp unknown after the AHB reset");
    end
  end

  // tap_tdo changes on the falling edge, so it is checked at the rising one
  always @(posedge tck) begin
    if (tap_done && !known(tap_tdo, 1)) fail("tap_tdo unknown after the TAP reset");
  end

  // resets
  initial begin
    core_done = 1'b0;
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 16;
    #2;
    @(negedge core_clk);
    if (core_reset_cycles > 0) begin
      core_rst_n = 1'b0;
      repeat (core_reset_cycles) @(posedge core_clk);
      #0.1;
    end
    core_rst_n = 1'b1;
    // the slices leave reset three edges after the pin
    repeat (4) @(posedge core_clk);
    #0.1 core_done = 1'b1;
  end

  initial begin
    ahb_done = 1'b0;
    if (!$value$plusargs("ahb_reset_cycles=%d", ahb_reset_cycles)) ahb_reset_cycles = 2;
    #2;
    @(negedge hclk);
    if (ahb_reset_cycles > 0) begin
      hresetn = 1'b0;
      repeat (ahb_reset_cycles) @(posedge hclk);
      #0.1;
    end
    hresetn = 1'b1;
    #0.1 ahb_done = 1'b1;
  end

  initial begin
    tap_done = 1'b0;
    if (!$value$plusargs("tap_reset_ns=%f", tap_reset_ns)) tap_reset_ns = 10.0;
    #2;
    if (tap_reset_ns > 0.0) begin
      trst_n = 1'b0;
      #(tap_reset_ns);
    end
    trst_n = 1'b1;
    #0.1 tap_done = 1'b1;
  end

  // AHB-Lite read, checking the data phase
  task ahb_read(input [31:0] address, output [31:0] data);
    integer cycles;
    begin
      @(posedge hclk);
      #0.2;
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1) @(posedge hclk);
      #0.2;
      ahb_hsel = 1'b0;
      ahb_haddr = {32{1'bx}};
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'bx;
      ahb_hsize = 3'bxxx;
      cycles = 0;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1 && cycles < 40) begin
        cycles = cycles + 1;
        @(posedge hclk);
      end
      data = ahb_hrdata;
      if (ahb_hreadyout !== 1'b1) fail("AHB read never completed");
      else if (ahb_hresp !== 1'b0) fail("AHB read ended with ERROR");
      else if (!known(data, 32)) fail("ahb_hrdata unknown in a completed read");
    end
  endtask

  // TAP: TMS and TDI change on the falling edge of tck
  task tap_step(input mode, input data, output out);
    begin
      @(negedge tck);
      tap_tms = mode;
      tap_tdi = data;
      @(posedge tck);
      out = tap_tdo;
    end
  endtask

  task tap_idcode(output [31:0] value);
    integer i;
    reg out;
    begin
      tap_step(1'b0, 1'bx, out);
      tap_step(1'b1, 1'bx, out);
      tap_step(1'b0, 1'bx, out);
      tap_step(1'b0, 1'bx, out);
      for (i = 0; i < 32; i = i + 1) begin
        tap_step(i == 31, 1'b0, out);
        value[i] = out;
      end
      tap_step(1'b1, 1'bx, out);
      tap_step(1'b0, 1'bx, out);
    end
  endtask

  reg [31:0] data;

  initial begin
    $display("reset lengths: core %0d cycles, AHB %0d cycles, TAP %0.1f ns", core_reset_cycles,
             ahb_reset_cycles, tap_reset_ns);
    wait (core_done && ahb_done && tap_done);

    // an access in the first cycles after reset, local and core registers
    ahb_read(32'h000, data);
    if (data !== 32'h5642_4301) fail("ID register");
    repeat (8) @(posedge hclk);
    ahb_read(32'h014, data);

    // The core and AHB clocks are parked for the TAP read, which keeps the
    // run short. Their outputs have been checked for 64 core cycles by then.
    repeat (64) @(posedge core_clk);
    clocks_running = 1'b0;

    // IDCODE is selected by the TAP reset, and tap_tdo is driven in Shift-DR
    tap_idcode(data);
    if (data !== 32'h1A7C_0A03) begin
      fail("IDCODE over the TAP");
      $display("IDCODE read %h", data);
    end

    if (errors == 0) $display("RESET PASS");
    else $display("RESET FAIL %0d checks failed", errors);
    $finish;
  end

  initial begin
    #50000;
    $display("RESET FAIL watchdog");
    $finish;
  end

endmodule
