Interface of lautoka-vbc
========================

This is what the block shows at its ports and registers. It is written so that a testbench can check the block from it alone. All multi-bit fields are little-endian (bit 0 is the least significant), and a bus of eight slices or eight shader engines (SEs) holds slice or SE ``n`` at ``[W*n +: W]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - domain contents
   * - ``core_clk``
     - 943 ps (10 ns in scan shift)
     - slices, tile distributor, draw-table broadcast, crossbar, BIST engines
   * - ``hclk``
     - 2.5 ns
     - AHB-Lite slave and its registers
   * - ``tck``
     - 40 ns
     - TAP controller and its data registers

The three clocks are asynchronous to each other. ``hclk`` and ``tck`` may run slower than stated, and ``core_clk`` runs at 943 ps outside scan shift. The resets are active low.

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - minimum assertion
   * - ``core_rst_n``
     - synchronized to ``core_clk`` by two flops, then forwarded to each slice through one more flop
     - 16 ``core_clk`` cycles, and 4 ``hclk`` cycles while ``hclk`` runs
   * - ``hresetn``
     - synchronous to ``hclk``, used directly by the AHB-Lite slave
     - 2 ``hclk`` cycles
   * - ``trst_n``
     - asynchronous, clears the TAP controller and every ``tck`` register
     - 10 ns, with or without ``tck`` running

The core reset must be seen by the AHB side, which samples it through a two-flop synchronizer, so it needs 4 ``hclk`` cycles as well as the 16 core cycles that clear the synchronizer, the forwarding flop and the slice pipelines. Releasing ``core_rst_n`` takes effect 3 ``core_clk`` edges later at the slices. The first pixel beat can be accepted in the cycle after ``pix_ready`` rises.

What one reset does to the other domains:

.. list-table::
   :header-rows: 1

   * - reset
     - core domain
     - AHB side
     - TAP side
   * - ``core_rst_n`` alone
     - every slice, the crossbar and the BIST engines return to idle. Tiles and warps in flight are dropped. Every credit counter returns to its full count, because the SEs reset their side of the warp links with the same reset. BIST records and ``STATUS`` bits 2 to 4 are cleared
     - registers in the core domain are not accessible. An access to them gets an ERROR response, and an access that was waiting for the core domain when the reset came is ended with ERROR and sets ``STATUS.abort``. Local registers work normally
     - the TAP keeps its state. A BIST start requested over the TAP while the core is in reset is lost, and ``BIST_RESULT`` captures zeros
   * - ``hresetn`` alone
     - keeps running. A draw-table or register write that was handed over before the reset is completed whole. One that was not handed over is dropped whole
     - the slave returns to idle with ``ahb_hreadyout`` high. A core access after the release waits in its data phase until the core domain has finished the access that the reset cut off, which for a draw-table write held behind a BIST run is the end of the run. This needs ``core_clk`` at its stated period, since a core period above about 1.6 ns can let the new access overtake the cut-off one
     - no effect
   * - ``trst_n`` alone
     - keeps running. A BIST run that has started goes on to its end
     - no effect
     - the TAP goes to Test-Logic-Reset with IDCODE selected, and ``test_mode`` and ``bist_select`` go low at once, without a ``tck`` edge

``pix_ready`` and every ``warp_valid`` are low from the sixth ``core_clk`` edge after ``core_rst_n`` falls. No port accepts a transfer while the logic behind it is in reset: ``pix_ready`` is low and no ``warp_valid`` is high while the core domain is in reset, and ``ahb_hreadyout`` is high with OKAY responses to local registers only while the core domain is in reset.

Pixel input (south edge)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``pix_valid[7:0]``
     - in
     - 1 per slice
     - a beat of four pixels is offered
   * - ``pix_data[1023:0]``
     - in
     - 128 per slice
     - four pixels, lane ``l`` at ``[32*l +: 32]`` of the slice's 128 bits
   * - ``pix_ready[7:0]``
     - out
     - 1 per slice
     - the slice takes the beat

