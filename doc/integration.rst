Integration of lautoka-vbc
==========================

lautoka-vbc is delivered as one hard block, ``vbc_top``, which contains eight instances of the hardened classifier slice ``vbc_slice``. It classifies the pixels of the eight shader engines (SEs) and sends them to the SEs as warps. This document gives what chip integration needs to place, connect, constrain and bring up the block. The behaviour at the ports and registers is specified in *Interface of lautoka-vbc*, and the design itself in *Specification of lautoka-vbc*.

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - ports
     - clock
     - budget outside the block
   * - pixels
     - south, at each slice's column
     - ``pix_valid[7:0]``, ``pix_data[1023:0]``, ``pix_ready[7:0]``
     - ``core_clk``
     - 425 ps in and out
   * - warps
     - north, middle, each SE's bus contiguous
     - ``warp_valid[7:0]``, ``warp_flit[1151:0]``, ``warp_tag[255:0]``, ``warp_credit[7:0]``
     - ``core_clk``
     - 470 ps in and out
   * - AHB-Lite
     - west
     - ``ahb_*``
     - ``hclk``
     - 1,000 ps in and out
   * - TAP
     - west
     - ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - ``tck``
     - 20 ns in and out, ``tap_tdo`` against the falling edge
   * - scan
     - west
     - ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - ``core_clk``, and ``core_clk`` and ``hclk`` at the shift rate in shift
     - 300 ps in, 350 ps out
   * - clocks and resets
     - west
     - ``core_clk``, ``core_rst_n``, ``hclk``, ``hresetn``
     - ``core_rst_n`` asynchronous, ``hresetn`` on ``hclk``
     - ``hresetn`` as an AHB input

A budget is the part of the cycle that the chip may use outside the block, counted from the mean clock arrival at the block's port registers. An input must arrive no later than the budget after the clock edge, and an output may be sampled by a register that needs no more than the budget before the next edge. The block's timing assumes a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output, with no hold requirement outside the block (minimum delay 0).

The pixel and warp buses are wide (1,040 and 1,424 wires), so the chip's channel to the south and north edges must be planned for them. The south-edge pins of slice ``s`` lie at that slice's column.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - 10 ns
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
   * - ``tck``
     - 40 ns (25 MHz)
     - 40 ns

The three clocks are asynchronous to each other and may come from any source, with no phase relation. The block does not divide or forward any of them. The pixel streams and the warp links are timed against ``core_clk``, so the SEs and the pixel source must run on the same clock as ``core_clk`` at the block's pins, with the latency that the budgets above allow.

Reset sequencing
----------------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clock needed while low
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 4 ``hclk`` cycles
     - ``core_clk``, and ``hclk`` if it runs
   * - ``hresetn``
     - 2 ``hclk`` cycles, released on an ``hclk`` edge
     - ``hclk``
   * - ``trst_n``
     - 10 ns
     - none

The three resets may be asserted and released in any order. At power-up, ``trst_n`` must be low at least once before functional use, because the TAP drives ``test_mode`` and ``bist_select``. Tying ``trst_n`` to the chip's power-on reset is the simplest way to ensure this. The SEs and their side of the warp links must reset with ``core_rst_n`` (see SE credit contract).

After ``core_rst_n`` rises, the slices leave reset at the third ``core_clk`` edge, and the first beat is taken in the cycle after ``pix_ready`` rises. Software must wait until ``STATUS`` bit 0 reads zero before it accesses a core register, because an access to a core register while the core domain is in reset gets an ERROR response and sets ``STATUS.abort``.

SE credit contract
------------------

The warp links are credit based, with no ready. Each SE must follow these rules:

* It has an input buffer of exactly 8 flits for this block, because the block starts each link with 8 credits.
* It returns one credit, a one-cycle pulse on ``warp_credit``, for every flit entry it frees, and never more than one per cycle.
* It never returns more credits than it was given. The block does not check this.
* For one flit per cycle it returns a credit within 3 cycles of taking the flit. The block registers ``warp_credit`` at the north edge and again in the spine, so the credit loop is 5 + d cycles for an SE that raises its credit d cycles after taking a flit, and 8 entries cover d up to 3. An SE with a slower credit path still works, at 8 flits per 5 + d cycles.
* It resets its buffer and its credit state with ``core_rst_n``. A core reset returns every credit counter in the block to 8, so an SE that kept flits across that reset would be overrun.
* It accepts a warp's flits in any spacing, because the crossbar may leave idle cycles between two flits of one warp, and it takes warps from different slices in any order.

``warp_credit`` is ignored while the core domain is in reset.

Software sequence
-----------------

