// Reference model of the classifier: tiles of pixels in, expected warps out
package vbc_model;
  import vbc_pkg::*;

  typedef logic [SLOT_BITS-1:0] slot_t;

  class warp_item;
    int slice;
    int se;
    logic [TAG_BITS-1:0] tag;
    bit coords_known;
    slot_t slots[$];
    int tile;
    bit tile_first;
    bit tile_last;
    bit tile_flushed;
    longint tile_end_cycle;
    int order;
    longint ready_cycle;
  endclass

  class draw_table;
    logic [31:0] entry [256];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (entry[d]) entry[d] = '0;
    endfunction
  endclass

  // Tile distribution: tile n of the frame goes to slice (n >> k) & 7 and is
  // labelled with its raster coordinates for a screen W tiles wide.
  class tile_order;
    int slice;
    int width;
    int interleave;
    int next_number;
    bit known;

    function new(int slice);
      this.slice = slice;
      known = 0;
      width = 1;
      interleave = 0;
      next_number = 0;
    endfunction

    function void start(int width_field, int interleave);
      width = (width_field == 0) ? 256 : width_field;
      this.interleave = interleave;
      next_number = 0;
      known = 1;
    endfunction

    function void forget();
      known = 0;
    endfunction

    // x in 15:8, y in 7:0
    function logic [15:0] next();
      int number = next_number;
      logic [7:0] x;
      logic [7:0] y;
      while (((number >> interleave) & (SLICES - 1)) != slice) number++;
      next_number = number + 1;
      x = 8'(number % width);
      y = 8'(number / width);
      return {x, y};
    endfunction
  endclass

  class slice_model;
    int slice;
    draw_table lookup;
    tile_order tiles;

    int beat;
    int tile;
    int flushes;
    int warps_made;
    logic [15:0] coords;
    bit coords_known;
    bit part_first;
    bit flushed;
    warp_item first_warp;

    int bin_count;
    logic [MAT_BITS-1:0] bin_material [BINS];
    logic [TAG_BITS-1:0] bin_tag [BINS];
    slot_t bin_slots [BINS][$];

    // expected warps of this slice, one queue per SE
    warp_item expected [SLICES][$];

    function new(int slice, draw_table lookup);
      this.slice = slice;
      this.lookup = lookup;
      tiles = new(slice);
      reset();
    endfunction

    // core reset: tiles and warps in flight are dropped
    function void reset();
      beat = 0;
      tile = 0;
      flushes = 0;
      warps_made = 0;
      bin_count = 0;
      first_warp = null;
      foreach (bin_slots[b]) bin_slots[b].delete();
      foreach (expected[se]) expected[se].delete();
      tiles.forget();
    endfunction

    function int find_bin(logic [MAT_BITS-1:0] material);
      for (int b = 0; b < bin_count; b++) begin
        if (bin_material[b] == material) return b;
      end
      return -1;
    endfunction

    function int pending_warps();
      int total = 0;
      foreach (expected[se]) total += expected[se].size();
      return total;
    endfunction

    // the slice's next warp to leave, whatever its SE
    function warp_item next_warp();
      warp_item first = null;
      foreach (expected[se]) begin
        if (expected[se].size() != 0) begin
          if (first == null || expected[se][0].order < first.order) first = expected[se][0];
        end
      end
      return first;
    endfunction

    function void start_tile();
      coords = tiles.next();
      coords_known = tiles.known;
      part_first = 1;
      flushed = 0;
      first_warp = null;
      bin_count = 0;
    endfunction

    // Bins go out in opening order, each cut into warps of up to 32 pixels.
    function void finish_part(bit tile_end, longint cycle);
      warp_item last_warp = null;
      for (int b = 0; b < bin_count; b++) begin
        int taken = 0;
        while (taken < bin_slots[b].size()) begin
          warp_item item = new();
          item.slice = slice;
          item.tag = bin_tag[b];
          item.se = int'(bin_tag[b][TAG_SE_LSB +: SE_BITS]);
          item.coords_known = coords_known;
          item.tile = tile;
          item.tile_first = part_first;
          item.tile_flushed = flushed;
          item.order = warps_made;
          item.ready_cycle = cycle;
          warps_made++;
          part_first = 0;
          for (int p = 0; p < WARP_ROWS * LANES && taken < bin_slots[b].size(); p++) begin
            item.slots.push_back(bin_slots[b][taken]);
            taken++;
          end
          if (item.tile_first) first_warp = item;
          expected[item.se].push_back(item);
          last_warp = item;
        end
        bin_slots[b].delete();
      end
      bin_count = 0;

      if (tile_end) begin
        if (last_warp != null) last_warp.tile_last = 1;
        if (first_warp != null) begin
          first_warp.tile_end_cycle = cycle;
          first_warp.tile_flushed = flushed;
        end
        tile++;
      end
    endfunction

    // One accepted beat of four pixels
    function void beat_in(logic [LANES*PIX_BITS-1:0] data, longint cycle);
      logic [MAT_BITS-1:0] material [LANES];
      logic [31:0] entry [LANES];
      logic [MAT_BITS-1:0] fresh [$];
      bit known;

      if (beat == 0) start_tile();

      // materials new to the bin table, in lane order
      for (int lane = 0; lane < LANES; lane++) begin
        logic [DRAW_BITS-1:0] draw = data[lane*PIX_BITS + PRIM_BITS +: DRAW_BITS];
        entry[lane] = lookup.entry[draw];
        material[lane] = entry[lane][DT_MAT_LSB +: MAT_BITS];
        known = (find_bin(material[lane]) >= 0);
        foreach (fresh[i]) if (fresh[i] == material[lane]) known = 1;
        if (!known) fresh.push_back(material[lane]);
      end

      // the whole beat goes to a fresh table when it would pass B bins
      if (bin_count + fresh.size() > BINS) begin
        flushes++;
        flushed = 1;
        finish_part(0, cycle);
      end

      for (int lane = 0; lane < LANES; lane++) begin
        int b = find_bin(material[lane]);
        logic [PRIM_BITS-1:0] primitive_id = data[lane*PIX_BITS +: PRIM_BITS];
        logic [OFFSET_BITS-1:0] offset = OFFSET_BITS'(beat * LANES + lane);
        if (b < 0) begin
          b = bin_count;
          bin_count++;
          bin_material[b] = material[lane];
          bin_tag[b] = '0;
          bin_tag[b][TAG_SE_LSB +: SE_BITS] = entry[lane][DT_SE_LSB +: SE_BITS];
          bin_tag[b][TAG_STATE_LSB +: STATE_BITS] = entry[lane][DT_STATE_LSB +: STATE_BITS];
          bin_tag[b][TAG_X_LSB +: TILE_COORD_BITS] = coords[15:8];
          bin_tag[b][TAG_Y_LSB +: TILE_COORD_BITS] = coords[7:0];
        end
        bin_slots[b].push_back({primitive_id, offset});
      end

      beat++;
      if (beat == TILE_BEATS) begin
        finish_part(1, cycle);
        beat = 0;
      end
    endfunction
  endclass

  // All eight slices sharing one draw table
  class classifier;
    draw_table lookup;
    slice_model slices [SLICES];

    function new();
      lookup = new();
      foreach (slices[s]) slices[s] = new(s, lookup);
    endfunction

    function void reset();
      foreach (slices[s]) slices[s].reset();
    endfunction

    function void start_frame(int width_field, int interleave);
      foreach (slices[s]) begin
        slices[s].tiles.start(width_field, interleave);
        slices[s].flushes = 0;
      end
    endfunction

    function int flushes();
      int total = 0;
      foreach (slices[s]) total += slices[s].flushes;
      return total;
    endfunction

    function int pending_warps();
      int total = 0;
      foreach (slices[s]) total += slices[s].pending_warps();
      return total;
    endfunction

    function bit at_tile_boundary();
      foreach (slices[s]) if (slices[s].beat != 0) return 0;
      return 1;
    endfunction
  endclass

endpackage