A beat moves when ``pix_valid`` and ``pix_ready`` are both high at a rising edge of ``core_clk``. A pixel is a 32-bit ID, with the draw ID in bits 31 to 24 and the primitive ID in bits 23 to 0. Every pixel of a tile is classified. A tile is 32 by 32 pixels sent as 256 consecutive beats in raster order, so lane ``l`` of beat ``b`` is the pixel at in-tile offset ``4*b + l`` (row ``offset / 32``, column ``offset % 32``). The first beat accepted after reset starts a tile, and beats are counted modulo 256 from there. ``pix_valid`` may fall in any cycle, also while an offered beat has not moved. Only beats that move count.

``pix_ready`` is low during reset, during a BIST run, for up to two cycles for each draw-table write that a slice applies, while a bank conflict is being written out, while the write stage waits for the emitter's read of the same list macro, while a flush waits for the emitter to release the other bin table, and while the list ring is full. Each stream passes a two-entry skid buffer in the top before its slice, so ``pix_ready`` at the port falls one cycle after the slice stops taking beats, and one more beat can be accepted in that cycle. It rises one cycle after the slice takes beats again.

Warp output (north edge)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``warp_valid[7:0]``
     - out
     - 1 per SE
     - one flit is sent to the SE in this cycle
   * - ``warp_flit[1151:0]``
     - out
     - 144 per SE
     - the flit
   * - ``warp_tag[255:0]``
     - out
     - 32 per SE
     - the tag of the warp the flit belongs to
   * - ``warp_credit[7:0]``
     - in
     - 1 per SE
     - the SE freed one flit entry

The warp link is credit based, with no ready. After reset the block holds 8 credits for each SE (the SE's input buffer depth), uses one for each flit it sends and gets one back for each cycle in which ``warp_credit`` is high. ``warp_credit`` is registered at the north edge and again in the spine, so a credit sampled at edge e can pay for a flit sent in the cycle after edge e + 1, and that flit is on ``warp_valid`` from edge e + 3, and taken by the SE at edge e + 4. An SE that raises ``warp_credit`` ``d`` edges after it takes a flit therefore sees a loop of 5 + ``d`` cycles, and 8 entries give one flit per cycle for ``d`` up to 3. An SE with a longer credit delay needs 5 + ``d`` entries for full rate. ``warp_credit`` is ignored during the core reset. An SE that returns more credits than it was given breaks the protocol and the outcome is undefined.

Flit layout:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[34*k +: 34]``, k = 0 to 3
     - slot ``k``: in-tile offset in bits 9 to 0 of the slot, primitive ID in bits 33 to 10
   * - 136
     - head, the first flit of a warp
   * - 137
     - tail, the last flit of a warp
   * - 139:138
     - number of valid slots minus one
   * - 142:140
     - source slice
   * - 143
     - zero

Slots at and above the valid count carry no meaning and must be ignored.

``warp_tag`` layout, the same on every flit of a warp:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - tile y, in tiles, modulo 256
   * - 15:8
     - tile x, in tiles
   * - 28:16
     - state index
   * - 31:29
     - target SE

Classification
--------------

Each lane looks up its pixel's draw ID in the draw table (below). The entry's material code is the bin key. A tile has at most ``B`` bins (``B`` is 16 in this build). Lanes of one beat open bins in lane order, lane 0 first, and bins are numbered in the order they open. A bin's target SE and state index are those of the pixel that opened it. Software keeps them equal for entries with equal material codes; where it does not, the opening pixel's values are used for the whole bin.

When a beat's new materials would take the bin count past ``B``, the tile is flushed early: the bins so far form one finished part, and that beat and the rest of the tile continue in a fresh bin table under the same tile coordinates. The beat that caused the flush is classified wholly in the fresh table. A tile with at most ``B`` materials is never flushed, whatever its material counts.

A finished part is sent in bin order. Each bin's pixels are sent in arrival order, four to a flit (slot 0 first) and up to eight flits to a warp, so a warp carries 32 pixels except the bin's last, which may be shorter and whose last flit may hold fewer than four pixels. Only the last flit of a warp is partial. A warp goes to the SE named in its tag. Parts are sent in the order they were finished, and each slice's warps to one SE keep that order.

The crossbar grants each SE output to one slice at a warp's head flit and holds it until that warp's tail flit, so flits of different warps never interleave on one output, although an output may idle between two flits of a warp. Slices that wait for the same output are served round robin. Warps from different slices reach an SE in an order that the crossbar picks, and the testbench must not assume one.

Draw table
----------

Each slice holds the table in four copies, one per lane. Writes go to all copies of all slices. An entry is 32 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - material code
   * - 10:8
     - target SE
   * - 23:11
     - state index
   * - 31:24
     - ignored, write zero

The table contents after power-up are undefined, and a BIST run leaves every entry at zero. A core reset leaves the entries as they are, except one whose write it cuts off. A BIST run that a core reset cuts off leaves the table undefined. Software writes the whole table before the first frame and again after a BIST run.

A write reaches every slice within a fixed time, even while a slice is held by its SE's credits or a full list ring, so a draw-table write on AHB-Lite never waits on a shader engine's progress. Outside a BIST run, a slice applies the write at most nine core cycles after the AHB-Lite data phase has ended. Pixels that are accepted on ``pix_valid`` later than that are classified with the new entry, and pixels accepted earlier with either, so software changes the entry of a draw only while none of its pixels is in flight. During a BIST run with ``bist_select`` low, the broadcast unit holds one write and applies it after the run, so a second table write waits in its data phase until the run has ended (about 2,600 core cycles).

Throughput and latency
----------------------

A slice takes one beat every cycle and sends one flit every cycle when no bank conflict, partial flit or output contention slows it, so a tile takes 256 cycles in steady state. After a tile with padded rows (more than 256 rows) or a flush, the list ring is brought back into step within two tiles, and from the third tile without padding or flush on, each such tile takes 256 cycles again. The latency of a tile is counted at the slice, from the rising edge at which the slice accepts its last beat to the first cycle in which its first flit is valid at the slice's warp port. At the block's ports the top adds four cycles without contention: one in the pixel skid buffer ahead of the slice, and three in the crossbar (input buffer, spine register, port register). With no contention the slice's latency is at most 11 cycles (nine as built, and 13 from the block's pixel handshake to its ``warp_valid``), when none of the tile's last six groups has a bank conflict or flushes, no draw-table write is applied meanwhile, and the emitter has released the previous part. Otherwise each conflicting group's extra write steps (up to three each) and each applied write (up to two) add to the count, and a stall in the last groups can also let the slice take the last beat up to two cycles earlier.