The register map is tabled in *Interface of lautoka-vbc*, section AHB-Lite registers. A frame is run as follows:

#. Read ``ID`` (0x5642_4301) and wait until ``STATUS`` bit 0 is zero.
#. Write all 256 entries of ``DRAW_TABLE`` (0x400 to 0x7FC). Each write completes when the draw-table broadcast unit has taken it. The TAP's BIST select must be low: while it is high, a table write ends with an ERROR response and nothing is written. Wait until ``STATUS`` bit 6 is zero before the first pixel of the frame, so that every slice sees the new table.
#. Write ``SCREEN`` with the screen width in tiles and the interleave ``k``, and ``FRAME_TILES`` with the number of tiles in the frame.
#. Write 1 to ``FRAME_CTRL``. The write completes when every slice has its first tile coordinates.
#. Stream the frame's tiles into the slices, tile ``n`` to slice (n >> k) & 7.
#. Poll ``STATUS`` bit 5 (frame done), or ``TILES_DONE``, and read ``FLUSHES`` for the number of early flushes.

A frame must be started while no tile is in flight. The draw table can be rewritten between frames. A write during a frame is allowed, but pixels accepted while it is pending may see the old entry or the new one, lane by lane.

Memory BIST
-----------

BIST tests all 96 macros in about 2,600 ``core_clk`` cycles, with the core domain out of reset. It overwrites the list macros and clears the draw tables, so it must be run with no tile in flight, and the draw table must be written again afterwards.

Over AHB-Lite:

#. Write 1 to ``BIST_CTRL``.
#. Poll ``STATUS`` until bit 2 (busy) is zero and bit 3 (done) is one. Bit 4 is one if any macro failed.
#. For each macro to be read, write ``BIST_SEL`` with the slice in bits 6 to 4 and the macro in bits 3 to 0, then read ``BIST_REC0``, ``BIST_REC1`` and ``BIST_REC2``.

Over the TAP:

#. Load instruction BIST_START (0011) and shift a 1 into its data register. The run starts after Update-DR.
#. Load BIST_RESULT (0101) and repeat Capture-DR and Shift-DR until bit 0 (busy) is zero and bit 1 (done) is one. Bit 2 is one if any macro failed. The result word is captured from the core domain without a handshake, so use it only when two captures in a row agree.
#. For each macro, load BIST_SEL (0100), shift {slice, macro} (7 bits, least significant bit first), wait 8 ``tck`` cycles after Update-DR, then load BIST_RESULT and shift out its 49 bits, again until two captures agree.

A start from either port while a run is busy is ignored. Macros 0 to 3 of a slice are its draw-table copies and macros 4 to 11 its list macros.

Scan
----

Scan needs the TAP to set ``test_mode``:

#. Pulse ``trst_n`` low, then load SCAN_CFG (0010) and shift 0b01 (``test_mode`` = 1, ``bist_select`` = 0).
#. Park ``tck`` and keep ``trst_n`` high, so that the TAP holds ``test_mode`` through the test.
#. Hold ``scan_en`` high to shift, with ``core_clk`` and ``hclk`` at up to 100 MHz.
#. In capture, ``core_rst_n`` reaches the core flops without the synchronizer, so the tester controls the core reset directly.

There are 36 chains. Chains 0 to 3 are in the top, and chains 4s + 4 to 4s + 7 are in slice ``s`` (slice 0 has chains 4 to 7). Chain lengths are given in the scan records of the hand-off.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - layout of ``vbc_top`` with the slices merged
   * - LEF
     - abstract of ``vbc_top``, pins on the edges given above, M1 to M7 obstructed, supply on M8 and M9
   * - Liberty
     - timing model of ``vbc_top`` at the slow, fast and typical corners
   * - netlist
     - Verilog netlists of ``vbc_top`` and ``vbc_slice`` after routing, with scan
   * - SPEF
     - parasitics of both levels at each corner
   * - SDC
     - constraints of ``vbc_top`` for each mode (``func``, ``shift``, ``bist``)

These views are built by make from a clean checkout with the installed tools, once the flow reaches them. Each Liberty corner is written in a session of its own, and its SRAM arcs rest on the macros' typical-only view, which makes them estimates.

Not yet delivered
-----------------

The flow runs to detailed placement at each level, and writes the slice's LEF and Liberty from its placed database for use at the top. Clock tree synthesis, routing, extraction and the top's views are not in place yet. No GDS, routed netlist or SPEF can be handed off, the top's synthesis is over its cell limit (*Specification of lautoka-vbc*, section Levels and size), and the block is not signed off. The chain lengths and scan stitching are also still open.
