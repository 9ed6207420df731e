// Shared sizes and field layouts
package vbc_pkg;

  // block shape
  localparam int SLICES = 8;
  localparam int LANES = 4;
  localparam int TILE_BEATS = 256;

  // bins per tile, 16 to 48, set from the first synthesis
  localparam int BINS = 16;
  localparam int BIN_BITS = $clog2(BINS + 1);

  // list storage
  localparam int RING_ROWS = 512;
  localparam int ROW_BITS = 9;
  localparam int BANKS = 4;
  localparam int WARP_ROWS = 8;

  // pixel: draw ID and primitive ID
  localparam int PIX_BITS = 32;
  localparam int DRAW_BITS = 8;
  localparam int PRIM_BITS = 24;

  // list entry and flit slot: in-tile offset and primitive ID
  localparam int OFFSET_BITS = 10;
  localparam int SLOT_BITS = OFFSET_BITS + PRIM_BITS;

  // draw-table entry
  localparam int MAT_BITS = 8;
  localparam int SE_BITS = 3;
  localparam int STATE_BITS = 13;
  localparam int DT_MAT_LSB = 0;
  localparam int DT_SE_LSB = 8;
  localparam int DT_STATE_LSB = 11;

  // flit: four slots and the control byte
  localparam int FLIT_BITS = 144;
  localparam int FLIT_HEAD = 136;
  localparam int FLIT_TAIL = 137;
  localparam int FLIT_COUNT_LSB = 138;
  localparam int FLIT_SRC_LSB = 140;

  // warp tag
  localparam int TAG_BITS = 32;
  localparam int TILE_COORD_BITS = 8;
  localparam int TAG_Y_LSB = 0;
  localparam int TAG_X_LSB = 8;
  localparam int TAG_STATE_LSB = 16;
  localparam int TAG_SE_LSB = 29;

  // credits
  localparam int XBAR_IN_DEPTH = 8;
  localparam int SE_CREDITS = 8;

  // memory BIST
  localparam int SLICE_MACROS = 12;
  localparam int BIST_ELEM_BITS = 3;
  localparam int BIST_REC_BITS = 1 + BIST_ELEM_BITS + 8 + SLOT_BITS;

endpackage