AHB-Lite registers (west edge)
------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
   * - ``ahb_haddr``
     - in
     - 32
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3
   * - ``ahb_hprot``
     - in
     - 4
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
   * - ``ahb_hrdata``
     - out
     - 32

The slave decodes ``ahb_haddr[11:0]``. Only 32-bit accesses (``ahb_hsize`` = 2) are supported: any other size gets a two-cycle ERROR response and changes nothing, ``STATUS.abort`` included. ``ahb_hburst`` and ``ahb_hprot`` are ignored, and bursts are served as single transfers. Unmapped addresses read zero and ignore writes with OKAY.

Registers marked local, and unmapped addresses, answer with no wait state. Registers marked core are held in the core domain and are reached through a request and acknowledge handshake, so a core access takes 5 or 6 ``hclk`` cycles in its data phase, or 6 or 7 right behind another core access, at the nominal clocks. Reads of write-only registers return zero and writes to read-only registers are ignored, both with OKAY. ``SCREEN``, ``FRAME_TILES`` and ``BIST_SEL`` read zero after a core reset.

A core access ends with a two-cycle ERROR and sets ``STATUS.abort`` when the core domain is in reset (``STATUS`` bit 0 set), when a core reset cuts it off, or when the core domain comes out of reset with the request still raised (for example with ``hclk`` stopped during the core reset), because it then cannot tell whether the access was done. A set of ``STATUS.abort`` and a write of 1 to clear it in the same cycle leave it set.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - where
     - contents
   * - 0x000
     - ``ID``
     - read
     - local
     - 0x5642_4301
   * - 0x004
     - ``STATUS``
     - read, write 1 to clear bit 1
     - local
     - 0 core domain in reset, 1 abort (sticky), 2 BIST busy, 3 BIST done, 4 BIST fail, 5 frame done, 6 draw-table write pending
   * - 0x010
     - ``FRAME_CTRL``
     - write
     - core
     - bit 0 written as 1 starts a frame
   * - 0x014
     - ``SCREEN``
     - read and write
     - core
     - 7:0 screen width in tiles (0 counts as 256), 9:8 interleave ``k``
   * - 0x018
     - ``FRAME_TILES``
     - read and write
     - core
     - 15:0 tiles in the frame
   * - 0x01C
     - ``TILES_DONE``
     - read
     - core
     - 15:0 tiles sent since the frame started
   * - 0x020
     - ``FLUSHES``
     - read
     - core
     - 15:0 early flushes since the frame started, all slices
   * - 0x030
     - ``BIST_CTRL``
     - write
     - core
     - bit 0 written as 1 starts BIST
   * - 0x034
     - ``BIST_SEL``
     - read and write
     - core
     - 3:0 macro, 6:4 slice, whose record the next three registers show
   * - 0x038
     - ``BIST_REC0``
     - read
     - core
     - 0 fail, 3:1 March element, 11:4 first failing address
   * - 0x03C
     - ``BIST_REC1``
     - read
     - core
     - failing bits 31:0 at that address
   * - 0x040
     - ``BIST_REC2``
     - read
     - core
     - failing bits 33:32 in 1:0
   * - 0x400 to 0x7FC
     - ``DRAW_TABLE[256]``
     - write
     - core
     - entry ``d`` at 0x400 + 4*d; reads return zero

