`timescale 1ns/1ps
// Netlist bench: March C- BIST of all 96 macros (+test=bist) and scan shift through all 36 chains (+test=scan)
module vbc_gate_tb;

  localparam int SLICES = 8;
  localparam int MACROS = 12;

  localparam logic [31:0] REG_STATUS = 32'h004;
  localparam logic [31:0] REG_BIST_SEL = 32'h034;
  localparam logic [31:0] REG_BIST_REC0 = 32'h038;
  localparam logic [31:0] REG_BIST_REC1 = 32'h03C;
  localparam logic [31:0] REG_BIST_REC2 = 32'h040;

  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_FAIL = 4;

  localparam logic [3:0] IR_SCAN_CFG = 4'b0010;
  localparam logic [3:0] IR_BIST_START = 4'b0011;
  localparam logic [3:0] IR_BIST_SEL = 4'b0100;
  localparam logic [3:0] IR_BIST_RESULT = 4'b0101;

  localparam real CORE_HALF = 0.4715;
  localparam real HCLK_HALF = 1.25;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam realtime TAP_RESET_NS = 10.0;
  localparam realtime BIST_LIMIT_NS = 20000.0;

  // ports
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  bit functional_clocks = 1'b0;
  logic core_rst_n;
  logic hresetn;
  logic trst_n;
  logic [7:0] pix_valid = '0;
  logic [1023:0] pix_data = '0;
  logic [7:0] pix_ready;
  logic [7:0] warp_valid;
  logic [1151:0] warp_flit;
  logic [255:0] warp_tag;
  logic [7:0] warp_credit = '0;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic tck;
  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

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
    .ahb_hready(ahb_hready),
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

  assign ahb_hready = ahb_hreadyout;

  int ahb_protocol_errors;

  vbc_tb_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp),
    .protocol_errors(ahb_protocol_errors)
  );

  vbc_tb_tap u_tap (
    .tck(tck),
    .tms(tap_tms),
    .tdi(tap_tdi),
    .tdo(tap_tdo)
  );

  // functional clocks for BIST, and the bench's own shift clocks for scan
  always begin
    #(CORE_HALF);
    if (functional_clocks) core_clk = ~core_clk;
  end

  always begin
    #(HCLK_HALF);
    if (functional_clocks) hclk = ~hclk;
  end

  // results
  int errors = 0;

  function automatic void fail(string text);
    $display("TEST FAIL %s", text);
    errors++;
  endfunction

  // Expected failing records (+expect0=slice,macro,address,bits,element and
  // on, bits in hex) and the macros to read over the TAP (+tap0=slice,macro
  // and on, or +tap_all). Both are keyed by the BIST_SEL word.
  localparam int LIST_LIMIT = SLICES * MACROS;
  localparam int TAP_CAPTURES = 6;

  logic [45:0] expected_records [int];
  int tap_selections [$];

  function automatic void read_plan();
    string text;
    int slice;
    int macro;
    int address;
    int element;
    logic [33:0] bits;
    for (int i = 0; i < LIST_LIMIT; i++) begin
      if ($value$plusargs($sformatf("expect%0d=%%s", i), text)) begin
        if ($sscanf(text, "%d,%d,%d,%h,%d", slice, macro, address, bits, element) != 5) begin
          fail($sformatf("cannot read +expect%0d=%s", i, text));
        end else begin
          expected_records[(slice << 4) | macro] = {bits, 8'(address), 3'(element), 1'b1};
        end
      end
      if ($value$plusargs($sformatf("tap%0d=%%s", i), text)) begin
        if ($sscanf(text, "%d,%d", slice, macro) != 2) fail($sformatf("cannot read +tap%0d=%s", i, text));
        else tap_selections.push_back((slice << 4) | macro);
      end
    end
    if ($test$plusargs("tap_all")) begin
      tap_selections.delete();
      for (int s = 0; s < SLICES; s++) begin
        for (int m = 0; m < MACROS; m++) tap_selections.push_back((s << 4) | m);
      end
    end
  endfunction

  function automatic logic [45:0] expected_record(int selection);
    return expected_records.exists(selection) ? expected_records[selection] : '0;
  endfunction

  // Records are compared in the layout of the TAP's BIST_RESULT word, with
  // zeros in place of the run status for an AHB-Lite record.
  function automatic string describe(logic [45:0] record);
    string flag = "fail";
    if (record === '0) return "pass";
    if (record[0] !== 1'b1) flag = $sformatf("fail flag %b,", record[0]);
    return $sformatf("%s address %0d bits %h element %0d", flag, record[11:4], record[45:12], record[3:1]);
  endfunction

  function automatic string differing_fields(logic [48:0] word, logic [48:0] expected);
    string names [7] = '{"busy", "done", "any macro failed", "fail flag", "element", "address", "bits"};
    int low [7] = '{0, 1, 2, 3, 4, 7, 15};
    int high [7] = '{0, 1, 2, 3, 6, 14, 48};
    string fields = "";
    logic [48:0] mask;
    for (int f = 0; f < 7; f++) begin
      mask = ((49'd1 << (high[f] - low[f] + 1)) - 49'd1) << low[f];
      if ((word & mask) !== (expected & mask)) fields = (fields == "") ? names[f] : {fields, ", ", names[f]};
    end
    return fields;
  endfunction

  function automatic bit check_record(string port, int selection, logic [48:0] word, logic [48:0] expected);
    string where = $sformatf("slice %0d macro %0d", selection >> 4, selection & 15);
    if (word === expected) begin
      $display("record %s %s: %s, as expected", port, where, describe(word[48:3]));
      return 1'b1;
    end
    $display("record %s %s: %s, differs", port, where, describe(word[48:3]));
    fail($sformatf("%s record of %s differs in %s: read %s, expected %s", port, where,
                   differing_fields(word, expected), describe(word[48:3]), describe(expected[48:3])));
    return 1'b0;
  endfunction

  // AHB-Lite access at an hclk edge
  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    @(posedge hclk);
    u_ahb.transfer(1'b0, address, 32'h0, 3'd2, data, error, aborted, waits);
    if (error || aborted) fail($sformatf("AHB read of %h: error %0d aborted %0d", address, error, aborted));
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    @(posedge hclk);
    u_ahb.transfer(1'b1, address, data, 3'd2, rdata, error, aborted, waits);
    if (error || aborted) fail($sformatf("AHB write of %h: error %0d aborted %0d", address, error, aborted));
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    u_tap.scan_ir(code, captured);
    if (captured !== 4'b0001) fail($sformatf("TAP IR captured %b", captured));
  endtask

  // power-on reset, every reset at its minimum length
  task automatic power_on_reset();
    logic [31:0] status;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    u_tap.move(1'b0);
    do ahb_read(REG_STATUS, status); while (status[STATUS_CORE_RESET]);
  endtask

  // every record over AHB-Lite
  task automatic check_records_ahb();
    logic [31:0] rec0;
    logic [31:0] rec1;
    logic [31:0] rec2;
    logic [48:0] expected;
    int selection;
    int failing = 0;
    int differing = 0;
    for (int s = 0; s < SLICES; s++) begin
      for (int m = 0; m < MACROS; m++) begin
        selection = (s << 4) | m;
        ahb_write(REG_BIST_SEL, 32'(selection));
        ahb_read(REG_BIST_REC0, rec0);
        ahb_read(REG_BIST_REC1, rec1);
        ahb_read(REG_BIST_REC2, rec2);
        expected = {expected_record(selection), 3'b000};
        if (rec0[0] !== 1'b0) failing++;
        if (!check_record("AHB-Lite", selection, {rec2[1:0], rec1, rec0[11:0], 3'b000}, expected)) differing++;
      end
    end
    $display("summary AHB-Lite: %0d records read, %0d with the fail flag, %0d differ from the expectation",
             SLICES * MACROS, failing, differing);
  endtask

  // Selected records over the TAP, as a tester reads them: BIST_SEL, a wait
  // of 8 tck, then BIST_RESULT until two captures in a row agree
  task automatic check_records_tap();
    logic [63:0] data_out;
    logic [63:0] previous;
    logic [48:0] expected;
    int selection;
    int last_selection = -1;
    int failing = 0;
    int differing = 0;
    bit steady;
    foreach (tap_selections[i]) begin
      selection = tap_selections[i];
      tap_instruction(IR_BIST_SEL);
      u_tap.scan_dr(7, 64'(selection), data_out);
      if (last_selection >= 0 && data_out[6:0] !== 7'(last_selection)) begin
        fail($sformatf("TAP BIST_SEL captured %h after %h was shifted in", data_out[6:0], last_selection));
      end
      last_selection = selection;
      u_tap.idle(8);
      tap_instruction(IR_BIST_RESULT);
      u_tap.scan_dr(49, 64'h0, previous);
      steady = 1'b0;
      for (int capture = 1; capture < TAP_CAPTURES && !steady; capture++) begin
        u_tap.scan_dr(49, 64'h0, data_out);
        steady = (data_out[48:0] === previous[48:0]);
        previous = data_out;
      end
      if (!steady) begin
        fail($sformatf("TAP BIST_RESULT of slice %0d macro %0d: no two captures in a row agree in %0d",
                       selection >> 4, selection & 15, TAP_CAPTURES));
      end
      expected = {expected_record(selection), 1'(expected_records.num() != 0), 1'b1, 1'b0};
      if (data_out[3] !== 1'b0) failing++;
      if (!check_record("TAP", selection, data_out[48:0], expected)) differing++;
    end
    $display("summary TAP: %0d records read, %0d with the fail flag, %0d differ from the expectation",
             tap_selections.size(), failing, differing);
  endtask

  task automatic run_bist();
    logic [31:0] status;
    logic [63:0] data_out;
    realtime started;

    functional_clocks = 1'b1;
    read_plan();
    power_on_reset();

    // start over the TAP and wait over AHB-Lite
    tap_instruction(IR_BIST_START);
    u_tap.scan_dr(1, 64'h1, data_out);
    started = $realtime;
    do begin
      ahb_read(REG_STATUS, status);
      if ($realtime - started > BIST_LIMIT_NS) begin
        fail($sformatf("BIST not done after %0.0f ns, STATUS %h", BIST_LIMIT_NS, status));
        break;
      end
    end while (!status[STATUS_BIST_DONE] || status[STATUS_BIST_BUSY]);
    $display("BIST done %0.0f ns after the TAP start, STATUS %h", $realtime - started, status);

    if (status[STATUS_BIST_FAIL] !== (expected_records.num() != 0)) begin
      fail($sformatf("STATUS.bist_fail %b, expected %b", status[STATUS_BIST_FAIL], expected_records.num() != 0));
    end
    check_records_ahb();
    check_records_tap();
    if (ahb_protocol_errors != 0) fail($sformatf("%0d AHB protocol errors", ahb_protocol_errors));
  endtask

  // Scan shift. test_mode is set over the TAP with SCAN_CFG, as a tester
  // would, and read back. Every chain then takes zeros for +flush cycles,
  // a single one, and a pseudo-random tail up to +cycles. The delay and
  // polarity at which scan_out follows scan_in give the chain's length and
  // inversion, and every later bit must follow at that delay.
  localparam int CHAINS = 36;

  task automatic run_scan();
    logic [63:0] data_out;
    int flush;
    int cycles;
    logic [CHAINS-1:0] shifted_in [$];
    logic [CHAINS-1:0] shifted_out [$];
    logic [CHAINS-1:0] lfsr [CHAINS];

    if (!$value$plusargs("flush=%d", flush)) flush = 4000;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2 * flush + 512;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    u_tap.move(1'b0);
    tap_instruction(IR_SCAN_CFG);
    u_tap.scan_dr(2, 64'b01, data_out);
    u_tap.scan_dr(2, 64'b01, data_out);
    if (data_out[1:0] !== 2'b01) fail($sformatf("SCAN_CFG reads %b after writing 01", data_out[1:0]));
    scan_en = 1'b1;

    // one cycle: inputs and sample well before the edge, both clocks in phase
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        if (t < flush) value = 1'b0;
        else if (t == flush) value = 1'b1;
        else begin
          if (t == flush + 1) lfsr[chain] = 36'h9_6A5C_3E71 ^ 36'(chain * 7919);
          lfsr[chain] = {lfsr[chain][34:0], lfsr[chain][35] ^ lfsr[chain][24]};
          value = lfsr[chain][0];
        end
        scan_in[chain] = value;
      end
      shifted_out.push_back(scan_out);
      shifted_in.push_back(scan_in);
      #(SHIFT_PERIOD / 4);
      core_clk = 1'b1;
      hclk = 1'b1;
      #(SHIFT_PERIOD / 2);
      core_clk = 1'b0;
      hclk = 1'b0;
      #(SHIFT_PERIOD / 4);
    end

    // out[t] shows in[t - length], inverted or not
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit steady;
      int length;
      int mismatches;
      steady = shifted_out[flush][chain];
      length = -1;
      mismatches = 0;
      for (int t = flush + 1; t < cycles && length < 0; t++) begin
        if (shifted_out[t][chain] != steady) length = t - flush;
      end
      if (length < 0) begin
        fail($sformatf("chain %0d: scan_out never follows scan_in in %0d cycles", chain, cycles));
        continue;
      end
      for (int t = flush; t < cycles; t++) begin
        if (shifted_out[t][chain] != (shifted_in[t - length][chain] ^ steady)) mismatches++;
      end
      $display("chain %0d length %0d inverted %0d mismatches %0d checked %0d", chain, length, steady,
               mismatches, cycles - flush);
      if (mismatches != 0) fail($sformatf("chain %0d: %0d bits differ at length %0d", chain, mismatches, length));
      if (cycles - flush - length < 256) fail($sformatf("chain %0d: fewer than 256 bits checked", chain));
    end
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "bist";
    if (test == "bist") run_bist();
    else if (test == "scan") run_scan();
    else fail($sformatf("unknown test %s", test));
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(1ms);
    $display("TEST FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
