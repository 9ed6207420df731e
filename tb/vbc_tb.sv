`timescale 1ns/1ps
// Top-level testbench of lautoka-vbc
module vbc_tb;
  import vbc_pkg::*;
  import vbc_model::*;

  // register map
  localparam logic [31:0] REG_ID = 32'h000;
  localparam logic [31:0] REG_STATUS = 32'h004;
  localparam logic [31:0] REG_FRAME_CTRL = 32'h010;
  localparam logic [31:0] REG_SCREEN = 32'h014;
  localparam logic [31:0] REG_FRAME_TILES = 32'h018;
  localparam logic [31:0] REG_TILES_DONE = 32'h01C;
  localparam logic [31:0] REG_FLUSHES = 32'h020;
  localparam logic [31:0] REG_BIST_CTRL = 32'h030;
  localparam logic [31:0] REG_BIST_SEL = 32'h034;
  localparam logic [31:0] REG_BIST_REC0 = 32'h038;
  localparam logic [31:0] REG_BIST_REC1 = 32'h03C;
  localparam logic [31:0] REG_BIST_REC2 = 32'h040;
  localparam logic [31:0] REG_DRAW_TABLE = 32'h400;
  localparam logic [31:0] ID_VALUE = 32'h5642_4301;

  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_ABORT = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_FAIL = 4;
  localparam int STATUS_FRAME_DONE = 5;
  localparam int STATUS_DT_PENDING = 6;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_SCAN_CFG = 4'b0010;
  localparam logic [3:0] IR_BIST_START = 4'b0011;
  localparam logic [3:0] IR_BIST_SEL = 4'b0100;
  localparam logic [3:0] IR_BIST_RESULT = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A7C_0A03;

  // draw-table layout used by the runs
  localparam int WORKLOAD_MATERIALS = 8;
  localparam int RANDOM_FIRST_DRAW = 64;
  localparam int RANDOM_MATERIALS = BINS + 8;
  localparam int RANDOM_ALIASES = 16;
  localparam int RANDOM_DRAWS = RANDOM_MATERIALS + RANDOM_ALIASES;
  localparam int NEW_FIRST_DRAW = 192;
  localparam int NEW_DRAWS = 32;
  localparam int RING_FIRST_DRAW = 128;
  localparam int RING_EXTRA_DRAW = 112;
  localparam int RING_EXTRA_MATERIAL = 160;
  localparam int RING_EXTRA_STATE = 3500;

  // Minimum reset lengths. The core reset must also cover 4 hclk cycles.
  localparam int CORE_RESET_CYCLES = 16;
  // a core reset that outlasts any cut-off access's end by far (120.7 ns at the nominal core clock)
  localparam int LONG_CORE_RESET_CYCLES = 128;
  localparam int AHB_RESET_CYCLES = 2;
  localparam realtime TAP_RESET_NS = 10.0;
  localparam realtime HCLK_PERIOD = 2.5;

  // pix_ready and warp_valid are low from the sixth core edge after
  // core_rst_n falls, and the core domain leaves reset three core edges
  // after core_rst_n rises.
  localparam int RESET_QUIET_EDGES = 6;
  localparam int RELEASE_EDGES = 3;

  // limits of the workload
  localparam int TILE_CYCLES_LIMIT = 256;
  localparam int LATENCY_LIMIT = 11;

  // one skid and three crossbar cycles, the least the top adds, so the slice's figure is never understated
  localparam int TOP_LATENCY_CYCLES = 4;

  // An SE that raises warp_credit d edges after taking a flit sees a credit
  // loop of CREDIT_LOOP_EDGES + d cycles.
  localparam int CREDIT_LOOP_EDGES = 5;

  // A padded tile (264 rows) must overlap the emission of the tile before
  // it. Waiting for that emission instead would cost two emissions.
  localparam int PADDED_TILE_CYCLES_LIMIT = 2 * 264;

  // An AHB-Lite draw-table write must end within this many hclk cycles of
  // its address phase, whatever the slices are doing.
  localparam int DT_WRITE_CYCLES_LIMIT = 40;

  // a BIST run, from its start to its end in the core domain
  localparam int BIST_RUN_CYCLES = 2600;

  // Writes around a change of bist_select. A slice applies a draw-table
  // write at most APPLY_CYCLES core cycles after its data phase has ended.
  localparam realtime TCK_PERIOD = 40.0;
  localparam int APPLY_CYCLES = 9;
  localparam int SELECT_FIRST_DRAW = 240;

  // A refused write ends as any core access does: the address cycle, up to
  // six data-phase cycles, and the second cycle of ERROR.
  localparam int REFUSED_WRITE_CYCLES_LIMIT = 8;

  // clocks and resets
  real core_period;
  realtime core_high;
  realtime core_low;
  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;
  logic trst_n;

  // The design sees hresetn through a non-blocking copy. Driven straight from
  // the class tasks, Verilator left gate-level logic behind hresetn one edge
  // stale, so a netlist run saw the reset's old value for a cycle.
  logic hresetn_port;

  always @(hresetn) hresetn_port <= hresetn;

  // ports
  logic [SLICES-1:0] pix_valid;
  logic [SLICES*LANES*PIX_BITS-1:0] pix_data;
  logic [SLICES-1:0] pix_ready;
  logic [SLICES-1:0] warp_valid;
  logic [SLICES*FLIT_BITS-1:0] warp_flit;
  logic [SLICES*TAG_BITS-1:0] warp_tag;
  logic [SLICES-1:0] warp_credit;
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
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  vbc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn_port),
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

  // one slave on the bus, so HREADY is its own HREADYOUT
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

  // shader engines
  int drain_percent [SLICES];
  int se_credit_delay [SLICES];
  int default_credit_delay;
  bit credit_delay_given;
  bit credit_in_reset;
  int se_in_flight [SLICES];
  int se_overruns [SLICES];

  for (genvar se = 0; se < SLICES; se++) begin : g_se
    vbc_tb_se u_se (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .flit_valid(warp_valid[se]),
      .drain_percent(drain_percent[se]),
      .credit_delay(se_credit_delay[se]),
      .credit_in_reset(credit_in_reset),
      .credit(warp_credit[se]),
      .in_flight(se_in_flight[se]),
      .overruns(se_overruns[se])
    );
  end

  // ---------------------------------------------------------------------
  // Clocks

  // The core clock's high phase is rounded down to the picosecond.
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.943;
    core_high = real'(int'(core_period * 500.0)) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Checks and run end

  string test_name;
  int errors;
  classifier model;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
    if (errors >= 8) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Pixel drivers and the core-side monitor

  logic [LANES*PIX_BITS-1:0] beats [SLICES][$];
  int offer_percent [SLICES];

  // no offer for pause_cycles cycles once exactly pause_left beats are queued
  int pause_left [SLICES];
  int pause_cycles [SLICES];

  longint cycle;
  int reset_edges;
  int release_edges;
  int reset_length;
  longint first_accept_cycle [SLICES];
  realtime first_accept_time [SLICES];
  longint ready_rise_cycle [SLICES];

  // statistics of the measured run
  bit measure;
  longint tile_in_cycle [SLICES][$];
  longint tile_out_cycle [SLICES][$];
  int worst_latency;
  int latency_samples;

  // own-read frame: the last beat of each slice, and the first flit of its
  // last part at its own SE with the gap before it
  bit part_watch;
  longint last_beat_cycle [SLICES];
  longint last_flit_cycle [SLICES];
  longint part_head_cycle [SLICES];
  int part_gap [SLICES];

  // credit loop: first and last flit of each output while measured
  bit loop_measure;
  longint loop_first [SLICES];
  longint loop_last [SLICES];
  int loop_flits [SLICES];
  int loop_peak;

  // Pixels pushed before a checked core reset carry the top bit of their
  // primitive ID set and those pushed after it carry it clear, so a beat that
  // outlives the reset shows in the flits. -1 leaves the bit random.
  int stale_mark;
  bit stale_watch;

  // longest time from the fall of a long core reset to the end of the
  // core access that it cut off, and the number of accesses that it ended
  // with ERROR, over the reset_core sweep
  realtime longest_cut_ns;
  int long_reset_errors;

  // pix_ready samples taken while a BIST run is watched
  bit bist_watch;
  realtime ready_high_time [SLICES][$];
  realtime first_busy_time;

  // A tile in flight when BIST starts comes out with undefined pixels, so
  // only its warps' sizes and tags are checked.
  int undefined_tile [SLICES];

  // scoreboard state, one warp in progress per SE
  bit open_warp [SLICES];
  int open_slice [SLICES];
  logic [TAG_BITS-1:0] open_tag [SLICES];
  slot_t open_slots [SLICES][$];
  int open_flits [SLICES];
  longint open_head_cycle [SLICES];
  int warps_checked;
  int input_stalls;
  int credit_limited;
  int flits_checked;
  int tiles_seen;

  // Round robin at the outputs. A slice counts as waiting once its next warp
  // has been finished and its previous warp has left, both at least
  // WAIT_SETTLE_CYCLES ago, so that its head flit is surely at the crossbar
  // (bank-conflict stalls delay it by up to about 23 cycles). While it waits
  // for an output, no other slice may get two warps through that output.
  localparam int WAIT_SETTLE_CYCLES = 48;
  longint last_tail_cycle [SLICES];
  bit serving [SLICES];
  bit waiting [SLICES];
  int waiting_se [SLICES];
  int grants_while_waiting [SLICES][SLICES];
  int warps_past_waiting;

  initial begin
    pix_valid = '0;
    pix_data = '0;
    cycle = 0;
    reset_edges = 0;
    release_edges = 0;
    reset_length = 0;
    measure = 1'b0;
    loop_measure = 1'b0;
    loop_peak = 0;
    part_watch = 1'b0;
    stale_mark = -1;
    stale_watch = 1'b0;
    bist_watch = 1'b0;
    first_busy_time = -1;
    credit_in_reset = 1'b0;
    if ($value$plusargs("se_credit_delay=%d", default_credit_delay)) begin
      credit_delay_given = 1'b1;
    end else begin
      credit_delay_given = 1'b0;
      default_credit_delay = 1;
    end
    worst_latency = 0;
    latency_samples = 0;
    warps_checked = 0;
    input_stalls = 0;
    credit_limited = 0;
    flits_checked = 0;
    tiles_seen = 0;
    warps_past_waiting = 0;
    errors = 0;
    foreach (offer_percent[s]) begin
      offer_percent[s] = 100;
      pause_left[s] = -1;
      pause_cycles[s] = 0;
      drain_percent[s] = 100;
      se_credit_delay[s] = default_credit_delay;
      undefined_tile[s] = -1;
      loop_first[s] = -1;
      loop_last[s] = -1;
      loop_flits[s] = 0;
      first_accept_cycle[s] = -1;
      first_accept_time[s] = 0;
      ready_rise_cycle[s] = -1;
      open_warp[s] = 1'b0;
      open_slice[s] = 0;
      open_tag[s] = '0;
      open_flits[s] = 0;
      open_head_cycle[s] = 0;
      last_tail_cycle[s] = 0;
      serving[s] = 1'b0;
      waiting[s] = 1'b0;
      waiting_se[s] = 0;
      foreach (grants_while_waiting[s][other]) grants_while_waiting[s][other] = 0;
    end
    model = new();
  end

  function automatic void check_warp(int se);
    warp_item item;
    int slice = open_slice[se];
    logic [TAG_BITS-1:0] tag_mask;

    if (model.slices[slice].expected[se].size() == 0) begin
      fail($sformatf("SE %0d: extra warp from slice %0d, tag %h, %0d pixels",
                     se, slice, open_tag[se], open_slots[se].size()));
      return;
    end
    item = model.slices[slice].expected[se].pop_front();

    tag_mask = '1;
    if (!item.coords_known) begin
      tag_mask[TAG_X_LSB +: TILE_COORD_BITS] = '0;
      tag_mask[TAG_Y_LSB +: TILE_COORD_BITS] = '0;
    end
    if ((open_tag[se] & tag_mask) != (item.tag & tag_mask)) begin
      fail($sformatf("SE %0d slice %0d tile %0d: tag %h, expected %h", se, slice, item.tile,
                     open_tag[se], item.tag));
    end
    if (open_slots[se].size() != item.slots.size()) begin
      fail($sformatf("SE %0d slice %0d tile %0d tag %h: %0d pixels, expected %0d", se, slice,
                     item.tile, item.tag, open_slots[se].size(), item.slots.size()));
    end else if (item.tile != undefined_tile[slice]) begin
      foreach (item.slots[p]) begin
        if (open_slots[se][p] !== item.slots[p]) begin
          fail($sformatf("SE %0d slice %0d tile %0d tag %h: pixel %0d is %h (offset %0d), expected %h (offset %0d)",
                         se, slice, item.tile, item.tag, p, open_slots[se][p],
                         open_slots[se][p][OFFSET_BITS-1:0], item.slots[p],
                         item.slots[p][OFFSET_BITS-1:0]));
          break;
        end
      end
    end

    if (item.tile_first && measure) begin
      tile_out_cycle[slice].push_back(open_head_cycle[se]);
      if (!item.tile_flushed) begin
        int latency = int'(open_head_cycle[se] - 1 - item.tile_end_cycle);
        latency_samples++;
        if (latency > worst_latency) worst_latency = latency;
      end
    end
    if (item.tile_last) tiles_seen++;
    warps_checked++;
  endfunction

  function automatic void note_grant(int se, int source);
    serving[source] = 1'b1;
    foreach (waiting[s]) begin
      if (waiting[s] && waiting_se[s] == se && s != source) begin
        warps_past_waiting++;
        grants_while_waiting[s][source]++;
        if (grants_while_waiting[s][source] == 2) begin
          fail($sformatf("SE %0d: slice %0d got a second warp while slice %0d waited", se, source, s));
        end
      end
    end
  endfunction

  function automatic void update_waiting();
    foreach (waiting[s]) begin
      warp_item next = model.slices[s].next_warp();
      bit now_waiting = core_rst_n && !serving[s] && next != null &&
                        cycle >= next.ready_cycle + WAIT_SETTLE_CYCLES &&
                        cycle >= last_tail_cycle[s] + WAIT_SETTLE_CYCLES;
      if (!core_rst_n) serving[s] = 1'b0;
      if (!now_waiting || !waiting[s] || waiting_se[s] != next.se) begin
        foreach (grants_while_waiting[s][other]) grants_while_waiting[s][other] = 0;
      end
      waiting[s] = now_waiting;
      if (now_waiting) waiting_se[s] = next.se;
    end
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    if (!core_rst_n) begin
      reset_edges = reset_edges + 1;
      release_edges = 0;
    end else begin
      if (reset_edges != 0) reset_length = reset_edges;
      reset_edges = 0;
      release_edges = release_edges + 1;
    end

    // No transfer while the core domain is in reset. The values checked at
    // an edge are those that the edge before it left.
    if (reset_edges > RESET_QUIET_EDGES ||
        (core_rst_n && reset_length > RESET_QUIET_EDGES && release_edges <= RELEASE_EDGES)) begin
      if (pix_ready != '0) fail($sformatf("pix_ready %b during core reset", pix_ready));
      if (warp_valid != '0) fail($sformatf("warp_valid %b during core reset", warp_valid));
    end
    if (bist_watch) begin
      foreach (ready_high_time[s]) if (pix_ready[s]) ready_high_time[s].push_back($realtime);
    end

    // accepted beats
    for (int s = 0; s < SLICES; s++) begin
      if (core_rst_n && pix_ready[s] && ready_rise_cycle[s] < 0) ready_rise_cycle[s] = cycle;
      if (core_rst_n && pix_valid[s] && !pix_ready[s]) input_stalls++;
      if (pix_valid[s] && pix_ready[s]) begin
        if (beats[s].size() == 0) begin
          fail($sformatf("slice %0d accepted a beat the bench did not offer", s));
        end else begin
          if (core_rst_n) begin
            model.slices[s].beat_in(beats[s][0], cycle);
            if (first_accept_cycle[s] < 0) begin
              first_accept_cycle[s] = cycle;
              first_accept_time[s] = $realtime;
            end
            if (measure && model.slices[s].beat == 1) tile_in_cycle[s].push_back(cycle);
            if (part_watch) last_beat_cycle[s] = cycle;
          end
          void'(beats[s].pop_front());
        end
      end
    end

    // warp flits
    for (int se = 0; se < SLICES; se++) begin
      logic [FLIT_BITS-1:0] flit;
      logic [TAG_BITS-1:0] tag;
      int count;
      int source;

      if (!core_rst_n) begin
        open_warp[se] = 1'b0;
        open_slots[se].delete();
      end else if (warp_valid[se]) begin
        flit = warp_flit[se*FLIT_BITS +: FLIT_BITS];
        tag = warp_tag[se*TAG_BITS +: TAG_BITS];
        count = int'(flit[FLIT_COUNT_LSB +: 2]) + 1;
        source = int'(flit[FLIT_SRC_LSB +: 3]);
        flits_checked++;
        if (se_in_flight[se] >= SE_CREDITS - 1) credit_limited++;
        if (part_watch) begin
          if (flit[FLIT_HEAD] && part_head_cycle[se] < 0 &&
              tag[TAG_STATE_LSB +: STATE_BITS] == STATE_BITS'(RING_EXTRA_STATE + se)) begin
            part_head_cycle[se] = cycle;
            part_gap[se] = int'(cycle - last_flit_cycle[se]) - 1;
          end
          last_flit_cycle[se] = cycle;
        end
        if (loop_measure) begin
          if (loop_first[se] < 0) loop_first[se] = cycle;
          loop_last[se] = cycle;
          loop_flits[se]++;
        end
        if (stale_watch) begin
          for (int k = 0; k < count && k < LANES; k++) begin
            if (flit[k*SLOT_BITS + SLOT_BITS - 1] === 1'b1) begin
              fail($sformatf("SE %0d: slot %0d carries a pixel from before the core reset (offset %0d)", se, k,
                             flit[k*SLOT_BITS +: OFFSET_BITS]));
              break;
            end
          end
        end

        if ($isunknown(flit[FLIT_BITS-1:FLIT_HEAD]) || $isunknown(tag)) begin
          fail($sformatf("SE %0d: unknown bits in flit control %b or tag %h", se,
                         flit[FLIT_BITS-1:FLIT_HEAD], tag));
        end
        if (flit[FLIT_BITS-1] !== 1'b0) fail($sformatf("SE %0d: flit bit 143 set", se));
        if (tag[TAG_SE_LSB +: SE_BITS] != SE_BITS'(se)) begin
          fail($sformatf("SE %0d: warp with tag %h for SE %0d", se, tag, tag[TAG_SE_LSB +: SE_BITS]));
        end

        if (flit[FLIT_HEAD]) begin
          if (open_warp[se]) begin
            fail($sformatf("SE %0d: head flit from slice %0d inside a warp of slice %0d", se,
                           source, open_slice[se]));
          end
          open_warp[se] = 1'b1;
          open_slice[se] = source;
          open_tag[se] = tag;
          open_slots[se].delete();
          open_flits[se] = 0;
          open_head_cycle[se] = cycle;
          note_grant(se, source);
        end else if (!open_warp[se]) begin
          fail($sformatf("SE %0d: flit from slice %0d outside a warp", se, source));
        end

        if (open_warp[se]) begin
          if (source != open_slice[se]) begin
            fail($sformatf("SE %0d: flit of slice %0d inside a warp of slice %0d", se, source,
                           open_slice[se]));
          end
          if (tag != open_tag[se]) begin
            fail($sformatf("SE %0d: tag %h changed to %h inside a warp", se, open_tag[se], tag));
          end
          if (count < LANES && !flit[FLIT_TAIL]) begin
            fail($sformatf("SE %0d: partial flit (%0d slots) before the tail", se, count));
          end
          open_flits[se]++;
          if (open_flits[se] > WARP_ROWS) fail($sformatf("SE %0d: warp longer than %0d flits", se, WARP_ROWS));
          for (int k = 0; k < count; k++) open_slots[se].push_back(flit[k*SLOT_BITS +: SLOT_BITS]);
          if (flit[FLIT_TAIL]) begin
            check_warp(se);
            open_warp[se] = 1'b0;
            open_slots[se].delete();
            serving[open_slice[se]] = 1'b0;
            last_tail_cycle[open_slice[se]] = cycle;
          end
        end
      end
    end

    if (!core_rst_n) model.reset();
    update_waiting();
    if (loop_measure) begin
      foreach (se_in_flight[se]) if (se_in_flight[se] > loop_peak) loop_peak = se_in_flight[se];
    end

    // offer the next beats; an offered beat stays until it is taken
    for (int s = 0; s < SLICES; s++) begin
      bit offer;
      offer = 1'b0;
      if (beats[s].size() > 0) begin
        if (pix_valid[s] && !pix_ready[s]) begin
          offer = 1'b1;
        end else if (beats[s].size() == pause_left[s] && pause_cycles[s] > 0) begin
          pause_cycles[s]--;
        end else begin
          offer = (($urandom % 100) < offer_percent[s]);
        end
      end
      pix_valid[s] <= offer;
      if (offer) pix_data[s*LANES*PIX_BITS +: LANES*PIX_BITS] <= beats[s][0];
    end
  end

  // ---------------------------------------------------------------------
  // AHB-Lite monitor: the slave idles with HREADYOUT high in its reset

  int ahb_reset_edges;
  longint hcycle;

  initial begin
    ahb_reset_edges = 0;
    hcycle = 0;
  end

  always @(posedge hclk) hcycle <= hcycle + 1;

  // last rising edge of each clock, for aiming accesses at a core edge
  longint core_edges;
  realtime last_core_edge;
  realtime last_hclk_edge;

  initial begin
    core_edges = 0;
    last_core_edge = 0;
    last_hclk_edge = 0;
  end

  always @(posedge core_clk) begin
    core_edges++;
    last_core_edge = $realtime;
  end

  always @(posedge hclk) last_hclk_edge = $realtime;

  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_reset_edges++;
      if (ahb_reset_edges >= 2 && ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low during hresetn");
    end else begin
      ahb_reset_edges = 0;
    end
  end

  bit throttle_on;
  realtime last_busy_time;

  function automatic int queued_beats();
    int total = 0;
    foreach (beats[s]) total += beats[s].size();
    return total;
  endfunction

  function automatic int open_warps();
    int total = 0;
    foreach (open_warp[se]) total += open_warp[se];
    return total;
  endfunction

  // The runs live in a class because Verilator copies every timed task
  // of a module into each place that calls it.
  class bench_program;

    // ---------------------------------------------------------------------
    // AHB-Lite accesses

    task automatic ahb_access(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output bit aborted);
      int waits;
      @(posedge hclk);
      u_ahb.transfer(write, address, wdata, size, rdata, error, aborted, waits);
    endtask

    task automatic ahb_write(input logic [31:0] address, input logic [31:0] data);
      logic [31:0] rdata;
      bit error;
      bit aborted;
      ahb_access(1'b1, address, data, 3'd2, rdata, error, aborted);
      if (error || aborted) fail($sformatf("AHB write %h to %h: error %0d aborted %0d", data, address, error, aborted));
    endtask

    task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
      bit error;
      bit aborted;
      ahb_access(1'b0, address, 32'h0, 3'd2, data, error, aborted);
      if (error || aborted) fail($sformatf("AHB read of %h: error %0d aborted %0d", address, error, aborted));
    endtask

    task automatic ahb_expect(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] value);
      logic [31:0] data;
      ahb_read(address, data);
      if ((data & mask) !== (value & mask)) begin
        fail($sformatf("AHB read of %h gave %h, expected %h under mask %h", address, data, value, mask));
      end
    endtask

    task automatic read_status(output logic [31:0] status);
      ahb_read(REG_STATUS, status);
    endtask

    // poll STATUS until (STATUS & mask) == value
    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit_ns,
                               input string what);
      logic [31:0] status;
      realtime start = $realtime;
      bit done = 1'b0;
      while (!done) begin
        read_status(status);
        done = ((status & mask) == value);
        if (!done && $realtime - start > limit_ns) begin
          fail($sformatf("timed out waiting for %s, STATUS %h", what, status));
          done = 1'b1;
        end
      end
    endtask

    task automatic wait_core_ready();
      wait_status(32'h1 << STATUS_CORE_RESET, 32'h0, 2000, "core reset to end in STATUS");
    endtask

    // ---------------------------------------------------------------------
    // Draw table

    function automatic logic [31:0] table_entry(logic [7:0] material, int se, int state);
      logic [31:0] entry = '0;
      entry[DT_MAT_LSB +: MAT_BITS] = material;
      entry[DT_SE_LSB +: SE_BITS] = SE_BITS'(se);
      entry[DT_STATE_LSB +: STATE_BITS] = STATE_BITS'(state);
      return entry;
    endfunction

    // workload draw s*8+m: material 16s+m, SE s
    function automatic logic [31:0] workload_entry(int draw);
      int s = draw / WORKLOAD_MATERIALS;
      int m = draw % WORKLOAD_MATERIALS;
      return table_entry(8'(s * 16 + m), s, draw * 5 + 1);
    endfunction

    // Random materials crowd SEs 0 to 2, so several slices contend for one SE.
    function automatic int random_se(int material);
      return (material % 2 == 0) ? (material / 2) % 3 : material % SLICES;
    endfunction

    function automatic logic [31:0] random_entry(int material);
      return table_entry(8'(128 + material), random_se(material), material * 97 + 11);
    endfunction

    // the first materials have a second draw ID
    function automatic logic [7:0] random_draw(int material);
      if (material < RANDOM_ALIASES && ($urandom % 2) == 1) return 8'(RANDOM_FIRST_DRAW + RANDOM_MATERIALS + material);
      return 8'(RANDOM_FIRST_DRAW + material);
    endfunction

    // Every draw-table write is timed from its address phase to the edge that
    // ends its data phase.
    task automatic timed_dt_write(input int draw, input logic [31:0] entry, output int cycles);
      logic [31:0] rdata;
      bit error;
      bit aborted;
      longint start;
      model.lookup.entry[draw] = entry;
      @(posedge hclk);
      start = hcycle;
      u_ahb.transfer(1'b1, REG_DRAW_TABLE + 32'(4 * draw), entry, 3'd2, rdata, error, aborted, cycles);
      cycles = int'(hcycle - start);
      if (error || aborted) begin
        fail($sformatf("draw-table write %h to draw %0d: error %0d aborted %0d", entry, draw, error, aborted));
      end else if (cycles > DT_WRITE_CYCLES_LIMIT) begin
        fail($sformatf("draw-table write to draw %0d took %0d hclk cycles, limit %0d", draw, cycles,
                       DT_WRITE_CYCLES_LIMIT));
      end
    endtask

    task automatic dt_write(input int draw, input logic [31:0] entry);
      int cycles;
      timed_dt_write(draw, entry, cycles);
    endtask

    // first hclk edge after the given time; a transfer called there has its
    // address phase sampled one hclk cycle later
    task automatic hclk_after(input realtime at);
      if ($realtime < at) #(at - $realtime);
      @(posedge hclk);
    endtask

    // One draw-table write called at an hclk edge, with its response, the
    // edges of its address phase and of its end, and its length in hclk
    // cycles from the call. The model is left to the caller.
    task automatic raw_dt_write(input int draw, input logic [31:0] entry, output bit error,
                                output realtime address_time, output realtime end_time, output int cycles);
      logic [31:0] rdata;
      bit aborted;
      int waits;
      longint start = hcycle;
      address_time = $realtime + HCLK_PERIOD;
      u_ahb.transfer(1'b1, REG_DRAW_TABLE + 32'(4 * draw), entry, 3'd2, rdata, error, aborted, waits);
      end_time = $realtime;
      cycles = int'(hcycle - start);
      if (aborted) fail($sformatf("draw-table write to draw %0d aborted", draw));
    endtask

    function automatic string response_name(bit error);
      return error ? "ERROR" : "OKAY";
    endfunction

    // A refused write ends with ERROR after an ordinary core access, sets
    // STATUS.abort and never raises STATUS bit 6. STATUS is read at once,
    // because a write that went through shows bit 6 only for a few cycles.
    task automatic check_refused(input int draw, input bit error, input int cycles, input string when);
      logic [31:0] status;
      if (!error) begin
        fail($sformatf("draw-table write to draw %0d %s ended OKAY, expected ERROR", draw, when));
      end else if (cycles > REFUSED_WRITE_CYCLES_LIMIT) begin
        fail($sformatf("refused draw-table write to draw %0d %s took %0d hclk cycles, limit %0d", draw, when,
                       cycles, REFUSED_WRITE_CYCLES_LIMIT));
      end
      for (int i = 0; i < 3; i++) begin
        read_status(status);
        if (status[STATUS_DT_PENDING]) begin
          fail($sformatf("STATUS %h shows a pending draw-table write after the refused write %s", status, when));
        end
      end
      if (error && !status[STATUS_ABORT]) fail($sformatf("refused draw-table write %s left STATUS.abort clear", when));
      ahb_write(REG_STATUS, 32'h1 << STATUS_ABORT);
      ahb_expect(REG_STATUS, 32'h1 << STATUS_ABORT, 32'h0);
    endtask

    task automatic refused_dt_write(input int draw, input logic [31:0] entry, input string when);
      bit error;
      realtime address_time;
      realtime end_time;
      int cycles;
      @(posedge hclk);
      raw_dt_write(draw, entry, error, address_time, end_time, cycles);
      check_refused(draw, error, cycles, when);
    endtask

    // Draws SELECT_FIRST_DRAW + index: an old entry, and a new one for another SE.
    function automatic logic [31:0] select_entry(int index, bit new_entry);
      if (new_entry) return table_entry(8'(232 + index), (index + 5) % SLICES, 7100 + index);
      return table_entry(8'(248 + index), index % SLICES, 7000 + index);
    endfunction

    task automatic load_workload_table();
      for (int d = 0; d < SLICES * WORKLOAD_MATERIALS; d++) dt_write(d, workload_entry(d));
    endtask

    task automatic load_random_table();
      for (int i = 0; i < RANDOM_DRAWS; i++) dt_write(RANDOM_FIRST_DRAW + i, random_entry(i % RANDOM_MATERIALS));
    endtask

    // ---------------------------------------------------------------------
    // Tiles

    logic [7:0] tile_draw [LANES * TILE_BEATS];
    int material_list [$];

    function automatic void push_tile(int s);
      logic [PRIM_BITS-1:0] primitive_id = PRIM_BITS'($urandom);
      for (int b = 0; b < TILE_BEATS; b++) begin
        logic [LANES*PIX_BITS-1:0] data;
        for (int lane = 0; lane < LANES; lane++) begin
          if (($urandom % 8) == 0) primitive_id = PRIM_BITS'($urandom);
          if (stale_mark >= 0) primitive_id[PRIM_BITS-1] = stale_mark[0];
          data[lane*PIX_BITS +: PIX_BITS] = {tile_draw[b*LANES + lane], primitive_id};
        end
        beats[s].push_back(data);
      end
    endfunction

    // whole beats of one material in runs, all for slice s's own SE
    function automatic void make_workload_tile(int s);
      int b = 0;
      while (b < TILE_BEATS) begin
        int run = 1 + $urandom % 24;
        logic [7:0] draw = 8'(s * WORKLOAD_MATERIALS + $urandom % WORKLOAD_MATERIALS);
        for (int i = 0; i < run && b < TILE_BEATS; i++) begin
          for (int lane = 0; lane < LANES; lane++) tile_draw[b*LANES + lane] = draw;
          b++;
        end
      end
    endfunction

    // runs of whole beats as in the workload, each run for one of two SEs
    function automatic void make_two_se_tile(int first_se, int second_se);
      int b = 0;
      while (b < TILE_BEATS) begin
        int run = 1 + $urandom % 12;
        int se = ($urandom % 2 == 0) ? first_se : second_se;
        logic [7:0] draw = 8'(se * WORKLOAD_MATERIALS + $urandom % WORKLOAD_MATERIALS);
        for (int i = 0; i < run && b < TILE_BEATS; i++) begin
          for (int lane = 0; lane < LANES; lane++) tile_draw[b*LANES + lane] = draw;
          b++;
        end
      end
    endfunction

    function automatic void pick_materials(int count);
      int pool [$];
      material_list.delete();
      for (int m = 0; m < RANDOM_MATERIALS; m++) pool.push_back(m);
      pool.shuffle();
      for (int i = 0; i < count; i++) material_list.push_back(pool[i]);
    endfunction

    // pixels from material_list, each kept from the pixel before with the given odds
    function automatic void make_random_tile(int keep_percent);
      int current = material_list[$urandom % material_list.size()];
      for (int p = 0; p < LANES * TILE_BEATS; p++) begin
        if (($urandom % 100) >= keep_percent) current = material_list[$urandom % material_list.size()];
        tile_draw[p] = random_draw(current);
      end
    endfunction

    function automatic int material_of(logic [7:0] draw);
      return int'(draw) - RANDOM_FIRST_DRAW - ((int'(draw) >= RANDOM_FIRST_DRAW + RANDOM_MATERIALS) ? RANDOM_MATERIALS : 0);
    endfunction

    // exactly `count` materials, with unaligned counts
    function automatic void make_exact_tile(int count);
      int uses [RANDOM_MATERIALS];
      pick_materials(count);
      make_random_tile(60);
      foreach (uses[m]) uses[m] = 0;
      foreach (tile_draw[p]) uses[material_of(tile_draw[p])]++;
      foreach (material_list[i]) begin
        int m = material_list[i];
        while (uses[m] == 0) begin
          int p = $urandom % (LANES * TILE_BEATS);
          int other = material_of(tile_draw[p]);
          if (uses[other] > 1) begin
            uses[other]--;
            uses[m]++;
            tile_draw[p] = random_draw(m);
          end
        end
      end
    endfunction

    // B materials opened in order, lane by lane, the first beats opening four
    // bins each; pads with the first material
    function automatic void open_bins_in_order(output int next_pixel);
      int p = 0;
      for (int i = 0; i < BINS; i++) begin
        tile_draw[p] = random_draw(material_list[i]);
        p++;
      end
      while (p % LANES != 0) begin
        tile_draw[p] = random_draw(material_list[0]);
        p++;
      end
      next_pixel = p;
    endfunction

    function automatic void fill_from(int first_pixel, int last_pixel, int pool_size, int keep_percent);
      int current = material_list[$urandom % pool_size];
      for (int p = first_pixel; p < last_pixel; p++) begin
        if (($urandom % 100) >= keep_percent) current = material_list[$urandom % pool_size];
        tile_draw[p] = random_draw(current);
      end
    endfunction

    // B+1 materials inside one group: [M_B, M0, M0, M1] then [M2 x4], after
    // which a stale match would put M2's pixels in M1's bin
    function automatic void make_flush_inside_tile();
      int p;
      int group;
      pick_materials(BINS + 1);
      open_bins_in_order(p);
      group = 21;
      fill_from(p, group * LANES, BINS, 50);
      p = group * LANES;
      tile_draw[p + 0] = random_draw(material_list[BINS]);
      tile_draw[p + 1] = random_draw(material_list[0]);
      tile_draw[p + 2] = random_draw(material_list[0]);
      tile_draw[p + 3] = random_draw(material_list[1]);
      for (int lane = 0; lane < LANES; lane++) tile_draw[p + LANES + lane] = random_draw(material_list[2]);
      fill_from(p + 2 * LANES, LANES * TILE_BEATS, BINS / 2, 50);
    endfunction

    // B+1 materials across a group boundary: the group right after the one
    // that opened the last bin brings M_B along with that bin's material
    function automatic void make_flush_across_tile();
      int p;
      pick_materials(BINS + 1);
      open_bins_in_order(p);
      tile_draw[p + 0] = random_draw(material_list[BINS]);
      tile_draw[p + 1] = random_draw(material_list[BINS - 1]);
      tile_draw[p + 2] = random_draw(material_list[0]);
      tile_draw[p + 3] = random_draw(material_list[BINS - 1]);
      tile_draw[p + 4] = random_draw(material_list[BINS - 1]);
      tile_draw[p + 5] = random_draw(material_list[BINS - 1]);
      tile_draw[p + 6] = random_draw(material_list[0]);
      tile_draw[p + 7] = random_draw(material_list[BINS]);
      fill_from(p + 2 * LANES, LANES * TILE_BEATS, BINS / 2, 50);
    endfunction

    // groups that open four bins at fill 0, then aligned groups of four
    function automatic void make_open_four_tile();
      int p;
      pick_materials(BINS);
      open_bins_in_order(p);
      while (p < LANES * TILE_BEATS) begin
        logic [7:0] draw = random_draw(material_list[$urandom % BINS]);
        for (int lane = 0; lane < LANES; lane++) tile_draw[p + lane] = draw;
        p += LANES;
      end
    endfunction

    // ring draw 128+16s+m: material 16s+m, SE s, so every slice has its own SE
    function automatic logic [31:0] ring_entry(int slice, int material);
      return table_entry(8'(slice * BINS + material), slice, 3000 + slice * BINS + material);
    endfunction

    function automatic logic [7:0] ring_draw(int slice, int material);
      return 8'(RING_FIRST_DRAW + slice * BINS + material);
    endfunction

    // B materials of 2 mod 4 pixels each, in runs, so that every bin pads
    // its last row and the tile takes 256 + B/2 rows. The last four runs
    // each keep one pixel back for the last beat, which then lands in rows
    // that have room, so the tile ends with a group that takes no new row.
    function automatic void make_partial_row_tile(int s);
      int counts [BINS];
      int order [$];
      int p = 0;
      foreach (counts[m]) begin
        counts[m] = 2;
        order.push_back(m);
      end
      for (int i = 0; i < (LANES * TILE_BEATS - 2 * BINS) / 4; i++) begin
        int m = $urandom % BINS;
        counts[m] += 4;
      end
      order.shuffle();
      foreach (order[i]) begin
        int kept = (i >= BINS - LANES) ? 1 : 0;
        for (int k = 0; k < counts[order[i]] - kept; k++) begin
          tile_draw[p] = ring_draw(s, order[i]);
          p++;
        end
      end
      for (int i = BINS - LANES; i < BINS; i++) begin
        tile_draw[p] = ring_draw(s, order[i]);
        p++;
      end
    endfunction

    // Whole beats alternating between two materials: 256 rows, no conflict.
    // The flushing variant opens the other B - 2 materials two pixels each
    // in beats 2 to 8, and a further one at beat 128. It flushes once, into
    // parts of 135 and 128 rows.
    function automatic void make_alternating_tile(int s, bit flush);
      for (int b = 0; b < TILE_BEATS; b++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [7:0] draw = ring_draw(s, b % 2);
          if (flush && b >= 2 && b < 2 + (BINS - 2) / 2) draw = ring_draw(s, 2 * b - 2 + lane / 2);
          if (flush && b == TILE_BEATS / 2) draw = 8'(RING_EXTRA_DRAW + s);
          tile_draw[b*LANES + lane] = draw;
        end
      end
    endfunction

    // Link entries written with the carry set. Run as the first tile after
    // reset, it gives X rows 68 and 69 and F row 70. From row 71 the groups
    // [A, B, C, X] take four rows at a time from a base of 3 mod 4, so every
    // link port writes with its carry, and X's third row (74) reaches entry
    // 68 through port 2.
    function automatic void make_link_carry_tile();
      pick_materials(5);
      for (int b = 0; b < TILE_BEATS; b++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int m = 0;
          if (b == 68 || b == 69) m = 1;
          if (b > 70) m = (lane == 3) ? 1 : 2 + lane;
          tile_draw[b*LANES + lane] = random_draw(material_list[m]);
        end
      end
    endfunction

    // ring material m of slice s, where m = BINS is the slice's extra material
    function automatic void ring_beat(int s, int b, int m0, int m1, int m2, int m3);
      int lane_material [LANES] = '{m0, m1, m2, m3};
      foreach (lane_material[lane]) begin
        int m = lane_material[lane];
        tile_draw[b*LANES + lane] = (m < BINS) ? ring_draw(s, m) : 8'(RING_EXTRA_DRAW + s);
      end
    endfunction

    function automatic void ring_beats(int s, int first, int last, int m);
      for (int b = first; b <= last; b++) ring_beat(s, b, m, m, m, m);
    endfunction

    // Bin 0 (A) takes its last row in the tile's last group, [A, B, B, B],
    // whose link lands one edge after the hand-over. With three rows, bin 0's
    // head entry is still old when the hand-over looks it up. With four, the
    // link of its second row lands at the edge before the walk asks for it.
    // The conflicting variant ends on [B, B, B, C], [C x 4], [A, B, C, C],
    // whose first three lanes meet in one bank, so S3 holds the last group
    // for two more cycles while bin 0's link is pending.
    function automatic void make_late_link_tile(int s, int rows, bit conflict);
      ring_beats(s, 0, rows - 2, 0);
      if (conflict) begin
        ring_beats(s, rows - 1, 252, 1);
        ring_beat(s, 253, 1, 1, 1, 2);
        ring_beats(s, 254, 254, 2);
        ring_beat(s, 255, 0, 1, 2, 2);
      end else begin
        ring_beats(s, rows - 1, 254, 1);
        ring_beat(s, 255, 0, 1, 1, 1);
      end
    endfunction

    // A tile that flushes twice. Its first part is short, so the emitter is
    // idle when the second part ends. The group ahead of the second flush
    // gives bin 0 of that part (the extra material) its third row, and the
    // link lands at the edge before the hand-over looks up bin 0's head.
    function automatic void make_flush_link_tile(int s);
      for (int b = 0; b < 4; b++) ring_beat(s, b, 4*b, 4*b + 1, 4*b + 2, 4*b + 3);
      ring_beats(s, 4, 7, 0);
      ring_beats(s, 8, 9, BINS);
      for (int b = 0; b < 3; b++) ring_beat(s, 10 + b, 4*b, 4*b + 1, 4*b + 2, 4*b + 3);
      ring_beat(s, 13, 12, 13, 14, 14);
      ring_beats(s, 14, 198, 0);
      ring_beats(s, 199, 199, BINS);
      ring_beats(s, 200, 255, BINS - 1);
    endfunction

    // A tile whose first part takes 259 rows and flushes, so that its last
    // part of five groups follows in the same half without alignment.
    // Counted from the first part's first row, which stands on a half
    // boundary, the first part ends on [14, 14, 15, 15] with bin 15's last
    // row at 258, past the boundary, and the last group, of the extra
    // material, writes row 263.
    function automatic void make_own_read_tile(int s);
      int b = 0;
      for (int m = 0; m < BINS; m++) begin
        int run = (m == BINS - 1) ? 18 : 15;
        ring_beats(s, b, b + run - 1, m);
        b += run;
      end
      for (int m = 0; m < BINS; m += 2) begin
        ring_beat(s, b, m, m, m + 1, m + 1);
        b++;
      end
      ring_beats(s, b, TILE_BEATS - 1, BINS);
    endfunction

    // all beats taken and every expected warp seen
    task automatic wait_idle(input int limit_cycles);
      int waited = 0;
      while (queued_beats() != 0 || model.pending_warps() != 0 || open_warps() != 0) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit_cycles) begin
          fail($sformatf("not idle after %0d cycles: %0d beats queued, %0d warps expected, %0d open",
                         limit_cycles, queued_beats(), model.pending_warps(), open_warps()));
          foreach (model.slices[s]) begin
            foreach (model.slices[s].expected[se]) begin
              if (model.slices[s].expected[se].size() != 0) begin
                $display("  slice %0d to SE %0d: %0d warps missing, first tag %h", s, se,
                         model.slices[s].expected[se].size(), model.slices[s].expected[se][0].tag);
              end
            end
            if (beats[s].size() != 0) $display("  slice %0d: %0d beats not taken, pix_ready %b", s, beats[s].size(), pix_ready[s]);
          end
          break;
        end
      end
      repeat (4) @(posedge core_clk);
    endtask

    // ---------------------------------------------------------------------
    // Frames

    task automatic start_frame(input int width_field, input int interleave, input int tiles);
      ahb_write(REG_SCREEN, 32'((interleave << 8) | (width_field & 255)));
      ahb_write(REG_FRAME_TILES, 32'(tiles));
      ahb_write(REG_FRAME_CTRL, 32'h1);
      model.start_frame(width_field, interleave);
      tiles_seen = 0;
    endtask

    // counters against the model once the traffic has drained
    task automatic check_frame(input int frame_tiles);
      repeat (8) @(posedge hclk);
      ahb_expect(REG_TILES_DONE, 32'hffff, 32'(tiles_seen));
      ahb_expect(REG_FLUSHES, 32'hffff, 32'(model.flushes()));
      if (tiles_seen >= frame_tiles) begin
        ahb_expect(REG_STATUS, 32'h1 << STATUS_FRAME_DONE, 32'h1 << STATUS_FRAME_DONE);
      end else begin
        ahb_expect(REG_STATUS, 32'h1 << STATUS_FRAME_DONE, 32'h0);
      end
      $display("frame: %0d tiles, %0d flushes, %0d warps, %0d flits checked", tiles_seen,
               model.flushes(), warps_checked, flits_checked);
    endtask

    // ---------------------------------------------------------------------
    // Resets

    function automatic int core_reset_cycles();
      int cycles = CORE_RESET_CYCLES;
      int cover_ahb = int'($ceil(4.0 * HCLK_PERIOD / core_period)) + 1;
      return (cover_ahb > cycles) ? cover_ahb : cycles;
    endfunction

    task automatic power_on_reset();
      core_rst_n = 1'b0;
      hresetn = 1'b0;
      trst_n = 1'b1;
      scan_en = 1'b0;
      scan_in = '0;

      // trst_n is driven high first and falls a little later. A random start
      // can leave it low from time zero, and tck has no edge in the pulse, so
      // without a falling edge the TAP flops would keep their random state.
      #1.0;
      trst_n = 1'b0;
      #(TAP_RESET_NS);
      trst_n = 1'b1;
      repeat (core_reset_cycles()) @(posedge core_clk);
      @(posedge hclk);
      hresetn <= 1'b1;
      @(posedge core_clk);
      core_rst_n <= 1'b1;
      u_tap.move(1'b0);
      wait_core_ready();
    endtask

    // Held at the minimum length. While it is held, the slices' queues are
    // replaced by fresh tiles so that the first beat waits at the port for
    // the first cycle of pix_ready. An SE told to return credits during the
    // reset stops at the edge before the release, so warp_credit is high
    // only while core_rst_n is low.
    task automatic core_reset(input int cycles, input int fresh_tiles, input bit workload_tiles);
      @(posedge core_clk);
      core_rst_n <= 1'b0;
      repeat (RESET_QUIET_EDGES + 1) @(posedge core_clk);
      if (stale_mark >= 0) begin
        stale_mark = 0;
        stale_watch = 1'b1;
      end
      foreach (beats[s]) begin
        beats[s].delete();
        ready_rise_cycle[s] = -1;
        first_accept_cycle[s] = -1;
        for (int t = 0; t < fresh_tiles; t++) begin
          if (workload_tiles) begin
            make_workload_tile(s);
          end else begin
            pick_materials(12);
            make_random_tile(40);
          end
          push_tile(s);
        end
      end
      repeat (cycles - RESET_QUIET_EDGES - 2) @(posedge core_clk);
      credit_in_reset = 1'b0;
      @(posedge core_clk);
      core_rst_n <= 1'b1;
    endtask

    function automatic void end_stale_watch();
      stale_mark = -1;
      stale_watch = 1'b0;
    endfunction

    // waits until `count` streams have been held at the port with a beat
    // offered for a few cycles
    task automatic wait_held_streams(input int count, input int limit_cycles);
      int held_for [SLICES] = '{default: 0};
      int held = 0;
      int waited = 0;
      while (held < count && waited < limit_cycles) begin
        @(posedge core_clk);
        waited++;
        held = 0;
        foreach (held_for[s]) begin
          held_for[s] = (pix_valid[s] && !pix_ready[s]) ? held_for[s] + 1 : 0;
          if (held_for[s] >= 4) held++;
        end
      end
      if (held < count) begin
        fail($sformatf("only %0d streams held at the port after %0d cycles", held, waited));
      end else begin
        $display("%0d streams held at the port with beats in their skids", held);
      end
    endtask

    // the first beat goes in at the first edge that sees pix_ready
    task automatic check_first_beats(input longint released);
      repeat (64) @(posedge core_clk);
      foreach (beats[s]) begin
        if (ready_rise_cycle[s] < 0) begin
          fail($sformatf("slice %0d: pix_ready still low 64 cycles after the core reset", s));
        end else if (first_accept_cycle[s] != ready_rise_cycle[s]) begin
          fail($sformatf("slice %0d: pix_ready rose at cycle %0d but the first beat went in at %0d", s,
                         ready_rise_cycle[s] - released, first_accept_cycle[s] - released));
        end
      end
    endtask

    // ---------------------------------------------------------------------
    // TAP

    task automatic tap_read_idcode_from_reset();
      logic [63:0] data_out;
      u_tap.move(1'b0);
      u_tap.scan_dr(32, 64'h0, data_out);
      if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("TAP: IDCODE %h after reset", data_out[31:0]));
    endtask

    task automatic tap_instruction(input logic [3:0] code);
      logic [3:0] captured;
      u_tap.scan_ir(code, captured);
      if (captured !== 4'b0001) fail($sformatf("TAP: IR captured %b", captured));
    endtask

    task automatic tap_scan_cfg(input logic [1:0] value, output logic [1:0] captured);
      logic [63:0] data_out;
      tap_instruction(IR_SCAN_CFG);
      u_tap.scan_dr(2, 64'(value), data_out);
      captured = data_out[1:0];
    endtask

    task automatic tap_bist_start();
      logic [63:0] data_out;
      tap_instruction(IR_BIST_START);
      u_tap.scan_dr(1, 64'h1, data_out);
    endtask

    task automatic tap_bist_result(input int slice, input int macro, output logic [48:0] result);
      logic [63:0] data_out;
      tap_instruction(IR_BIST_SEL);
      u_tap.scan_dr(7, 64'((64'(slice) << 4) | 64'(macro)), data_out);
      u_tap.idle(8);
      tap_instruction(IR_BIST_RESULT);
      u_tap.scan_dr(49, 64'h0, data_out);
      result = data_out[48:0];
    endtask

    // Exit1-DR of a scan of the given length started now, at the rising edge
    // of tck that ended the TAP's last operation. Update-DR follows one tck
    // period later, and the update registers load half a period after that.
    function automatic realtime scan_exit1_time(int length);
      return $realtime + (3 + length) * TCK_PERIOD;
    endfunction

    // A SCAN_CFG scan with a draw-table write on each side of the falling
    // edge in Update-DR, where bist_select changes. The first write is sampled
    // a core cycle after the rising edge that enters Update-DR and ends before
    // the falling edge, so it sees the old bist_select. The second is sampled
    // a core cycle after the falling edge and sees the new one. An update half
    // a period early or late would change the outcome of one of the two.
    task automatic update_edge_writes(input logic [1:0] value, input bit select_before, input int before_index,
                                      input int after_index);
      logic [63:0] data_out;
      logic [31:0] status;
      int draw [2] = '{SELECT_FIRST_DRAW + before_index, SELECT_FIRST_DRAW + after_index};
      bit refused [2] = '{select_before, value[1]};
      bit error [2];
      realtime address_time [2];
      realtime end_time [2];
      int cycles [2];
      realtime exit1;
      realtime rise;
      realtime fall;

      // A write taken after the edge must reach every slice.
      if (!value[1]) model.lookup.entry[draw[1]] = select_entry(after_index, 1'b1);

      tap_instruction(IR_SCAN_CFG);
      exit1 = scan_exit1_time(2);
      rise = exit1 + TCK_PERIOD;
      fall = rise + TCK_PERIOD / 2.0;
      fork
        u_tap.scan_dr(2, 64'(value), data_out);
        begin
          hclk_after(rise + core_period - HCLK_PERIOD);
          raw_dt_write(draw[0], select_entry(before_index, 1'b1), error[0], address_time[0], end_time[0], cycles[0]);
          hclk_after(fall + core_period - HCLK_PERIOD);
          raw_dt_write(draw[1], select_entry(after_index, 1'b1), error[1], address_time[1], end_time[1], cycles[1]);
        end
      join

      if (u_tap.exit1_time != exit1 || address_time[0] < rise + core_period || end_time[0] >= fall ||
          address_time[1] < fall + core_period) begin
        fail($sformatf("writes around Update-DR mistimed: %0.3f to %0.3f ns and from %0.3f ns, update edges %0.3f and %0.3f ns",
                       address_time[0], end_time[0], address_time[1], rise, fall));
      end
      foreach (draw[i]) begin
        $display("SCAN_CFG %b: write to draw %0d sampled %0.3f ns after the falling edge in Update-DR, %s after %0d hclk cycles",
                 value, draw[i], address_time[i] - fall, response_name(error[i]), cycles[i]);
        if (error[i] != refused[i]) begin
          fail($sformatf("SCAN_CFG %b: write to draw %0d sampled %0.3f ns from the falling edge in Update-DR ended %s, expected %s as with bist_select %0d",
                         value, draw[i], address_time[i] - fall, response_name(error[i]),
                         response_name(refused[i]), refused[i]));
        end
      end

      read_status(status);
      if (status[STATUS_ABORT] != (refused[0] || refused[1])) begin
        fail($sformatf("STATUS %h after the writes around Update-DR of SCAN_CFG %b", status, value));
      end
      ahb_write(REG_STATUS, 32'h1 << STATUS_ABORT);
      wait_status(32'h1 << STATUS_DT_PENDING, 32'h0, 2000, "draw-table writes around Update-DR to be applied");
    endtask

    // ---------------------------------------------------------------------
    // Traffic shaping

    // SEs change pace every 150 cycles and sometimes stop for a while
    task automatic throttle_credits(input int stop_percent, input int low, input int high);
      while (throttle_on) begin
        foreach (drain_percent[se]) begin
          if (($urandom % 100) < stop_percent) drain_percent[se] = 0;
          else drain_percent[se] = low + $urandom % (high - low + 1);
        end
        repeat (150) @(posedge core_clk);
      end
      foreach (drain_percent[se]) drain_percent[se] = 100;
    endtask

    task automatic run_random_traffic(input int tiles_per_slice, input int limit_cycles);
      foreach (beats[s]) begin
        offer_percent[s] = 70 + $urandom % 31;
        for (int t = 0; t < tiles_per_slice; t++) begin
          case ((s + t) % 5)
            0: begin
              pick_materials(12);
              make_random_tile(70);
            end
            1: make_exact_tile(BINS);
            2: make_exact_tile(BINS + 1);
            3: make_exact_tile(BINS + 4);
            default: begin
              pick_materials(6);
              make_random_tile(0);
            end
          endcase
          push_tile(s);
        end
      end
      throttle_on = 1'b1;
      fork
        throttle_credits(10, 20, 100);
      join_none
      wait_idle(limit_cycles);
      throttle_on = 1'b0;
      repeat (160) @(posedge core_clk);
    endtask

    // ---------------------------------------------------------------------
    // Runs

    task automatic run_workload();
      int frame_tiles;
      int tiles_per_slice = 8;
      int tile_cycles = 0;
      int stalls;
      int slice_latency;
      realtime traffic_start;

      power_on_reset();
      load_workload_table();
      frame_tiles = SLICES * tiles_per_slice;
      start_frame(12, 0, frame_tiles);

      foreach (beats[s]) begin
        for (int t = 0; t < tiles_per_slice; t++) begin
          make_workload_tile(s);
          push_tile(s);
        end
      end
      measure = 1'b1;
      stalls = input_stalls;
      traffic_start = $realtime;
      wait_idle(tiles_per_slice * TILE_BEATS * 2);
      measure = 1'b0;
      stalls = input_stalls - stalls;
      $display("FIGURE traffic_start_ns %0d", int'(traffic_start));
      $display("FIGURE traffic_end_ns %0d", int'($realtime));

      // steady state: every tile after the first, both at the input and at the output
      foreach (tile_in_cycle[s]) begin
        if (tile_in_cycle[s].size() != tiles_per_slice || tile_out_cycle[s].size() != tiles_per_slice) begin
          fail($sformatf("slice %0d: %0d tiles in and %0d out, expected %0d", s, tile_in_cycle[s].size(),
                         tile_out_cycle[s].size(), tiles_per_slice));
        end
        for (int t = 1; t + 1 < tile_in_cycle[s].size(); t++) begin
          int gap = int'(tile_in_cycle[s][t + 1] - tile_in_cycle[s][t]);
          if (gap > tile_cycles) tile_cycles = gap;
        end
        for (int t = 1; t + 1 < tile_out_cycle[s].size(); t++) begin
          int gap = int'(tile_out_cycle[s][t + 1] - tile_out_cycle[s][t]);
          if (gap > tile_cycles) tile_cycles = gap;
        end
      end
      // Without a stall every skid holds one beat, and the four top cycles are exact.
      slice_latency = worst_latency - TOP_LATENCY_CYCLES;
      $display("tile latency at the ports %0d cycles, in the slice %0d", worst_latency, slice_latency);
      $display("FIGURE tile_cycles %0d", tile_cycles);
      $display("FIGURE tile_latency_cycles %0d", slice_latency);
      if (tile_cycles > TILE_CYCLES_LIMIT) fail($sformatf("tile_cycles %0d above %0d", tile_cycles, TILE_CYCLES_LIMIT));
      if (latency_samples != SLICES * tiles_per_slice) fail($sformatf("latency measured on %0d tiles", latency_samples));
      if (slice_latency > LATENCY_LIMIT) fail($sformatf("tile latency %0d above %0d", slice_latency, LATENCY_LIMIT));
      if (stalls != 0) fail($sformatf("%0d pixel beats stalled at the ports in the workload", stalls));

      check_frame(frame_tiles);
      ahb_expect(REG_FLUSHES, 32'hffff, 32'h0);
    endtask

    task automatic run_random();
      power_on_reset();
      load_random_table();
      start_frame(5, 1, 32'hffff);
      run_random_traffic(5, 60000);
      check_frame(32'hffff);
      if (model.flushes() == 0) fail("random traffic never flushed");
    endtask

    // Full tiles after tile `first` of the measured stream: from the third on,
    // each must take 256 cycles, counted as in the workload.
    function automatic void check_full_tiles(int first, int count, string after);
      int slow_slices = 0;
      int slowest = 0;
      int slowest_slice = 0;
      int slowest_tile = 0;

      foreach (tile_in_cycle[s]) begin
        string line = "";
        int worst = 0;
        int worst_tile = 0;
        if (tile_in_cycle[s].size() <= first + count || tile_out_cycle[s].size() <= first + count) begin
          fail($sformatf("slice %0d: only %0d tiles in and %0d out were measured", s, tile_in_cycle[s].size(),
                         tile_out_cycle[s].size()));
          continue;
        end
        for (int k = 1; k < count; k++) begin
          int t = first + k;
          int in_gap = int'(tile_in_cycle[s][t + 1] - tile_in_cycle[s][t]);
          int out_gap = int'(tile_out_cycle[s][t + 1] - tile_out_cycle[s][t]);
          int cycles = (in_gap > out_gap) ? in_gap : out_gap;
          line = {line, $sformatf(" %0d", cycles)};
          if (k >= 3 && cycles > worst) begin
            worst = cycles;
            worst_tile = k;
          end
        end
        $display("slice %0d: full tiles 1 to %0d after %s took%s cycles", s, count - 1, after, line);
        if (worst > TILE_CYCLES_LIMIT) begin
          slow_slices++;
          if (worst > slowest) begin
            slowest = worst;
            slowest_slice = s;
            slowest_tile = worst_tile;
          end
        end
      end
      if (slow_slices != 0) begin
        fail($sformatf("%0d slices over %0d cycles per full tile after %s, slice %0d tile %0d took %0d", slow_slices,
                       TILE_CYCLES_LIMIT, after, slowest_slice, slowest_tile, slowest));
      end
    endfunction

    // Padded tiles of 264 rows, measured as the full tiles are. A part of
    // more than 256 rows keeps the ring pointer where it ends, so each tile
    // may start while the one before it is still read out. Aligning them
    // too would make every tile wait for the emission of the one before.
    function automatic void check_padded_tiles(int count);
      int worst = 0;
      int worst_slice = 0;
      int worst_tile = 0;

      foreach (tile_in_cycle[s]) begin
        string line = "";
        if (tile_in_cycle[s].size() <= count || tile_out_cycle[s].size() <= count) begin
          fail($sformatf("slice %0d: only %0d padded tiles in and %0d out were measured", s,
                         tile_in_cycle[s].size(), tile_out_cycle[s].size()));
          continue;
        end
        for (int t = 0; t < count; t++) begin
          int in_gap = int'(tile_in_cycle[s][t + 1] - tile_in_cycle[s][t]);
          int out_gap = int'(tile_out_cycle[s][t + 1] - tile_out_cycle[s][t]);
          int cycles = (in_gap > out_gap) ? in_gap : out_gap;
          line = {line, $sformatf(" %0d", cycles)};
          if (cycles > worst) begin
            worst = cycles;
            worst_slice = s;
            worst_tile = t;
          end
        end
        $display("slice %0d: padded tiles 0 to %0d took%s cycles", s, count - 1, line);
      end
      $display("FIGURE padded_tile_cycles %0d", worst);
      if (worst > PADDED_TILE_CYCLES_LIMIT) begin
        fail($sformatf("padded tile %0d of slice %0d took %0d cycles, limit %0d", worst_tile, worst_slice, worst,
                       PADDED_TILE_CYCLES_LIMIT));
      end
    endfunction

    // Ring alignment. Eight tiles of 264 rows leave the ring pointer off a
    // half boundary, and so does a tile of 263 rows that flushes once. Full
    // tiles follow each, with no conflict and no contention.
    task automatic check_ring_alignment();
      int partial_tiles = 8;
      int full_tiles = 8;
      int tiles = partial_tiles + 2 * full_tiles + 1;

      for (int s = 0; s < SLICES; s++) begin
        for (int m = 0; m < BINS; m++) dt_write(ring_draw(s, m), ring_entry(s, m));
        dt_write(RING_EXTRA_DRAW + s, table_entry(8'(RING_EXTRA_MATERIAL + s), s, RING_EXTRA_STATE + s));
      end
      start_frame(0, 0, SLICES * tiles);
      foreach (beats[s]) begin
        offer_percent[s] = 100;
        drain_percent[s] = 100;
        tile_in_cycle[s].delete();
        tile_out_cycle[s].delete();
        for (int t = 0; t < partial_tiles; t++) begin
          make_partial_row_tile(s);
          push_tile(s);
        end
        for (int t = 0; t < 2 * full_tiles + 1; t++) begin
          make_alternating_tile(s, t == full_tiles);
          push_tile(s);
        end
      end
      measure = 1'b1;
      wait_idle(tiles * TILE_BEATS * 3);
      measure = 1'b0;

      check_padded_tiles(partial_tiles);
      check_full_tiles(partial_tiles - 1, full_tiles, "partial rows");
      check_full_tiles(partial_tiles + full_tiles, full_tiles, "a flush");
      check_frame(SLICES * tiles);
      if (model.flushes() != SLICES) begin
        fail($sformatf("%0d flushes in the alignment frame, expected %0d", model.flushes(), SLICES));
      end
    endtask

    task automatic run_flush();
      int tiles_per_slice = 6;
      power_on_reset();
      check_ring_alignment();
      load_random_table();
      start_frame(0, 2, SLICES * tiles_per_slice);
      foreach (beats[s]) begin
        offer_percent[s] = 100;
        for (int t = 0; t < tiles_per_slice; t++) begin
          case ((s + t) % tiles_per_slice)
            0: make_exact_tile(BINS);
            1: make_flush_inside_tile();
            2: make_flush_across_tile();
            3: make_exact_tile(BINS + 1);
            4: make_exact_tile(BINS + 4);
            default: make_exact_tile(BINS - 1);
          endcase
          push_tile(s);
        end
      end
      wait_idle(30000);
      check_frame(SLICES * tiles_per_slice);
      check_hand_over_links();
      check_own_read_wait();
    endtask

    // The emitter reads the first part's last row in the cycle in which it
    // hands the last part over, and the marker's write step meets that read
    // in one half, so the walk waits one cycle for its own read. The last
    // beat comes after a pause that brings the last group into S3 in the
    // hand-over cycle. Slice s pauses for PAUSE_FIRST + s cycles, around the
    // one pause that fits. At the ports the wait shows as a one-cycle gap
    // after the first part and one cycle more from the last beat to the last
    // part's first flit than a slice whose emitter was idle takes. The frame
    // follows the hand-over frame, so every slice starts idle with its ring
    // pointer on a half boundary.
    task automatic check_own_read_wait();
      localparam int PAUSE_FIRST = 257;
      int latency [SLICES];
      int idle_latency = -1;
      int own_read = 0;

      start_frame(0, 0, SLICES);
      foreach (beats[s]) begin
        offer_percent[s] = 100;
        pause_left[s] = 1;
        pause_cycles[s] = PAUSE_FIRST + s;
        last_flit_cycle[s] = -1;
        part_head_cycle[s] = -1;
        part_gap[s] = -1;
        make_own_read_tile(s);
        push_tile(s);
      end
      part_watch = 1'b1;
      wait_idle(3000);
      part_watch = 1'b0;
      foreach (beats[s]) pause_left[s] = -1;
      check_frame(SLICES);
      if (model.flushes() != SLICES) begin
        fail($sformatf("%0d flushes in the own-read frame, expected %0d", model.flushes(), SLICES));
      end

      // the least latency among the slices whose emitter was idle before the last part
      foreach (latency[s]) begin
        latency[s] = int'(part_head_cycle[s] - last_beat_cycle[s]);
        if (part_head_cycle[s] < 0) begin
          fail($sformatf("own-read frame: no flit of slice %0d's last part", s));
        end else if (part_gap[s] > 0 && (idle_latency < 0 || latency[s] < idle_latency)) begin
          idle_latency = latency[s];
        end
      end

      foreach (latency[s]) begin
        string kind;
        if (part_gap[s] == 0) begin
          kind = "emitter busy";
        end else if (latency[s] == idle_latency) begin
          kind = "emitter idle";
        end else if (part_gap[s] == 1 && latency[s] == idle_latency + 1) begin
          kind = "own read";
          own_read++;
        end else begin
          kind = "unexpected";
          fail($sformatf("own-read frame: slice %0d's last part has a gap of %0d and a latency of %0d, against %0d",
                         s, part_gap[s], latency[s], idle_latency));
        end
        $display("own-read frame: slice %0d paused %0d cycles, last part's first flit %0d cycles after the last beat, %0d after the first part (%s)",
                 s, PAUSE_FIRST + s, latency[s], part_gap[s], kind);
      end
      $display("own-read frame: slices whose walk waited for its own read: %0d", own_read);
      if (own_read != 1) fail($sformatf("%0d slices waited for their own read, expected 1", own_read));
    endtask

    // Links that land around a hand-over. Each tile waits for an idle
    // emitter, so its last part is handed over in the cycle after its last
    // group is placed and the walk starts on bin 0 at once.
    task automatic check_hand_over_links();
      int tiles = 4;
      start_frame(0, 0, SLICES * tiles);
      for (int t = 0; t < tiles; t++) begin
        foreach (beats[s]) begin
          case (t)
            0: make_late_link_tile(s, 4, 1'b0);
            1: make_late_link_tile(s, 3, 1'b0);
            2: make_late_link_tile(s, 3, 1'b1);
            default: make_flush_link_tile(s);
          endcase
          push_tile(s);
        end
        wait_idle(3000);
      end
      check_frame(SLICES * tiles);
      if (model.flushes() != 2 * SLICES) begin
        fail($sformatf("%0d flushes in the hand-over frame, expected %0d", model.flushes(), 2 * SLICES));
      end
    endtask

    task automatic run_conflict();
      int tiles_per_slice = 5;
      power_on_reset();
      load_random_table();
      start_frame(9, 0, SLICES * tiles_per_slice);
      foreach (beats[s]) begin
        offer_percent[s] = (s < 4) ? 100 : 80;
        make_link_carry_tile();
        push_tile(s);
        for (int t = 1; t < tiles_per_slice; t++) begin
          case ((s + t) % 4)
            0: make_open_four_tile();
            1: begin
              pick_materials(4);
              make_random_tile(0);
            end
            2: begin
              pick_materials(12);
              make_random_tile(0);
            end
            default: begin
              pick_materials(BINS);
              make_random_tile(20);
            end
          endcase
          push_tile(s);
        end
      end
      wait_idle(40000);
      check_frame(SLICES * tiles_per_slice);
    endtask

    task automatic run_credit();
      int tiles_per_slice = 3;
      int contended;
      power_on_reset();
      load_random_table();
      start_frame(7, 3, SLICES * tiles_per_slice);
      foreach (beats[s]) begin
        offer_percent[s] = 100;
        for (int t = 0; t < tiles_per_slice; t++) begin
          pick_materials((t == 1) ? BINS : 10);
          make_random_tile(50);
          push_tile(s);
        end
      end
      throttle_on = 1'b1;
      fork
        throttle_credits(30, 5, 60);
      join_none
      wait_idle(60000);
      throttle_on = 1'b0;
      repeat (160) @(posedge core_clk);
      check_frame(SLICES * tiles_per_slice);

      // Every slice sends to SEs 3 and 6, which take half a flit per cycle, so
      // each slice waits long enough at both outputs for the round-robin
      // check in the monitor to see many grants.
      for (int m = 0; m < WORKLOAD_MATERIALS; m++) begin
        dt_write(3 * WORKLOAD_MATERIALS + m, workload_entry(3 * WORKLOAD_MATERIALS + m));
        dt_write(6 * WORKLOAD_MATERIALS + m, workload_entry(6 * WORKLOAD_MATERIALS + m));
      end
      start_frame(7, 3, SLICES);
      contended = warps_past_waiting;
      foreach (drain_percent[se]) drain_percent[se] = 50;
      foreach (beats[s]) begin
        make_two_se_tile(3, 6);
        push_tile(s);
      end
      wait_idle(12000);
      foreach (drain_percent[se]) drain_percent[se] = 100;
      check_frame(SLICES);
      contended = warps_past_waiting - contended;
      $display("contention: %0d warps granted past a waiting slice", contended);
      if (contended < 4 * SLICES) fail($sformatf("only %0d warps granted past a waiting slice", contended));

      // Credit loop at the bench's own delay and at the two delays that
      // bracket the depth of eight. A given +se_credit_delay is measured alone.
      load_workload_table();
      if (credit_delay_given) begin
        measure_credit_loop(default_credit_delay, 3);
      end else begin
        measure_credit_loop(1, 3);
        measure_credit_loop(3, 3);
        measure_credit_loop(4, 3);
      end
    endtask

    // Every slice streams workload tiles to its own SE, so each output has
    // one source and no contention. Eight credits cover a loop of up to
    // eight cycles at one flit per cycle. A longer loop sends eight flits in
    // each loop, the first eight back to back.
    task automatic measure_credit_loop(input int delay, input int tiles_per_slice);
      int loop_cycles = CREDIT_LOOP_EDGES + delay;
      int flits_per_output = tiles_per_slice * TILE_BEATS;
      int expected;
      int slowest = 0;
      int slowest_se = 0;

      foreach (se_credit_delay[se]) begin
        se_credit_delay[se] = delay;
        drain_percent[se] = 100;
        loop_first[se] = -1;
        loop_last[se] = -1;
        loop_flits[se] = 0;
      end
      loop_peak = 0;
      start_frame(12, 0, SLICES * tiles_per_slice);
      foreach (beats[s]) begin
        offer_percent[s] = 100;
        for (int t = 0; t < tiles_per_slice; t++) begin
          make_workload_tile(s);
          push_tile(s);
        end
      end
      loop_measure = 1'b1;
      wait_idle(tiles_per_slice * TILE_BEATS * 3);
      loop_measure = 1'b0;

      if (loop_cycles <= SE_CREDITS) begin
        expected = flits_per_output;
      end else begin
        expected = ((flits_per_output - 1) / SE_CREDITS) * loop_cycles + (flits_per_output - 1) % SE_CREDITS + 1;
      end
      foreach (loop_flits[se]) begin
        int cycles = int'(loop_last[se] - loop_first[se]) + 1;
        if (loop_flits[se] != flits_per_output) begin
          fail($sformatf("SE %0d: %0d flits in the credit loop run, expected %0d", se, loop_flits[se],
                         flits_per_output));
        end else if (cycles != expected) begin
          fail($sformatf("SE %0d: %0d flits in %0d cycles with credit delay %0d, expected %0d cycles", se,
                         loop_flits[se], cycles, delay, expected));
        end
        if (cycles > slowest) begin
          slowest = cycles;
          slowest_se = se;
        end
      end
      $display("credit loop d=%0d: %0d flits in %0d cycles (SE %0d, the slowest), loop %0d cycles, at most %0d flits held",
               delay, loop_flits[slowest_se], slowest, slowest_se, loop_cycles, loop_peak);
      if (loop_peak > SE_CREDITS) fail($sformatf("an SE held %0d flits, more than its %0d entries", loop_peak, SE_CREDITS));
      check_frame(SLICES * tiles_per_slice);
      foreach (se_credit_delay[se]) se_credit_delay[se] = default_credit_delay;
    endtask

    // tiles that use only the given draw IDs
    function automatic void push_draw_tiles(int first_draw, int count, int tiles);
      foreach (beats[s]) begin
        for (int t = 0; t < tiles; t++) begin
          logic [7:0] draw = 8'(first_draw + $urandom % count);
          for (int p = 0; p < LANES * TILE_BEATS; p++) begin
            if (($urandom % 100) >= 60) draw = 8'(first_draw + $urandom % count);
            tile_draw[p] = draw;
          end
          push_tile(s);
        end
      end
    endfunction

    // Draw-table writes while one slice is held. SE 3 returns no credit until
    // slice 3's list ring is full and its pipe has held for a while, and the
    // writes are made then. Pixels of the written draws go to slice 3 only
    // after the writes have ended, and must see the new entries.
    task automatic held_slice_writes();
      int held = 3;
      int changed_draws [3] = '{5, 6, 7};
      int held_cycles = 0;
      int cycles [3];
      bit writes_done = 1'b0;

      load_workload_table();
      start_frame(16, 1, 32'hffff);
      drain_percent[held] = 0;
      foreach (beats[s]) begin
        offer_percent[s] = 100;
        if (s != 0) begin
          for (int t = 0; t < ((s == held) ? 3 : 2); t++) begin
            make_workload_tile(s);
            push_tile(s);
          end
        end
      end
      while (held_cycles < 64) begin
        @(posedge core_clk);
        held_cycles = (pix_valid[held] && !pix_ready[held]) ? held_cycles + 1 : 0;
      end

      // credits come back 200 hclk cycles after the first write starts
      fork
        begin
          repeat (200) @(posedge hclk);
          if (!writes_done) $display("slice %0d: credits returned before the draw-table writes ended", held);
          drain_percent[held] = 100;
        end
      join_none
      foreach (changed_draws[i]) begin
        if (pix_ready[held]) fail($sformatf("slice %0d not held at the write to draw %0d", held, changed_draws[i]));
        timed_dt_write(changed_draws[i], table_entry(8'(224 + i), (i == 1) ? 6 : held, 5000 + i), cycles[i]);
      end
      writes_done = 1'b1;
      $display("draw-table writes to a held slice: %0d, %0d and %0d hclk cycles", cycles[0], cycles[1], cycles[2]);

      // pixels of the new entries, behind the held tiles
      for (int t = 0; t < 2; t++) begin
        logic [7:0] draw = 8'(changed_draws[0]);
        for (int p = 0; p < LANES * TILE_BEATS; p++) begin
          if (($urandom % 100) >= 80) draw = 8'(changed_draws[$urandom % 3]);
          tile_draw[p] = draw;
        end
        push_tile(held);
      end
      wait_idle(20000);
      wait_status(32'h1 << STATUS_DT_PENDING, 32'h0, 2000, "draw-table writes to be applied");
      check_frame(32'hffff);
    endtask

    // Draw-table writes while the TAP holds bist_select. Draw
    // SELECT_FIRST_DRAW + 0 keeps its old entry through refused writes, + 1 is
    // written well before the rise and + 2 so that its data phase ends nine
    // core cycles before it. No pixel is sent while bist_select is high.
    task automatic select_writes();
      int first = SELECT_FIRST_DRAW;
      logic [63:0] data_out;
      logic [31:0] status;
      logic [1:0] captured;
      bit error;
      realtime address_time;
      realtime end_time;
      realtime exit1;
      realtime last_end;
      realtime busy_seen;
      realtime busy_ns;
      int cycles;

      for (int i = 0; i < 4; i++) dt_write(first + i, select_entry(i, 1'b0));
      wait_status(32'h1 << STATUS_DT_PENDING, 32'h0, 2000, "draw-table writes to be applied");
      timed_dt_write(first + 1, select_entry(1, 1'b1), cycles);

      // The last write that must reach every slice ends nine core cycles
      // before the falling edge in Update-DR, timed by the write above.
      model.lookup.entry[first + 2] = select_entry(2, 1'b1);
      tap_instruction(IR_SCAN_CFG);
      exit1 = scan_exit1_time(2);
      last_end = exit1 + 1.5 * TCK_PERIOD - APPLY_CYCLES * core_period;
      fork
        u_tap.scan_dr(2, 64'b10, data_out);
        begin
          hclk_after(last_end - (cycles + 1) * HCLK_PERIOD - 0.001);
          raw_dt_write(first + 2, select_entry(2, 1'b1), error, address_time, end_time, cycles);
        end
      join
      if (u_tap.exit1_time != exit1) fail($sformatf("SCAN_CFG scan reached Exit1-DR at %0.3f ns, expected %0.3f ns",
                                                    u_tap.exit1_time, exit1));
      $display("draw-table write ended %0.3f ns before bist_select rose: %s", last_end + APPLY_CYCLES * core_period - end_time,
               response_name(error));
      if (error) fail("draw-table write that ended nine core cycles before bist_select rose: ERROR");
      if (end_time > last_end || end_time < last_end - 2.0 * HCLK_PERIOD) begin
        fail($sformatf("draw-table write before the rise of bist_select ended at %0.3f ns, wanted %0.3f ns", end_time,
                       last_end));
      end

      // refused, also for an entry written before the rise, while other
      // core registers are served
      refused_dt_write(first, select_entry(0, 1'b1), "with bist_select high");
      refused_dt_write(first + 1, select_entry(1, 1'b0), "with bist_select high");
      ahb_write(REG_SCREEN, 32'h0000_0155);
      ahb_expect(REG_SCREEN, 32'h3ff, 32'h155);
      ahb_expect(REG_DRAW_TABLE + 32'(4 * first), 32'hffffffff, 32'h0);

      // the old and the new entries after bist_select falls
      tap_scan_cfg(2'b00, captured);
      if (captured !== 2'b10) fail($sformatf("SCAN_CFG captured %b with bist_select high", captured));
      push_draw_tiles(first, 4, 1);
      wait_idle(6000);

      // A BIST run started over the TAP with bist_select high. The write is
      // refused while the run is busy, and the run leaves every entry at zero.
      tap_scan_cfg(2'b10, captured);
      tap_bist_start();
      wait_status(32'h1 << STATUS_BIST_BUSY, 32'h1 << STATUS_BIST_BUSY, 3000, "BIST busy after the TAP start");
      refused_dt_write(first + 3, select_entry(3, 1'b1), "in a BIST run with bist_select high");
      read_status(status);
      if (!status[STATUS_BIST_BUSY]) fail("the refused write in the BIST run ended after the run");
      model.lookup.clear();
      wait_bist(busy_ns);
      tap_scan_cfg(2'b00, captured);
      push_draw_tiles(first, 4, 1);
      wait_idle(6000);

      // With bist_select low a run holds the first write and applies it
      // after the run, and a second write waits in its data phase till then.
      ahb_write(REG_BIST_CTRL, 32'h1);
      wait_status(32'h1 << STATUS_BIST_BUSY, 32'h1 << STATUS_BIST_BUSY, 3000, "BIST busy after the AHB start");
      busy_seen = $realtime;
      model.lookup.clear();
      dt_write(first, select_entry(0, 1'b1));
      repeat (3) @(posedge hclk);
      read_status(status);
      if (!status[STATUS_BIST_BUSY] || !status[STATUS_DT_PENDING]) begin
        fail($sformatf("STATUS %h with a draw-table write held in a BIST run", status));
      end
      // about 600 ns before the run ends, within the bus driver's 400 wait cycles
      #(busy_seen + 1800.0 - $realtime);
      read_status(status);
      if (!status[STATUS_BIST_BUSY]) fail("the BIST run ended before the second draw-table write");
      model.lookup.entry[first + 1] = select_entry(1, 1'b1);
      @(posedge hclk);
      raw_dt_write(first + 1, select_entry(1, 1'b1), error, address_time, end_time, cycles);
      $display("second draw-table write in a BIST run: %0d hclk cycles", cycles);
      if (error) fail("second draw-table write in a BIST run ended with ERROR");
      repeat (4) @(posedge hclk);
      read_status(status);
      if (status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE]) begin
        fail($sformatf("STATUS %h: the second draw-table write ended while the BIST run was busy", status));
      end
      wait_status(32'h1 << STATUS_DT_PENDING, 32'h0, 2000, "draw-table writes held in the BIST run to be applied");
      push_draw_tiles(first, 4, 1);
      wait_idle(6000);
      check_frame(32'hffff);
    endtask

    task automatic run_dtwrite();
      power_on_reset();
      load_random_table();
      start_frame(16, 1, 32'hffff);

      // new entries while tiles of the random entries run
      push_draw_tiles(RANDOM_FIRST_DRAW, RANDOM_MATERIALS, 4);
      repeat (100) @(posedge core_clk);
      for (int i = 0; i < NEW_DRAWS; i++) begin
        dt_write(NEW_FIRST_DRAW + i, table_entry(8'(200 + i), (i * 3) % SLICES, 4000 + i));
      end
      if (queued_beats() == 0) fail("draw-table writes were not made during traffic");
      wait_status(32'h1 << STATUS_DT_PENDING, 32'h0, 2000, "draw-table writes to be applied");

      // The new entries, while the old ones are rewritten once no beat that
      // uses them is left at the port or in the first stages.
      push_draw_tiles(NEW_FIRST_DRAW, NEW_DRAWS, 4);
      foreach (beats[s]) begin
        while (beats[s].size() > 4 * TILE_BEATS) @(posedge core_clk);
      end
      repeat (20) @(posedge core_clk);
      for (int i = 0; i < RANDOM_MATERIALS; i++) begin
        dt_write(RANDOM_FIRST_DRAW + i, table_entry(8'(i), (i * 5 + 1) % SLICES, 6000 + i * 3));
      end
      if (queued_beats() == 0) fail("draw-table writes were not made during traffic");
      wait_status(32'h1 << STATUS_DT_PENDING, 32'h0, 2000, "draw-table writes to be applied");

      // the rewritten entries
      push_draw_tiles(RANDOM_FIRST_DRAW, RANDOM_MATERIALS, 1);
      wait_idle(20000);
      check_frame(32'hffff);

      held_slice_writes();
      select_writes();
    endtask

    task automatic run_ahb();
      logic [31:0] unmapped [8] = '{32'h008, 32'h00C, 32'h024, 32'h044, 32'h100, 32'h3FC, 32'h800, 32'hFFC};
      logic [31:0] data;
      bit error;
      bit aborted;

      power_on_reset();

      // identity, status and its alias above the decoded bits
      ahb_expect(REG_ID, 32'hffffffff, ID_VALUE);
      ahb_expect(32'h0000_1000 | REG_ID, 32'hffffffff, ID_VALUE);
      ahb_expect(REG_STATUS, 32'h7f, 32'h0);

      // read and write registers
      ahb_write(REG_SCREEN, 32'h0000_02A5);
      ahb_expect(REG_SCREEN, 32'h3ff, 32'h2A5);
      ahb_write(REG_SCREEN, 32'h0000_015A);
      ahb_expect(REG_SCREEN, 32'h3ff, 32'h15A);
      ahb_write(REG_FRAME_TILES, 32'h0000_A5C3);
      ahb_expect(REG_FRAME_TILES, 32'hffff, 32'hA5C3);
      ahb_write(REG_BIST_SEL, 32'h0000_005B);
      ahb_expect(REG_BIST_SEL, 32'h7f, 32'h5B);

      // any size but a word gets ERROR and changes nothing
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        ahb_access(1'b1, REG_SCREEN, 32'h0000_0000, 3'(size), data, error, aborted);
        if (!error) fail($sformatf("AHB write of size %0d to SCREEN: no ERROR", size));
        ahb_access(1'b0, REG_SCREEN, 32'h0, 3'(size), data, error, aborted);
        if (!error) fail($sformatf("AHB read of size %0d from SCREEN: no ERROR", size));
        ahb_access(1'b0, REG_ID, 32'h0, 3'(size), data, error, aborted);
        if (!error) fail($sformatf("AHB read of size %0d from ID: no ERROR", size));
        ahb_access(1'b1, REG_FRAME_TILES, 32'h0000_0000, 3'(size), data, error, aborted);
        if (!error) fail($sformatf("AHB write of size %0d to FRAME_TILES: no ERROR", size));
      end
      ahb_expect(REG_SCREEN, 32'h3ff, 32'h15A);
      ahb_expect(REG_FRAME_TILES, 32'hffff, 32'hA5C3);

      // unmapped offsets read zero and ignore writes
      foreach (unmapped[i]) begin
        ahb_write(unmapped[i], 32'hFFFF_FFFF);
        ahb_expect(unmapped[i], 32'hffffffff, 32'h0);
      end
      ahb_expect(REG_SCREEN, 32'h3ff, 32'h15A);

      // draw-table entries read zero
      dt_write(7, table_entry(8'h33, 2, 77));
      ahb_expect(REG_DRAW_TABLE + 32'd28, 32'hffffffff, 32'h0);

      // counters over a short frame with one flush per slice
      load_random_table();
      start_frame(3, 1, SLICES * 2);
      ahb_expect(REG_TILES_DONE, 32'hffff, 32'h0);
      ahb_expect(REG_FLUSHES, 32'hffff, 32'h0);
      ahb_expect(REG_STATUS, 32'h1 << STATUS_FRAME_DONE, 32'h0);
      foreach (beats[s]) begin
        make_exact_tile(BINS + 1);
        push_tile(s);
      end
      wait_idle(8000);
      check_frame(SLICES * 2);
      foreach (beats[s]) begin
        pick_materials(8);
        make_random_tile(80);
        push_tile(s);
      end
      wait_idle(8000);
      check_frame(SLICES * 2);

      // a new frame clears the counters and frame done
      start_frame(3, 1, SLICES * 2);
      ahb_expect(REG_TILES_DONE, 32'hffff, 32'h0);
      ahb_expect(REG_FLUSHES, 32'hffff, 32'h0);
      ahb_expect(REG_STATUS, 32'h1 << STATUS_FRAME_DONE, 32'h0);
    endtask

    // STATUS polled from busy until done; returns the busy time seen
    task automatic wait_bist(output realtime busy_ns, input bit expect_fail = 1'b0);
      logic [31:0] status;
      realtime start = $realtime;
      realtime busy_from = -1;
      bit done = 1'b0;
      while (!done) begin
        read_status(status);
        if (status[STATUS_BIST_BUSY]) begin
          if (busy_from < 0) busy_from = $realtime;
          if (first_busy_time < 0) first_busy_time = $realtime;
          last_busy_time = $realtime;
        end
        done = (busy_from >= 0 && status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY]);
        if (!done && $realtime - start > 20000) begin
          fail($sformatf("BIST not done after 20 us, STATUS %h", status));
          done = 1'b1;
        end
      end
      busy_ns = (busy_from >= 0) ? $realtime - busy_from : 0;
      if (!expect_fail && status[STATUS_BIST_FAIL]) fail("BIST failed on good memories");
      if (expect_fail && !status[STATUS_BIST_FAIL]) fail("BIST passed with a stuck cell");
    endtask

    function automatic void watch_ready_in_bist();
      foreach (ready_high_time[s]) ready_high_time[s].delete();
      first_busy_time = -1;
      bist_watch = 1'b1;
    endfunction

    // pix_ready is low at every edge of a run. STATUS shows busy through a
    // two-flop synchronizer and a read, so the run surely covers the time
    // from two hclk cycles after the first read that showed busy to six
    // before the last one.
    function automatic void check_ready_in_bist(string start);
      realtime from = first_busy_time + 2 * HCLK_PERIOD;
      realtime to = last_busy_time - 6 * HCLK_PERIOD;
      bist_watch = 1'b0;
      foreach (ready_high_time[s]) begin
        foreach (ready_high_time[s][i]) begin
          if (ready_high_time[s][i] >= from && ready_high_time[s][i] <= to) begin
            fail($sformatf("slice %0d: pix_ready high at %0.1f ns in the BIST run %s (busy %0.1f to %0.1f ns)", s,
                           ready_high_time[s][i], start, first_busy_time, last_busy_time));
            break;
          end
        end
        ready_high_time[s].delete();
      end
    endfunction

    task automatic check_bist_records_ahb();
      int macros [4] = '{0, 3, 4, 11};
      for (int s = 0; s < SLICES; s += 7) begin
        foreach (macros[i]) begin
          ahb_write(REG_BIST_SEL, 32'((s << 4) | macros[i]));
          ahb_expect(REG_BIST_SEL, 32'h7f, 32'((s << 4) | macros[i]));
          ahb_expect(REG_BIST_REC0, 32'hfff, 32'h0);
          ahb_expect(REG_BIST_REC1, 32'hffffffff, 32'h0);
          ahb_expect(REG_BIST_REC2, 32'h3, 32'h0);
        end
      end
    endtask

    // every record of slices 0 and 7 reads zero
    task automatic check_bist_records_clear();
      for (int s = 0; s < SLICES; s += 7) begin
        for (int m = 0; m < SLICE_MACROS; m++) begin
          ahb_write(REG_BIST_SEL, 32'((s << 4) | m));
          ahb_expect(REG_BIST_REC0, 32'hfff, 32'h0);
          ahb_expect(REG_BIST_REC1, 32'hffffffff, 32'h0);
        end
      end
    endtask

    // REC0 of every macro: no fail flag, and element and address still zero.
    // The failing bits are read once in each slice, so that a stuck bit in
    // any slice's record return shows.
    task automatic check_bist_records_every_slice();
      for (int s = 0; s < SLICES; s++) begin
        for (int m = 0; m < SLICE_MACROS; m++) begin
          ahb_write(REG_BIST_SEL, 32'((s << 4) | m));
          ahb_expect(REG_BIST_REC0, 32'hfff, 32'h0);
        end
        ahb_expect(REG_BIST_REC1, 32'hffffffff, 32'h0);
        ahb_expect(REG_BIST_REC2, 32'h3, 32'h0);
      end
    endtask

    task automatic check_bist_result_tap(input int slice, input int macro);
      logic [48:0] result;
      tap_bist_result(slice, macro, result);
      if (result[0] || !result[1] || result[2] || result[48:3] != '0) begin
        fail($sformatf("TAP BIST_RESULT %h for slice %0d macro %0d", result, slice, macro));
      end
    endtask

    // Stuck cell of the run, read from the plusargs that the memory models
    // take. The slice and macro come from the instance path, for example
    // gen_slice[0].u_slice.u_mem.g_list[5] for list macro 9 of slice 0.
    int stuck_slice;
    int stuck_macro;
    int stuck_address;
    int stuck_bit;
    int stuck_value;
    int stuck_from_ns;

    function automatic int index_after(string path, string key);
      for (int i = 0; i + key.len() <= path.len(); i++) begin
        if (path.substr(i, i + key.len() - 1) == key) begin
          int value = 0;
          int j = i + key.len();
          if (j >= path.len() || path[j] < "0" || path[j] > "9") return -1;
          while (j < path.len() && path[j] >= "0" && path[j] <= "9") begin
            value = 10 * value + int'(path[j] - "0");
            j++;
          end
          return value;
        end
      end
      return -1;
    endfunction

    function automatic bit read_stuck_cell();
      string path;
      int list;
      if (!$value$plusargs("stuck_macro=%s", path) || !$value$plusargs("stuck_address=%d", stuck_address) ||
          !$value$plusargs("stuck_bit=%d", stuck_bit) || !$value$plusargs("stuck_value=%d", stuck_value) ||
          !$value$plusargs("stuck_from_ns=%d", stuck_from_ns)) begin
        fail("the bist run needs +stuck_macro, +stuck_address, +stuck_bit, +stuck_value and +stuck_from_ns");
        return 1'b0;
      end
      stuck_slice = index_after(path, "gen_slice[");
      list = index_after(path, "g_list[");
      stuck_macro = (list >= 0) ? LANES + list : index_after(path, "g_draw_table[");
      if (stuck_slice < 0 || stuck_slice >= SLICES || stuck_macro < 0 || stuck_macro >= SLICE_MACROS ||
          stuck_address < 0 || stuck_address > 255 || stuck_bit < 0 || stuck_bit >= ((list >= 0) ? SLOT_BITS : 32) ||
          stuck_value < 0 || stuck_value > 1) begin
        fail($sformatf("no single macro cell in +stuck_macro=%s, address %0d, bit %0d, value %0d", path,
                       stuck_address, stuck_bit, stuck_value));
        return 1'b0;
      end
      $display("stuck cell: slice %0d macro %0d address %0d bit %0d at %0d from %0d ns", stuck_slice, stuck_macro,
               stuck_address, stuck_bit, stuck_value, stuck_from_ns);
      return 1'b1;
    endfunction

    // BIST on a memory with a stuck cell. A cell stuck at 0 first fails
    // the read of ones in element 2, and one stuck at 1 the read of zeros
    // in element 1. The record keeps that first read, although the cell
    // fails again later in the run.
    task automatic faulty_bist();
      realtime busy_ns;
      logic [48:0] result;
      logic [SLOT_BITS-1:0] bits = SLOT_BITS'(1) << stuck_bit;
      logic [2:0] element = (stuck_value != 0) ? 3'd1 : 3'd2;
      logic [11:0] rec0 = {8'(stuck_address), element, 1'b1};
      int other_slice = (stuck_slice + 5) % SLICES;

      if ($realtime >= stuck_from_ns) begin
        fail($sformatf("good-memory BIST ran until %0d ns, past +stuck_from_ns", int'($realtime)));
      end else begin
        #(stuck_from_ns - $realtime);
      end
      ahb_write(REG_BIST_CTRL, 32'h1);
      wait_bist(busy_ns, 1'b1);

      // the faulty macro's record over AHB
      ahb_write(REG_BIST_SEL, 32'((stuck_slice << 4) | stuck_macro));
      ahb_expect(REG_BIST_REC0, 32'hfff, 32'(rec0));
      ahb_expect(REG_BIST_REC1, 32'hffffffff, bits[31:0]);
      ahb_expect(REG_BIST_REC2, 32'h3, 32'(bits[SLOT_BITS-1:32]));

      // every other macro of its slice, and its twin in another slice, stay clear
      for (int m = 0; m < SLICE_MACROS; m++) begin
        if (m != stuck_macro) begin
          ahb_write(REG_BIST_SEL, 32'((stuck_slice << 4) | m));
          ahb_expect(REG_BIST_REC0, 32'hfff, 32'h0);
          ahb_expect(REG_BIST_REC1, 32'hffffffff, 32'h0);
        end
      end
      ahb_write(REG_BIST_SEL, 32'((other_slice << 4) | stuck_macro));
      ahb_expect(REG_BIST_REC0, 32'hfff, 32'h0);
      ahb_expect(REG_BIST_REC2, 32'h3, 32'h0);

      // and over the TAP, with the any-fail bit set for every macro
      tap_bist_result(stuck_slice, stuck_macro, result);
      if (result !== {bits, 8'(stuck_address), element, 4'b1110}) begin
        fail($sformatf("TAP BIST_RESULT %h for the stuck cell, expected %h", result,
                       {bits, 8'(stuck_address), element, 4'b1110}));
      end
      tap_bist_result(other_slice, stuck_macro, result);
      if (result !== 49'b110) fail($sformatf("TAP BIST_RESULT %h for slice %0d macro %0d", result, other_slice,
                                             stuck_macro));
    endtask

    // Index of the first core edge after the given time, or -1 when the time
    // lies within 100 ps of an edge, where a synchronizer may take either.
    function automatic longint core_edge_after(realtime at);
      real edges = (at - last_core_edge) / core_period;
      longint whole = longint'($floor(edges));
      real past = (edges - real'(whole)) * core_period;
      if (past < 0.1 || past > core_period - 0.1) return -1;
      return core_edges + whole + 1;
    endfunction

    // A TAP start and a BIST_CTRL write that reach the broadcast unit
    // `offset` core cycles apart, the write later for a positive offset. The
    // TAP start arrives at the third core edge after the falling edge of tck
    // in Update-DR, and the write at the fourth after its request rises,
    // which is two hclk edges after the transfer is called. tck runs at 16
    // hclk periods, so each try moves it by 0.3 ns against hclk until some
    // hclk edge gives the offset with both crossings clear of a core edge.
    // BIST_START must be loaded.
    task automatic meeting_starts(input int offset, input realtime single_ns);
      logic [63:0] data_out;
      logic [31:0] rdata;
      logic [31:0] status;
      realtime fall = 0;
      realtime call = -1;
      realtime busy_ns;
      longint tap_edge;
      longint ahb_edge;
      bit error;
      bit aborted;
      int waits;
      string order = (offset > 0) ? "TAP first" : (offset < 0) ? "AHB-Lite first" : "together";

      u_tap.idle(1);
      for (int tries = 0; tries < 16 && call < 0; tries++) begin
        fall = scan_exit1_time(1) + 1.5 * TCK_PERIOD;
        tap_edge = core_edge_after(fall);
        for (realtime candidate = last_hclk_edge + HCLK_PERIOD; tap_edge >= 0 && call < 0 && candidate < fall;
             candidate += HCLK_PERIOD) begin
          ahb_edge = core_edge_after(candidate + 2.0 * HCLK_PERIOD);
          if (candidate > $realtime + 1.0 && ahb_edge >= 0 && ahb_edge + 3 == tap_edge + 2 + offset) call = candidate;
        end
        if (call < 0) begin
          u_tap.stretch_low(0.3);
          u_tap.idle(1);
        end
      end
      if (call < 0) begin
        fail($sformatf("no hclk edge puts the BIST starts %0d core cycles apart", offset));
        return;
      end

      fork
        u_tap.scan_dr(1, 64'h1, data_out);
        begin
          #(call - 1.0 - $realtime);
          @(posedge hclk);
          u_ahb.transfer(1'b1, REG_BIST_CTRL, 32'h1, 3'd2, rdata, error, aborted, waits);
        end
      join
      if (u_tap.exit1_time + 1.5 * TCK_PERIOD != fall || error || aborted) begin
        fail($sformatf("BIST starts %0d core cycles apart mistimed: Update-DR falls at %0.3f ns, expected %0.3f ns, write error %0d aborted %0d",
                       offset, u_tap.exit1_time + 1.5 * TCK_PERIOD, fall, error, aborted));
      end

      // one run, and no second one behind it
      model.lookup.clear();
      wait_bist(busy_ns, 1'b1);
      repeat (100) @(posedge core_clk);
      read_status(status);
      $display("BIST starts %0d core cycles apart, %s: %0d ns busy, STATUS %h after the run", offset, order,
               int'(busy_ns), status);
      if (busy_ns > 1.5 * single_ns || status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE]) begin
        fail($sformatf("BIST starts %0d core cycles apart (%s) gave two runs: %0d ns busy, STATUS %h", offset,
                       order, int'(busy_ns), status));
        wait_status(32'h1 << STATUS_BIST_BUSY, 32'h0, 6000, "the second BIST run to end");
      end
    endtask

    task automatic tap_bist_select(input int selection);
      logic [63:0] data_out;
      tap_instruction(IR_BIST_SEL);
      u_tap.scan_dr(7, 64'(selection), data_out);
      u_tap.idle(8);
    endtask

    // Records read as soon as the run is seen done, with no selection written
    // after it. The two readers select different macros, one of them the
    // stuck cell's, so a record taken in the other reader's phase of
    // bist_macro reads as the wrong macro.
    task automatic records_after_done();
      realtime busy_ns;
      logic [63:0] data_out;
      logic [48:0] result;
      logic [48:0] previous;
      logic [SLOT_BITS-1:0] bits = SLOT_BITS'(1) << stuck_bit;
      logic [2:0] element = (stuck_value != 0) ? 3'd1 : 3'd2;
      logic [BIST_REC_BITS-1:0] record = {bits, 8'(stuck_address), element, 1'b1};
      int stuck_selection = (stuck_slice << 4) | stuck_macro;
      int other_selection = (((stuck_slice + 3) % SLICES) << 4) | ((stuck_macro + 5) % SLICE_MACROS);
      bit busy_seen = 1'b0;
      int captures = 0;

      // over AHB-Lite, the TAP on a good macro
      tap_bist_select(other_selection);
      ahb_write(REG_BIST_SEL, 32'(stuck_selection));
      ahb_write(REG_BIST_CTRL, 32'h1);
      wait_bist(busy_ns, 1'b1);
      ahb_expect(REG_BIST_REC0, 32'hfff, 32'(record[11:0]));
      ahb_expect(REG_BIST_REC1, 32'hffffffff, record[43:12]);
      ahb_expect(REG_BIST_REC2, 32'h3, 32'(record[45:44]));

      // over the TAP, AHB-Lite on a good macro: the capture that first shows
      // done must hold the record, and so must the next
      ahb_write(REG_BIST_SEL, 32'(other_selection));
      tap_bist_select(stuck_selection);
      tap_instruction(IR_BIST_START);
      u_tap.scan_dr(1, 64'h1, data_out);
      tap_instruction(IR_BIST_RESULT);
      do begin
        u_tap.scan_dr(49, 64'h0, data_out);
        result = data_out[48:0];
        busy_seen |= result[0];
        captures++;
      end while (!(busy_seen && result[1] && !result[0]) && captures < 8);
      u_tap.scan_dr(49, 64'h0, data_out);
      previous = result;
      result = data_out[48:0];
      if (!busy_seen || previous !== {record, 3'b110} || result !== previous) begin
        fail($sformatf("TAP BIST_RESULT %h when done was first captured (%0d captures, busy seen %0d) and %h after it, expected %h",
                       previous, captures, busy_seen, result, {record, 3'b110}));
      end
      ahb_expect(REG_BIST_REC0, 32'hfff, 32'h0);
      $display("records read right after done: AHB-Lite slice %0d macro %0d, TAP after %0d captures",
               stuck_slice, stuck_macro, captures);
    endtask

    task automatic run_bist();
      realtime single_ns;
      realtime both_ns;
      logic [31:0] status;
      logic [63:0] data_out;

      bit faulty = read_stuck_cell();

      power_on_reset();

      // the core reset clears the records before any run
      check_bist_records_clear();

      // Over the TAP, with a tile offered at the port well inside the run, so
      // that a skid which took beats for a busy slice would show pix_ready
      // high in the checked window.
      watch_ready_in_bist();
      tap_bist_start();
      wait_status(32'h1 << STATUS_BIST_BUSY, 32'h1 << STATUS_BIST_BUSY, 3000, "BIST busy after the TAP start");
      first_busy_time = $realtime;
      model.lookup.clear();
      repeat (64) @(posedge core_clk);
      foreach (beats[s]) begin
        first_accept_cycle[s] = -1;
        pick_materials(4);
        make_random_tile(50);
        push_tile(s);
      end
      wait_bist(single_ns);
      check_ready_in_bist("started over the TAP");

      // STATUS trails the core by a few hclk cycles and a read takes two more
      repeat (20) @(posedge core_clk);
      foreach (beats[s]) begin
        if (first_accept_cycle[s] < 0) begin
          fail($sformatf("slice %0d took no pixel after BIST", s));
        end else if (first_accept_time[s] < last_busy_time - 6 * HCLK_PERIOD) begin
          fail($sformatf("slice %0d took a pixel at %0.1f ns during BIST (busy until %0.1f ns)", s,
                         first_accept_time[s], last_busy_time));
        end
      end

      // Over AHB, while every stream takes that tile at full rate, so each
      // skid holds a beat when its slice stops. Every entry is zero after
      // BIST, so the tile goes to SE 0 whichever side of the run a pixel is
      // classified on. The run overwrites the rows that the tile wrote
      // before it, so only the sizes and tags of its warps are checked.
      foreach (beats[s]) begin
        while (beats[s].size() > TILE_BEATS - 32) @(posedge core_clk);
        undefined_tile[s] = model.slices[s].tile;
      end
      watch_ready_in_bist();
      ahb_write(REG_BIST_CTRL, 32'h1);
      foreach (beats[s]) begin
        if (beats[s].size() == 0) fail($sformatf("slice %0d took its whole tile before the BIST run", s));
      end
      model.lookup.clear();
      wait_bist(single_ns);
      check_ready_in_bist("started over AHB");
      $display("BIST run: %0d ns busy", int'(single_ns));
      check_bist_records_every_slice();
      check_bist_records_ahb();
      check_bist_result_tap(0, 0);
      check_bist_result_tap(7, 11);
      wait_idle(4000);
      foreach (undefined_tile[s]) undefined_tile[s] = -1;

      // both at once: Update-DR comes 15 tck cycles after this edge
      u_tap.move(1'b0);
      fork
        begin
          tap_instruction(IR_BIST_START);
          u_tap.scan_dr(1, 64'h1, data_out);
        end
        begin
          #(600.0 - 6.0);
          ahb_write(REG_BIST_CTRL, 32'h1);
        end
      join
      model.lookup.clear();
      wait_bist(both_ns);
      $display("BIST with two starts: %0d ns busy", int'(both_ns));
      if (both_ns > single_ns * 1.5) fail("a TAP start and an AHB start gave two BIST runs");
      repeat (1000) @(posedge core_clk);
      read_status(status);
      if (status[STATUS_BIST_BUSY]) fail("a second BIST run started after the first");
      check_bist_result_tap(3, 5);
      check_bist_result_tap(6, 8);

      // entries are rewritten after BIST and pixels go where they did before
      load_random_table();
      start_frame(4, 0, SLICES);
      foreach (beats[s]) begin
        pick_materials(20);
        make_random_tile(50);
        push_tile(s);
      end
      wait_idle(6000);
      check_frame(SLICES);
      $display("good-memory BIST passes and traffic ended at %0d ns", int'($realtime));

      // the stuck cell appears now
      if (faulty) begin
        faulty_bist();

        // starts that meet, in either order, and records right after done
        tap_instruction(IR_BIST_START);
        for (int offset = -3; offset <= 3; offset++) meeting_starts(offset, single_ns);
        records_after_done();
      end
    endtask

    // Stuck cells of the bist_faults run, one in each macro of one slice,
    // read from the +stuck_cell list that the memory models take
    int cells_slice;
    int cell_address [SLICE_MACROS];
    int cell_bit [SLICE_MACROS];
    int cell_value [SLICE_MACROS];

    function automatic bit read_stuck_cells();
      bit seen [SLICE_MACROS] = '{default: 1'b0};
      bit value_seen [2] = '{default: 1'b0};
      string text;
      int index = 0;

      cells_slice = -1;
      while ($value$plusargs($sformatf("stuck_cell%0d=%%s", index), text)) begin
        string path;
        int address;
        int bit_index;
        int value;
        int slice;
        int list;
        int macro;

        if ($sscanf(text, "%d,%d,%d,%s", address, bit_index, value, path) != 4) begin
          fail($sformatf("+stuck_cell%0d=%s is not ADDRESS,BIT,VALUE,INSTANCE", index, text));
          return 1'b0;
        end
        slice = index_after(path, "gen_slice[");
        list = index_after(path, "g_list[");
        macro = (list >= 0) ? LANES + list : index_after(path, "g_draw_table[");
        if (slice < 0 || slice >= SLICES || macro < 0 || macro >= SLICE_MACROS || address < 0 || address > 255 ||
            bit_index < 0 || bit_index >= ((list >= 0) ? SLOT_BITS : 32) || value < 0 || value > 1) begin
          fail($sformatf("no single macro cell in +stuck_cell%0d=%s", index, text));
          return 1'b0;
        end
        if ((cells_slice >= 0 && slice != cells_slice) || seen[macro]) begin
          fail($sformatf("+stuck_cell%0d=%s: the run takes one cell in each macro of one slice", index, text));
          return 1'b0;
        end

        // distinct addresses and bits, so a record that takes another macro's read is seen
        for (int m = 0; m < SLICE_MACROS; m++) begin
          if (seen[m] && (cell_address[m] == address || cell_bit[m] == bit_index)) begin
            fail($sformatf("+stuck_cell%0d=%s shares its address or bit with macro %0d", index, text, m));
            return 1'b0;
          end
        end

        cells_slice = slice;
        seen[macro] = 1'b1;
        value_seen[value] = 1'b1;
        cell_address[macro] = address;
        cell_bit[macro] = bit_index;
        cell_value[macro] = value;
        index++;
      end

      if (index != SLICE_MACROS || !value_seen[0] || !value_seen[1]) begin
        fail($sformatf("bist_faults needs +stuck_cell0 to +stuck_cell%0d, one per macro of one slice, both values",
                       SLICE_MACROS - 1));
        return 1'b0;
      end
      for (int m = 0; m < SLICE_MACROS; m++) begin
        $display("stuck cell: slice %0d macro %0d address %0d bit %0d at %0d", cells_slice, m, cell_address[m],
                 cell_bit[m], cell_value[m]);
      end
      return 1'b1;
    endfunction

    // record of one macro after a run: a stuck-at-1 cell fails first in
    // element 1 and a stuck-at-0 cell in element 2, as in faulty_bist
    function automatic logic [BIST_REC_BITS-1:0] expected_record(input int slice, input int macro);
      logic [SLOT_BITS-1:0] bits = SLOT_BITS'(1) << cell_bit[macro];
      logic [2:0] element = (cell_value[macro] != 0) ? 3'd1 : 3'd2;
      if (slice != cells_slice) return '0;
      return {bits, 8'(cell_address[macro]), element, 1'b1};
    endfunction

    task automatic check_record_tap(input int slice, input int macro);
      logic [48:0] result;
      logic [48:0] expected = {expected_record(slice, macro), 3'b110};
      tap_bist_result(slice, macro, result);
      if (result !== expected) begin
        fail($sformatf("TAP BIST_RESULT %h for slice %0d macro %0d, expected %h", result, slice, macro, expected));
      end
    endtask

    // BIST with a stuck cell in every macro of one slice. Each record must
    // hold exactly its own cell, so a record that never fills, or fills
    // from a read of another macro, fails the run.
    task automatic run_bist_faults();
      realtime busy_ns;
      bit cells_read = read_stuck_cells();

      power_on_reset();
      if (!cells_read) return;

      ahb_write(REG_BIST_CTRL, 32'h1);
      wait_bist(busy_ns, 1'b1);
      $display("BIST run with a stuck cell in every macro of slice %0d: %0d ns busy", cells_slice, int'(busy_ns));

      // every record of every slice over AHB
      for (int s = 0; s < SLICES; s++) begin
        for (int m = 0; m < SLICE_MACROS; m++) begin
          logic [BIST_REC_BITS-1:0] expected = expected_record(s, m);
          ahb_write(REG_BIST_SEL, 32'((s << 4) | m));
          ahb_expect(REG_BIST_REC0, 32'hfff, 32'(expected[11:0]));
          ahb_expect(REG_BIST_REC1, 32'hffffffff, expected[43:12]);
          ahb_expect(REG_BIST_REC2, 32'h3, 32'(expected[45:44]));
        end
      end

      // a draw-table and two list records over the TAP, and a clear twin
      check_record_tap(cells_slice, 1);
      check_record_tap(cells_slice, 5);
      check_record_tap(cells_slice, 10);
      check_record_tap((cells_slice + 5) % SLICES, 5);
    endtask

    function automatic string access_name(bit write);
      if (write) return "write";
      return "read";
    endfunction

    // One access with a core reset of `reset_cycles` core cycles starting
    // `offset` core cycles after its address phase. A reset of at least
    // LONG_CORE_RESET_CYCLES must end the access while the core domain is
    // still in reset: the AHB side answers only local registers during a
    // core reset, and a core access that a core reset cuts off ends with
    // ERROR (Interface of lautoka-vbc, sections Clocks and resets and
    // AHB-Lite registers). An access that waited for the release would
    // still end with ERROR, from the core side's answer to a request left
    // up, and only this timing tells the two apart.
    task automatic sweep_core_access(input bit write, input int offset, input int reset_cycles);
      logic [31:0] old_value = 32'h0000_0100 | 32'(offset);
      logic [31:0] data;
      logic [31:0] status;
      bit error;
      bit aborted;
      int waits;
      realtime reset_fell;
      realtime reset_rose;
      realtime ended;

      ahb_write(REG_SCREEN, old_value);
      @(posedge hclk);
      fork
        begin
          u_ahb.transfer(write, REG_SCREEN, 32'h0000_0200 | 32'(offset), 3'd2, data, error, aborted, waits);
          ended = $realtime;
        end
        begin
          @(posedge hclk);
          repeat (offset) @(posedge core_clk);
          core_rst_n <= 1'b0;
          reset_fell = $realtime;
          repeat (reset_cycles) @(posedge core_clk);
          core_rst_n <= 1'b1;
          reset_rose = $realtime;
        end
      join
      if (aborted) fail("AHB access aborted without hresetn");
      if (reset_cycles >= LONG_CORE_RESET_CYCLES) begin
        if (ended >= reset_rose) begin
          fail($sformatf("%s cut by a core reset of %0d core cycles at %0d ended %s at %0.3f ns, after the release at %0.3f ns",
                         access_name(write), reset_cycles, offset, response_name(error), ended, reset_rose));
        end
        if (ended > reset_fell && ended - reset_fell > longest_cut_ns) longest_cut_ns = ended - reset_fell;
        if (error) long_reset_errors++;
      end
      if (!write && !error && (data & 32'h3ff) != old_value) begin
        fail($sformatf("read cut by a core reset at %0d returned %h, expected %h or ERROR", offset, data, old_value));
      end

      wait_core_ready();
      read_status(status);
      if (status[STATUS_ABORT] != error) begin
        fail($sformatf("core reset at %0d: response %s but STATUS.abort %0d", offset, response_name(error),
                       status[STATUS_ABORT]));
      end
      if (status[STATUS_ABORT]) begin
        ahb_write(REG_STATUS, 32'h1 << STATUS_ABORT);
        ahb_expect(REG_STATUS, 32'h1 << STATUS_ABORT, 32'h0);
      end
      ahb_write(REG_SCREEN, 32'h0000_0300 | 32'(offset));
      ahb_expect(REG_SCREEN, 32'h3ff, 32'h0000_0300 | 32'(offset));
    endtask

    task automatic run_reset_core();
      longint released;
      int sweep_length;
      logic [31:0] status;
      logic [31:0] data;
      logic [48:0] result;
      bit error;
      bit aborted;

      power_on_reset();
      load_workload_table();
      load_random_table();

      // random start state: traffic with back-pressure
      start_frame(6, 1, 32'hffff);
      stale_mark = 1;
      foreach (beats[s]) begin
        offer_percent[s] = 90;
        pick_materials(16);
        make_random_tile(50);
        push_tile(s);
        make_exact_tile(BINS + 1);
        push_tile(s);
      end
      foreach (drain_percent[se]) drain_percent[se] = 40;
      repeat (400 + $urandom % 200) @(posedge core_clk);

      // Core reset in mid-traffic. The SEs hold warp_credit high through the
      // reset and return no credit after it, so each must receive exactly 8
      // flits from the full counters.
      foreach (offer_percent[s]) offer_percent[s] = 100;
      credit_in_reset = 1'b1;
      core_reset(core_reset_cycles(), 2, 1'b1);
      foreach (drain_percent[se]) drain_percent[se] = 0;
      released = cycle;
      check_first_beats(released);
      repeat (TILE_BEATS + 64) @(posedge core_clk);
      foreach (se_in_flight[se]) begin
        if (se_in_flight[se] != SE_CREDITS) begin
          fail($sformatf("SE %0d: %0d flits after the core reset with no credit returned, expected %0d", se,
                         se_in_flight[se], SE_CREDITS));
        end
      end
      foreach (drain_percent[se]) drain_percent[se] = 100;
      wait_idle(6000);
      end_stale_watch();

      // Core reset with beats held in every skid. The SEs return no credit,
      // the slices fill their list rings and stop, and each skid fills
      // behind its slice until pix_ready falls at the port.
      stale_mark = 1;
      foreach (beats[s]) begin
        for (int t = 0; t < 4; t++) begin
          make_workload_tile(s);
          push_tile(s);
        end
      end
      foreach (drain_percent[se]) drain_percent[se] = 0;
      wait_held_streams(SLICES, 4000);
      core_reset(core_reset_cycles(), 2, 1'b1);
      foreach (drain_percent[se]) drain_percent[se] = 100;
      released = cycle;
      check_first_beats(released);
      wait_idle(6000);
      end_stale_watch();

      // a core access during a long core reset ends with ERROR, a local one is served
      @(posedge core_clk);
      core_rst_n <= 1'b0;
      repeat (20) @(posedge hclk);
      ahb_expect(REG_STATUS, 32'h1 << STATUS_CORE_RESET, 32'h1 << STATUS_CORE_RESET);
      ahb_expect(REG_ID, 32'hffffffff, ID_VALUE);
      ahb_access(1'b0, REG_SCREEN, 32'h0, 3'd2, data, error, aborted);
      if (!error) fail("core register read during core reset: no ERROR");
      ahb_expect(REG_STATUS, 32'h1 << STATUS_ABORT, 32'h1 << STATUS_ABORT);
      ahb_write(REG_STATUS, 32'h1 << STATUS_ABORT);
      ahb_expect(REG_STATUS, 32'h1 << STATUS_ABORT, 32'h0);

      // a TAP BIST start during the core reset is lost, and the result reads zero
      tap_bist_start();
      tap_bist_result(2, 6, result);
      if (result != '0) fail($sformatf("TAP BIST_RESULT %h during core reset", result));
      @(posedge core_clk);
      core_rst_n <= 1'b1;
      wait_core_ready();
      repeat (200) @(posedge hclk);
      ahb_expect(REG_STATUS, 32'h3 << STATUS_BIST_BUSY, 32'h0);

      // the core reset swept over every core cycle of a core-register access
      sweep_length = 0;
      for (int i = 0; i < 4; i++) begin
        longint from;
        @(posedge hclk);
        from = cycle;
        ahb_read(REG_SCREEN, data);
        if (int'(cycle - from) > sweep_length) sweep_length = int'(cycle - from);
      end
      $display("core-register access: %0d core cycles", sweep_length);
      for (int offset = 0; offset <= sweep_length + 2; offset++) sweep_core_access(1'b0, offset, core_reset_cycles());
      for (int offset = 0; offset <= sweep_length + 2; offset++) sweep_core_access(1'b1, offset, core_reset_cycles());

      // the same sweep with a long core reset, which must end each access before its release
      longest_cut_ns = 0.0;
      long_reset_errors = 0;
      for (int offset = 0; offset <= sweep_length + 2; offset++) begin
        sweep_core_access(1'b0, offset, LONG_CORE_RESET_CYCLES);
      end
      for (int offset = 0; offset <= sweep_length + 2; offset++) begin
        sweep_core_access(1'b1, offset, LONG_CORE_RESET_CYCLES);
      end
      $display("long core reset: %0d accesses ended with ERROR, at most %0.3f ns after core_rst_n fell",
               long_reset_errors, longest_cut_ns);
      if (long_reset_errors == 0) fail("no access of the long core reset sweep was cut off");

      // traffic again from a known frame
      start_frame(6, 1, SLICES);
      foreach (beats[s]) begin
        pick_materials(BINS);
        make_random_tile(40);
        push_tile(s);
      end
      wait_idle(6000);
      check_frame(SLICES);
    endtask

    // A SCREEN write on the release edge of hresetn, behind a core access
    // that the reset cut off after its request had risen. The write must be
    // carried out once that access is done, or end with ERROR.
    task automatic check_screen_after_hresetn(input string behind, input bit error, input bit aborted, input int waits,
                                              input logic [31:0] old_value, input logic [31:0] new_value);
      logic [31:0] status;
      logic [31:0] data;

      $display("SCREEN write on the release of hresetn behind %s: %s after %0d wait cycles", behind,
               response_name(error), waits);
      if (aborted) fail($sformatf("SCREEN write on the release of hresetn behind %s aborted", behind));
      read_status(status);
      ahb_read(REG_SCREEN, data);
      data &= 32'h3ff;
      if (!error && data != new_value) begin
        fail($sformatf("SCREEN write %h on the release of hresetn behind %s ended OKAY, but SCREEN reads %h",
                       new_value, behind, data));
      end
      if (error && data != old_value) begin
        fail($sformatf("SCREEN write %h on the release of hresetn behind %s ended with ERROR, but SCREEN reads %h, expected %h",
                       new_value, behind, data, old_value));
      end
      if (status[STATUS_ABORT] != error) begin
        fail($sformatf("SCREEN write on the release of hresetn behind %s ended %s with STATUS.abort %0d", behind,
                       response_name(error), status[STATUS_ABORT]));
      end
      if (status[STATUS_ABORT]) begin
        ahb_write(REG_STATUS, 32'h1 << STATUS_ABORT);
        ahb_expect(REG_STATUS, 32'h1 << STATUS_ABORT, 32'h0);
      end
    endtask

    // A FRAME_CTRL write whose request has risen, with hresetn low from
    // `offset` hclk edges after its address phase. The core still acknowledges
    // it late, and the frame must start with the SCREEN it found.
    task automatic frame_start_cut(input int offset);
      logic [31:0] old_screen = 32'h011;
      logic [31:0] new_screen = 32'h022;
      logic [31:0] data;
      bit frame_error;
      bit frame_aborted;
      bit error;
      bit aborted;
      int waits;
      string behind = $sformatf("FRAME_CTRL (hresetn low %0d edges after its address phase)", offset);

      ahb_write(REG_FRAME_TILES, 32'(SLICES + 2));
      ahb_write(REG_SCREEN, old_screen);
      ahb_expect(REG_SCREEN, 32'h3ff, old_screen);

      // frame start cut by hresetn, SCREEN written on the release edge
      @(posedge hclk);
      fork
        u_ahb.transfer(1'b1, REG_FRAME_CTRL, 32'h1, 3'd2, data, frame_error, frame_aborted, waits);
        begin
          repeat (offset) @(posedge hclk);
          hresetn <= 1'b0;
          repeat (AHB_RESET_CYCLES) @(posedge hclk);
        end
      join
      if (!frame_aborted) fail($sformatf("FRAME_CTRL write ended %s before hresetn at edge %0d",
                                         response_name(frame_error), offset));
      hresetn <= 1'b1;
      u_ahb.transfer(1'b1, REG_SCREEN, new_screen, 3'd2, data, error, aborted, waits);
      check_screen_after_hresetn(behind, error, aborted, waits, old_screen, new_screen);

      // The frame runs from its start with the old SCREEN. Slice 1 takes
      // tiles 1, 9 and 17, and tile 17 is at x 0, y 1 only on a screen 17
      // tiles wide.
      model.start_frame(int'(old_screen[7:0]), int'(old_screen[9:8]));
      tiles_seen = 0;
      foreach (beats[s]) begin
        for (int t = 0; t < ((s == 1) ? 3 : 1); t++) begin
          pick_materials(BINS);
          make_random_tile(40);
          push_tile(s);
        end
      end
      wait_idle(4000);
      check_frame(SLICES + 2);
    endtask

    // Entry 7 is held by a BIST run and entry 9 waits in its data phase
    // behind it until hresetn, from `offset` hclk edges after its address
    // phase. Entry 9 was handed over, so it is written whole after the run,
    // and entry 5, at SCREEN's word address, keeps what the run left.
    task automatic table_write_cut(input int offset);
      int held_draw = 7;
      int waiting_draw = 9;
      logic [31:0] held_entry = table_entry(8'(112 + offset), 3, 700 + offset);
      logic [31:0] waiting_entry = table_entry(8'(144 + offset), 6, 900 + offset);
      logic [31:0] old_screen = 32'h011;
      logic [31:0] new_screen = 32'h022;
      logic [31:0] data;
      logic [31:0] status;
      realtime busy_seen;
      bit table_error;
      bit table_aborted;
      bit error;
      bit aborted;
      int waits;
      string behind = $sformatf("draw-table write in a BIST run (hresetn low %0d edges after its address phase)",
                                offset);

      ahb_write(REG_SCREEN, old_screen);
      ahb_expect(REG_SCREEN, 32'h3ff, old_screen);

      // one write held in the run
      ahb_write(REG_BIST_CTRL, 32'h1);
      wait_status(32'h1 << STATUS_BIST_BUSY, 32'h1 << STATUS_BIST_BUSY, 3000, "BIST busy after the AHB start");
      busy_seen = $realtime;
      model.lookup.clear();
      dt_write(held_draw, held_entry);
      repeat (3) @(posedge hclk);
      read_status(status);
      if (!status[STATUS_BIST_BUSY] || !status[STATUS_DT_PENDING]) begin
        fail($sformatf("STATUS %h with a draw-table write held in a BIST run", status));
      end

      // About 600 ns before the run ends, so that the SCREEN write behind it
      // stays within the bus driver's 400 wait cycles.
      #(busy_seen + 1800.0 - $realtime);
      read_status(status);
      if (!status[STATUS_BIST_BUSY]) fail("the BIST run ended before the second draw-table write");
      model.lookup.entry[waiting_draw] = waiting_entry;
      @(posedge hclk);
      fork
        u_ahb.transfer(1'b1, REG_DRAW_TABLE + 32'(4 * waiting_draw), waiting_entry, 3'd2, data, table_error,
                       table_aborted, waits);
        begin
          repeat (offset) @(posedge hclk);
          hresetn <= 1'b0;
          repeat (AHB_RESET_CYCLES) @(posedge hclk);
        end
      join
      if (!table_aborted) fail($sformatf("draw-table write to draw %0d ended %s before hresetn at edge %0d",
                                         waiting_draw, response_name(table_error), offset));
      hresetn <= 1'b1;
      u_ahb.transfer(1'b1, REG_SCREEN, new_screen, 3'd2, data, error, aborted, waits);
      check_screen_after_hresetn(behind, error, aborted, waits, old_screen, new_screen);

      // draws 5 to 9 after the run: 7 and 9 new, the others at zero
      wait_status(32'h3 << STATUS_BIST_BUSY, 32'h1 << STATUS_BIST_DONE, 3000, "the BIST run to end");
      wait_status(32'h1 << STATUS_DT_PENDING, 32'h0, 2000, "draw-table writes held in the BIST run to be applied");
      start_frame(5, 0, 32'hffff);
      push_draw_tiles(5, 5, 1);
      wait_idle(4000);
      check_frame(32'hffff);
    endtask

    // A write called at an hclk edge and cut off by hresetn from `offset`
    // edges after the call. It returns on the edge that releases the reset,
    // where the next access may start its address phase.
    task automatic write_cut(input logic [31:0] address, input logic [31:0] data, input int offset,
                             input string what);
      logic [31:0] rdata;
      bit error;
      bit aborted;
      int waits;

      fork
        u_ahb.transfer(1'b1, address, data, 3'd2, rdata, error, aborted, waits);
        begin
          repeat (offset) @(posedge hclk);
          hresetn <= 1'b0;
          repeat (AHB_RESET_CYCLES) @(posedge hclk);
        end
      join
      if (!aborted) fail($sformatf("%s ended %s before hresetn at edge %0d", what, response_name(error), offset));
      hresetn <= 1'b1;
    endtask

    // Entry 7 is held by a BIST run and entry 9, which waits behind it, is cut
    // off by hresetn after its request has risen. Every access made after a
    // release then waits for entry 9, which the core side finishes only
    // after the run, so the next hresetn drops it whole: entries 6 and 8 and
    // SCREEN keep their values, and entry 9 is written with its own words.
    // The read after the last release waits for the run and then completes
    // normally.
    task automatic waiting_access_cut(input int first_offset);
      int held_draw = 7;
      int cut_draw = 9;
      logic [31:0] held_entry = table_entry(8'(96 + first_offset), 2, 600 + first_offset);
      logic [31:0] cut_entry = table_entry(8'(176 + first_offset), 5, 1100 + first_offset);
      logic [31:0] old_screen = 32'h011;
      logic [31:0] dropped_address [3] = '{REG_DRAW_TABLE + 32'(4 * 6), REG_SCREEN, REG_DRAW_TABLE + 32'(4 * 8)};
      logic [31:0] dropped_data [3];
      int dropped_offsets [3] = '{2, 3, 6};
      logic [31:0] data;
      logic [31:0] status;
      realtime busy_seen;
      bit error;
      bit aborted;
      int waits;

      // draw 6, SCREEN and draw 8, all to be dropped
      dropped_data[0] = table_entry(8'd200, 1, 1600);
      dropped_data[1] = 32'h233;
      dropped_data[2] = table_entry(8'd208, 4, 1800);

      ahb_write(REG_SCREEN, old_screen);
      ahb_expect(REG_SCREEN, 32'h3ff, old_screen);

      // one write held in the run
      ahb_write(REG_BIST_CTRL, 32'h1);
      wait_status(32'h1 << STATUS_BIST_BUSY, 32'h1 << STATUS_BIST_BUSY, 3000, "BIST busy after the AHB start");
      busy_seen = $realtime;
      model.lookup.clear();
      dt_write(held_draw, held_entry);

      // The cuts start about 700 ns before the run ends, reckoned from its
      // length in core cycles, so that the read behind them stays within the
      // bus driver's 400 wait cycles at any core period.
      #(busy_seen + BIST_RUN_CYCLES * core_period - 700.0 - $realtime);
      read_status(status);
      if (!status[STATUS_BIST_BUSY] || !status[STATUS_DT_PENDING]) begin
        fail($sformatf("STATUS %h before the write cut off in a BIST run", status));
      end

      // cut after its request has risen, so carried out after the run
      model.lookup.entry[cut_draw] = cut_entry;
      @(posedge hclk);
      write_cut(REG_DRAW_TABLE + 32'(4 * cut_draw), cut_entry, first_offset,
                $sformatf("draw-table write to draw %0d", cut_draw));

      // each cut while it waits behind draw 9, so dropped
      foreach (dropped_address[i]) begin
        write_cut(dropped_address[i], dropped_data[i], dropped_offsets[i],
                  $sformatf("write %h to %h behind draw %0d", dropped_data[i], dropped_address[i], cut_draw));
      end

      // the first access after the last release
      u_ahb.transfer(1'b0, REG_SCREEN, 32'h0, 3'd2, data, error, aborted, waits);
      $display("SCREEN read on the release of hresetn behind draw %0d cut off in a BIST run: %s after %0d wait cycles",
               cut_draw, response_name(error), waits);
      if (error || aborted) begin
        fail($sformatf("SCREEN read after the last hresetn: error %0d aborted %0d", error, aborted));
      end else if ((data & 32'h3ff) != old_screen) begin
        fail($sformatf("SCREEN reads %h after a write to it was cut off before its request rose, expected %h",
                       data & 32'h3ff, old_screen));
      end

      // The read could start only after draw 9 had left for the broadcast
      // unit, which takes it after the run, so STATUS shows the run over.
      read_status(status);
      if (status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE]) begin
        fail($sformatf("STATUS %h after the read that waited behind draw %0d, expected the BIST run done", status,
                       cut_draw));
      end
      if (status[STATUS_ABORT]) fail($sformatf("STATUS %h shows an abort after hresetn alone", status));

      // draws 5 to 9: 7 and 9 new, the others at zero
      wait_status(32'h1 << STATUS_DT_PENDING, 32'h0, 2000, "draw-table writes held in the BIST run to be applied");
      start_frame(5, 0, 32'hffff);
      push_draw_tiles(5, 5, 1);
      wait_idle(4000);
      check_frame(32'hffff);
    endtask

    task automatic run_reset_ahb();
      logic [31:0] data;
      bit error;
      bit aborted;
      int waits;

      power_on_reset();
      load_random_table();
      start_frame(5, 0, 32'hffff);

      // pixel traffic runs on through every AHB reset
      foreach (beats[s]) begin
        offer_percent[s] = 95;
        pick_materials(16);
        make_random_tile(60);
        push_tile(s);
        make_exact_tile(BINS);
        push_tile(s);
      end

      // hresetn in mid-transfer, then a NONSEQ read or write in the first cycle after it
      for (int offset = 0; offset < 10; offset++) begin
        logic [31:0] old_value = 32'h0000_0040 | 32'(offset);
        logic [31:0] cut = 32'h0000_0280 | 32'(offset);
        logic [31:0] first = 32'h0000_0300 | 32'(offset);
        ahb_write(REG_FRAME_TILES, old_value);
        @(posedge hclk);
        fork
          u_ahb.transfer(1'b1, REG_FRAME_TILES, cut, 3'd2, data, error, aborted, waits);
          begin
            repeat (offset) @(posedge hclk);
            hresetn <= 1'b0;
            repeat (AHB_RESET_CYCLES) @(posedge hclk);
          end
        join

        // released on this edge together with the first address phase
        hresetn <= 1'b1;
        if (offset % 2 == 0) begin
          u_ahb.transfer(1'b0, REG_FRAME_TILES, 32'h0, 3'd2, data, error, aborted, waits);
          if (error || aborted) fail($sformatf("first read after hresetn (%0d): error %0d", offset, error));
          if ((data & 32'hffff) != old_value && (data & 32'hffff) != cut) begin
            fail($sformatf("FRAME_TILES %h after a write cut by hresetn, expected %h or %h", data, old_value, cut));
          end
        end else begin
          u_ahb.transfer(1'b1, REG_FRAME_TILES, first, 3'd2, data, error, aborted, waits);
          if (error || aborted) fail($sformatf("first write after hresetn (%0d): error %0d", offset, error));
          ahb_expect(REG_FRAME_TILES, 32'hffff, first);
        end
      end
      ahb_expect(REG_ID, 32'hffffffff, ID_VALUE);
      wait_idle(20000);

      // the counters of the core were not touched
      ahb_write(REG_FRAME_TILES, 32'h0000_ffff);
      check_frame(32'hffff);

      // hresetn behind a core access that the core acknowledges late
      frame_start_cut(2);
      frame_start_cut(3);
      table_write_cut(4);
      table_write_cut(8);

      // hresetn again while the next access waits behind the cut one
      waiting_access_cut(2);
    endtask

    // SCAN_CFG loaded with `value` and left through Test-Logic-Reset, reached
    // with tap_tms alone. Both bits fall there, so the draw-table write
    // behind it is taken as in functional use.
    task automatic logic_reset_by_tms(input logic [1:0] value, input int index);
      int draw = SELECT_FIRST_DRAW + index;
      logic [63:0] data_out;
      logic [31:0] status;
      logic [1:0] captured;
      bit error;
      realtime address_time;
      realtime end_time;
      int cycles;

      dt_write(draw, select_entry(index, 1'b0));
      wait_status(32'h1 << STATUS_DT_PENDING, 32'h0, 2000, "draw-table write to be applied");
      tap_scan_cfg(value, captured);
      u_tap.scan_dr(2, 64'(value), data_out);
      if (data_out[1:0] !== value) fail($sformatf("SCAN_CFG captured %b after writing %b", data_out[1:0], value));
      refused_dt_write(draw, select_entry(index, 1'b1), $sformatf("with SCAN_CFG %b", value));

      // five tck cycles with tap_tms high reach Test-Logic-Reset from any state
      repeat (5) u_tap.move(1'b1);
      model.lookup.entry[draw] = select_entry(index, 1'b1);
      @(posedge hclk);
      raw_dt_write(draw, select_entry(index, 1'b1), error, address_time, end_time, cycles);
      read_status(status);
      if (error) fail($sformatf("draw-table write after Test-Logic-Reset from SCAN_CFG %b ended with ERROR", value));
      if (status[STATUS_ABORT]) begin
        fail($sformatf("STATUS %h after the draw-table write behind Test-Logic-Reset from SCAN_CFG %b", status, value));
        ahb_write(REG_STATUS, 32'h1 << STATUS_ABORT);
      end
      u_tap.move(1'b0);
      tap_scan_cfg(2'b00, captured);
      if (captured !== 2'b00) begin
        fail($sformatf("SCAN_CFG captured %b after Test-Logic-Reset through tap_tms, loaded with %b", captured, value));
      end
      wait_status(32'h1 << STATUS_DT_PENDING, 32'h0, 2000, "draw-table write after Test-Logic-Reset to be applied");
    endtask

    task automatic run_reset_tap();
      logic [1:0] captured;
      logic [3:0] captured_ir;
      logic [63:0] data_out;
      realtime busy_ns;

      power_on_reset();
      load_random_table();
      start_frame(8, 2, 32'hffff);

      // trst_n in mid-traffic, then IDCODE straight from Test-Logic-Reset
      foreach (beats[s]) begin
        pick_materials(14);
        make_random_tile(60);
        push_tile(s);
      end
      tap_instruction(IR_BYPASS);
      u_tap.scan_dr(9, 64'h1A5, data_out);
      if (data_out[8:0] !== 9'h14A) fail($sformatf("TAP BYPASS shifted out %h", data_out[8:0]));
      tap_instruction(IR_IDCODE);
      u_tap.scan_dr(32, 64'h0, data_out);
      if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("TAP: IDCODE %h", data_out[31:0]));

      // scans that rest in Pause-IR or Pause-DR partway and carry on through Exit2
      u_tap.scan_ir_paused(IR_BIST_SEL, 1, captured_ir);
      if (captured_ir !== 4'b0001) fail($sformatf("TAP: IR captured %b in a scan through Pause-IR", captured_ir));
      u_tap.scan_dr_paused(7, 64'h5A, 2, data_out);
      u_tap.scan_dr_paused(7, 64'h00, 4, data_out);
      if (data_out[6:0] !== 7'h5A) fail($sformatf("TAP: BIST_SEL %h after scans through Pause-DR, expected 5a", data_out[6:0]));
      u_tap.scan_ir_paused(IR_IDCODE, 2, captured_ir);
      u_tap.scan_dr_paused(32, 64'h0, 19, data_out);
      if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("TAP: IDCODE %h in a scan through Pause-DR", data_out[31:0]));
      #(13.0);
      trst_n = 1'b0;
      #(TAP_RESET_NS);
      trst_n = 1'b1;
      tap_read_idcode_from_reset();
      wait_idle(6000);

      // a BIST run goes on to its end through trst_n
      ahb_write(REG_BIST_CTRL, 32'h1);
      model.lookup.clear();
      #(101.0);
      trst_n = 1'b0;
      #(TAP_RESET_NS);
      trst_n = 1'b1;
      wait_bist(busy_ns);
      tap_read_idcode_from_reset();
      load_random_table();

      // bist_select rises and falls on the falling edge of tck in Update-DR
      for (int i = 0; i < 5; i++) dt_write(SELECT_FIRST_DRAW + i, select_entry(i, 1'b0));
      wait_status(32'h1 << STATUS_DT_PENDING, 32'h0, 2000, "draw-table writes to be applied");
      update_edge_writes(2'b10, 1'b0, 0, 1);
      update_edge_writes(2'b00, 1'b1, 2, 3);

      // the write that ended just before the rise may have reached only some slices
      dt_write(SELECT_FIRST_DRAW, select_entry(0, 1'b1));

      // trst_n with tck stopped drops bist_select, and a write a core cycle later is taken
      tap_scan_cfg(2'b10, captured);
      refused_dt_write(SELECT_FIRST_DRAW + 4, select_entry(4, 1'b1), "before trst_n");
      u_tap.stop();
      #(200.0);
      model.lookup.entry[SELECT_FIRST_DRAW + 4] = select_entry(4, 1'b1);
      fork
        begin
          trst_n = 1'b0;
          #(TAP_RESET_NS);
          trst_n = 1'b1;
        end
        begin
          bit error;
          realtime address_time;
          realtime end_time;
          int cycles;
          hclk_after($realtime + core_period - HCLK_PERIOD);
          raw_dt_write(SELECT_FIRST_DRAW + 4, select_entry(4, 1'b1), error, address_time, end_time, cycles);
          if (error) fail("draw-table write a core cycle after trst_n fell ended with ERROR");
        end
      join
      #(200.0);
      u_tap.start();
      tap_read_idcode_from_reset();

      // trst_n with tck stopped clears test_mode and bist_select
      tap_scan_cfg(2'b11, captured);
      tap_scan_cfg(2'b11, captured);
      if (captured !== 2'b11) fail($sformatf("SCAN_CFG captured %b after writing 11", captured));
      u_tap.stop();
      #(200.0);
      trst_n = 1'b0;
      #(TAP_RESET_NS);
      trst_n = 1'b1;
      #(200.0);
      u_tap.start();
      tap_read_idcode_from_reset();
      tap_scan_cfg(2'b00, captured);
      if (captured !== 2'b00) fail($sformatf("SCAN_CFG %b after trst_n with tck stopped", captured));

      // Test-Logic-Reset through tap_tms alone ends scan and BIST mode
      logic_reset_by_tms(2'b10, 5);
      logic_reset_by_tms(2'b11, 6);

      // functional memories are back on their own path, and the draws
      // written around bist_select hold the outcomes above
      foreach (beats[s]) begin
        pick_materials(BINS);
        make_random_tile(30);
        push_tile(s);
      end
      push_draw_tiles(SELECT_FIRST_DRAW, 5, 1);
      push_draw_tiles(SELECT_FIRST_DRAW + 5, 2, 1);
      wait_idle(8000);
      check_frame(32'hffff);
    endtask

    task automatic run_reset_all();
      longint released;
      logic [31:0] data;
      bit error;
      bit aborted;
      int waits;

      power_on_reset();
      load_random_table();
      start_frame(5, 1, 32'hffff);
      stale_mark = 1;
      foreach (beats[s]) begin
        offer_percent[s] = 85;
        pick_materials(20);
        make_random_tile(50);
        push_tile(s);
        make_exact_tile(BINS + 4);
        push_tile(s);
      end

      // SEs 0 to 2, which most materials go to, return no credit, so some
      // streams are held at the port with beats in their skids
      foreach (drain_percent[se]) drain_percent[se] = (se < 3) ? 0 : 50;
      repeat (300 + $urandom % 300) @(posedge core_clk);
      wait_held_streams(SLICES / 2, 4000);

      // all three at once, each released at its own minimum
      foreach (offer_percent[s]) offer_percent[s] = 100;
      foreach (drain_percent[se]) drain_percent[se] = 100;
      @(posedge hclk);
      hresetn <= 1'b0;
      trst_n = 1'b0;
      fork
        core_reset(core_reset_cycles(), 2, 1'b0);
        begin
          #(TAP_RESET_NS);
          trst_n = 1'b1;
          tap_read_idcode_from_reset();
        end
        begin
          repeat (AHB_RESET_CYCLES) @(posedge hclk);
          hresetn <= 1'b1;
          u_ahb.transfer(1'b0, REG_ID, 32'h0, 3'd2, data, error, aborted, waits);
          if (error || aborted || data !== ID_VALUE) begin
            fail($sformatf("first AHB read after hresetn: %h, error %0d", data, error));
          end
        end
      join
      released = cycle;
      check_first_beats(released);
      wait_core_ready();
      ahb_write(REG_SCREEN, 32'h0000_0123);
      ahb_expect(REG_SCREEN, 32'h3ff, 32'h123);
      wait_idle(8000);
      end_stale_watch();

      start_frame(5, 1, SLICES);
      foreach (beats[s]) begin
        pick_materials(10);
        make_random_tile(50);
        push_tile(s);
      end
      wait_idle(6000);
      check_frame(SLICES);
    endtask

  endclass

  bench_program runs;

  // ---------------------------------------------------------------------
  // Main

  function automatic void finish_run();
    foreach (se_overruns[se]) begin
      if (se_overruns[se] != 0) fail($sformatf("SE %0d: more than %0d flits in flight", se, SE_CREDITS));
    end
    if (ahb_protocol_errors != 0) fail($sformatf("%0d AHB protocol errors", ahb_protocol_errors));
    if (model.pending_warps() != 0) fail($sformatf("%0d expected warps never arrived", model.pending_warps()));
    if (open_warps() != 0) fail("a warp never got its tail flit");
    if (warps_checked == 0 && test_name != "ahb" && test_name != "bist_faults") begin
      fail("no warp was checked");
    end
    $display("%0d stalled pixel beats, %0d flits sent on the last credits", input_stalls, credit_limited);
    $display("%0d warps granted past a waiting slice", warps_past_waiting);
    $display("%0d warps and %0d flits checked, %0d flushes in the last frame", warps_checked, flits_checked,
             model.flushes());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endfunction

  // watchdog
  initial begin
    automatic realtime limit = 400000.0;
    #(limit);
    $display("BENCH FAIL watchdog: run %s still going at %0.1f ns", test_name, $realtime);
    $finish;
  end

  initial begin
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    throttle_on = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("run %s, core clock %0.3f ns, %0d bins", test_name, core_period, BINS);

    runs = new();
    case (test_name)
      "workload": runs.run_workload();
      "random": runs.run_random();
      "flush": runs.run_flush();
      "conflict": runs.run_conflict();
      "credit": runs.run_credit();
      "dtwrite": runs.run_dtwrite();
      "ahb": runs.run_ahb();
      "bist": runs.run_bist();
      "bist_faults": runs.run_bist_faults();
      "reset_core": runs.run_reset_core();
      "reset_ahb": runs.run_reset_ahb();
      "reset_tap": runs.run_reset_tap();
      "reset_all": runs.run_reset_all();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