STATUS bits 2 to 6 are synchronized from the core domain and trail it by up to three ``hclk`` cycles.

A write to ``DRAW_TABLE`` completes when the broadcast unit has taken it. One write can be held and one in flight, so a third write waits. ``STATUS`` bit 6 then stays high until every slice has applied the write. A pixel accepted after bit 6 reads zero again sees the new entry. A pixel accepted while the write is pending may see the old entry or the new one, lane by lane, and the order is free. A write cut off by a core reset may reach some slices and not others, so software rewrites the entry after a core reset.

While the TAP holds ``bist_select`` high, the memory wrappers are on their BIST path and cannot take a table write, so a ``DRAW_TABLE`` write is refused. Its data phase ends with the two-cycle ERROR response after the usual wait for the core domain, no entry changes, ``STATUS`` bit 6 stays low, and ``STATUS.abort`` is set, as it is when a core access meets the core domain in reset or is cut off by a core reset. We answer with ERROR because that is what a driver expects from a write the block did not carry out, and it reaches software with the write itself.

The core domain sees ``bist_select`` through a two-flop synchronizer and checks it when the write is about to be handed to the broadcast unit. A write whose address phase is sampled one ``core_clk`` cycle or more after the falling edge of ``tck`` at which ``bist_select`` rises is refused, provided ``bist_select`` stays high until the write ends. This holds during a BIST run as well, and such a write is not held for the end of the run. Once ``bist_select`` has fallen again, a write whose address phase is sampled one ``core_clk`` cycle or more later is taken as usual.

The memory wrappers switch as soon as ``bist_select`` rises, without the synchronizer. A write that was handed over before the core domain saw ``bist_select`` therefore ends with OKAY, and each slice applies it if ``bist_select`` is still low when the slice does so and drops it otherwise, with nothing to report the loss. This can only happen to a write whose OKAY data phase ends after the rise or less than nine core cycles before it, or to a write that a BIST run is holding when ``bist_select`` rises. The tester should therefore raise ``bist_select`` only while no draw-table write is in progress and ``STATUS`` bit 6 is low.

Tile distribution
-----------------

Tiles of a frame are numbered in raster order, ``n = y * W + x`` with ``W`` the screen width in tiles. Tile ``n`` goes to slice ``(n >> k) & 7``, so each slice takes runs of ``2**k`` neighbouring tiles. Each slice labels the tiles it receives with the coordinates of its next tile in that sequence, starting from its first tile at frame start, whatever the pixel data. Writing ``FRAME_CTRL`` resets every slice's sequence and the counters. The write completes once every slice's first coordinates are in place (about 13 core cycles). ``SCREEN`` takes effect at the next frame start, and after a core reset the distributor behaves as if a frame had started with ``W`` = 256 and ``k`` = 0. ``STATUS.frame_done`` is set once ``TILES_DONE`` reaches ``FRAME_TILES`` after a frame start (at once for a frame of 0 tiles), and stays set until the next frame start or a core reset. The counters wrap at 16 bits. A frame should be started while no tile is in flight; otherwise the labels of the tiles in flight are undefined.

Memory BIST
-----------

Each slice has its own March C- engine, which tests all twelve of its macros at once at core speed: four draw-table copies (macros 0 to 3) and eight list macros (macros 4 to 11, bank ``b`` being macros 4+2b for rows 0 to 255 and 5+2b for rows 256 to 511). The elements are numbered as below, and every read is compared with the expected word (all zeros or all ones, 32 or 34 bits).

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
   * - 0
     - any
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - any
     - read 0

For each macro the engine records a fail flag, the element and address of the first failing read and the bits that differed there. A run takes about 2,600 core cycles. During it ``pix_ready`` is low, no flit is sent, and a draw-table write is held and applied after the run. With ``bist_select`` high the write is refused instead (see AHB-Lite registers). A start from the TAP or from ``BIST_CTRL`` clears every record. ``STATUS`` bits 2 to 4 reach ``hclk`` through synchronizers a few cycles after the core, so a read just after a ``BIST_CTRL`` write can still show the done flag of the previous run. Software therefore waits until it has read busy high, and then until busy is low with done set. A start that arrives while another start waits or a run is busy is ignored, so a TAP start and an AHB start that meet give exactly one run, in either order and however close together. A start made after ``STATUS`` or BIST_RESULT has shown the run done starts a new run. Once ``STATUS`` shows done with busy low, every record is final, and a read of ``BIST_REC0`` to ``BIST_REC2`` right after it returns the run's record for the selection in ``BIST_SEL``. A read behind a write of ``BIST_SEL`` returns the newly selected record. BIST should be started while no tile is in flight, because a run overwrites the list macros, and tiles in flight then come out with undefined pixels.

Test access (west edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``
     - in
     - IEEE 1149.1 test clock, reset, mode select and data in
   * - ``tap_tdo``
     - out
     - test data out, changing on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - scan chains 0 to 3 at the top, chains ``4s+4`` to ``4s+7`` in slice ``s``

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0b0001. Unlisted codes select BYPASS. Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - IDCODE (selected at reset)
     - 32 bits, 0x1A7C_0A03
   * - 1111
     - BYPASS
     - 1 bit, captures 0
   * - 0010
     - SCAN_CFG
     - 2 bits: 0 ``test_mode``, 1 ``bist_select``; captures the current values
   * - 0011
     - BIST_START
     - 1 bit: a 1 at Update-DR starts BIST; captures 0
   * - 0100
     - BIST_SEL
     - 7 bits: 3:0 macro, 6:4 slice; captures the current selection
   * - 0101
     - BIST_RESULT
     - 49 bits captured: 0 busy, 1 done, 2 any macro failed, 3 fail, 6:4 element, 14:7 address, 48:15 failing bits, of the macro selected by BIST_SEL

``test_mode`` puts the clock gates and the reset path under scan control and is needed for scan shift. ``bist_select`` holds every memory wrapper on its BIST path, and no pixel may be sent while it is high. Both are low after ``trst_n`` and after Test-Logic-Reset, and are otherwise changed only by SCAN_CFG. The update registers load on the falling edge of ``tck`` in Update-IR and Update-DR, as IEEE 1149.1 requires. They are the instruction register's update stage and the registers that SCAN_CFG, BIST_START and BIST_SEL load, so ``test_mode`` and ``bist_select`` change, and a BIST start request leaves for the core, on the falling edge of ``tck`` in Update-DR. The instruction returns to IDCODE, and ``test_mode`` and ``bist_select`` go low, on the falling edge of ``tck`` in Test-Logic-Reset, or at once with ``trst_n``. The record selected by BIST_SEL is ready for capture 8 ``tck`` cycles after Update-DR. BIST_RESULT is captured from a core register without a handshake, so a capture while a run is busy can mix bits of two cycles. Records are read once ``done`` is set, when they no longer change, and a capture that shows ``done`` already holds the final record in the same word.

In functional use and during BIST ``scan_en`` is held low, ``scan_in`` is not read and ``scan_out`` carries no meaning, so nothing may read it then. Their timing is therefore specified for scan shift only, and the functional and BIST constraints declare paths to ``scan_out`` false at both levels and paths from ``scan_in`` false at the top.
