Integration of lautoka-vbc
==========================

lautoka-vbc is delivered as one hard block, ``vbc_top``, which contains eight instances of the hardened classifier slice ``vbc_slice``. Each slice takes a stream of four pixels per cycle from the south edge, and the top switches the resulting warps to the eight shader engines (SEs) on the north edge. Clocks, resets, AHB-Lite, the TAP and scan enter on the west edge. This document gives what the chip team needs to place, connect, constrain, test and power the block. The behaviour at the ports and registers is specified in *Interface of lautoka-vbc*, and the design and its budgets are derived in *Specification of lautoka-vbc*.

The block is not signed off. The slice is, with SIGNOFF PASS at ``vbc_slice`` in signoff-slice-8 on run slice-route-6, in signoff-slice-9 on slice-route-7 (which ``make`` built from an empty folder and which repeats slice-route-6 byte for byte), and in signoff-slice-10 with the release bars, but the top has not passed, and no run of ``make signoff`` from a clean checkout has been made yet (see Open items). Every figure below names the run that gave it, by the names used in the project's run records.

Hand-off views
--------------

Each level has its own hand-off target. ``make LEVEL=vbc_slice handoff`` and ``make LEVEL=vbc_top handoff`` build the level to GDS where needed, write its views and copy them to build/handoff/vbc_slice/ and build/handoff/vbc_top/. The top's target builds the slice's GDS and views first, because the top reads them, but it copies only the top's own files. The chip team therefore takes both folders.

.. list-table::
   :header-rows: 1

   * - view
     - file in build/handoff/LEVEL/
     - contents
     - made by
   * - GDS
     - ``LEVEL.gds``
     - layout of the level, with the slice's GDS merged into the top's
     - ``make gds``, which streams ``final.def`` with the kit's cell layouts through KLayout
   * - LEF abstract
     - ``LEVEL.lef``
     - outline, pins and obstructions (``write_abstract_lef -bloat_occupied_layers``)
     - ``make views``, flow/views.tcl in the session of the slow corner
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - timing model at SS, FF and TT, functional mode
     - ``make views``, flow/views.tcl in one session per corner with only that corner's Liberty loaded
   * - netlist
     - ``LEVEL.v``
     - final netlist with the scan chains, without taps, fill and decaps
     - ``make final``, flow/final.tcl
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
     - extracted parasitics of the routed level
     - ``make final``, flow/final.tcl
   * - SDC
     - ``sdc/LEVEL_func.sdc``, ``sdc/LEVEL_shift.sdc``, ``sdc/LEVEL_bist.sdc`` and the files they source (``LEVEL_interface.sdc``, at the top also ``vbc_top_crossings.sdc`` and ``vbc_top_tap_crossings.sdc``)
     - constraints of the modes ``func``, ``shift`` and ``bist``
     - copied from constraints/ by ``make handoff``
   * - scan chain list
     - ``scan_chains.txt``
     - every chain's elements in shift order (see Scan)
     - ``make scan``, flow/scan_stitch.tcl

Each Liberty corner is written from the routed database with the functional SDC and that corner's SPEF, so the fast view has the fast clock-to-output delays. The views leave the following to the chip team:

* The platform has no layout for the fakeram macros, so the 96 macros are empty cells in the GDS. The chip's DRC and LVS must take them as black boxes through their LEF, as the block's own sign-off DRC did, or merge a memory layout.
* The kit has one extraction rule set, so the three SPEF files hold the same extraction. The corners differ in their Liberty only.
* The slice's Liberty times the slice alone, from its pins, and the top's Liberty times the top with each slice as that model. No model covers a real path across the slice boundary. The check across it is flat timing (scripts/flat_timing.tcl), which links both final netlists with their SPEF and times func, shift and bist at SS and FF. ``make own-checks`` runs it, and a chip-level timing run should read the netlists in the same way.
* The Liberty views model the functional mode, with ``scan_en``, ``test_mode`` and ``bist_select`` at zero. Shift and BIST must be timed on the netlists and SPEF with the SDC of the mode.
* The SRAM macros have only a typical Liberty view, which every corner reuses with a 10% derate. Every SRAM arc, and every path through one, is an estimate.
* Both levels' Liberty views are written without an input driver, because the timing model would otherwise count the driver's delay into every arc. The interface SDCs leave out ``set_driving_cell`` in these sessions and set a ``BUFx2_ASAP7_75t_R`` driver in every other one.
* The SDCs take every budget from the mean clock arrival at the level's port registers through ``at_mean_arrival``, which they source from the installed sign-off command's SDC helper. A chip timing session needs that helper, or must put in the block's mean arrival (see Clocks) by hand.

None of these views has come from a clean ``make signoff``. The slice's views are those of run slice-route-10, which ``make LEVEL=vbc_slice THREADS=6 final views`` built from an empty build folder; it repeats every figure of slice-route-7, and signoff-slice-11 signed it off. The slice figures in this document where no other run is named are those of slice-route-6 and its sign-off run signoff-slice-8.

The top must not be handed off: it is not signed off. The top of the current RTL has been built through every stage once, as run top-r17 (``make LEVEL=vbc_top THREADS=14 final``), and sign-off judged it in part (signoff-top-7: setup, hold and slew open, see Open items). The tops built before it (top-eco-2 to top-r16q) are of earlier RTL and must not be handed off either.

Placing the block
-----------------

``vbc_top`` is instantiated once and has no parameters. Its ports are tabled in *Interface of lautoka-vbc*. The slices sit in two rows of four around a central spine, the north row (slices 0 to 3, west to east) in R0 and the south row (slices 4 to 7) mirrored (MX), so that every slice's port edge faces the spine.

.. code-block:: text

                 warp pins (north edge, over slices 1 and 2)
   +-----------------------------------------------------+
   |                     north strip                     |
   |  +---------+  +---------+  +---------+  +---------+ |
   |  | slice 0 |  | slice 1 |  | slice 2 |  | slice 3 | |   R0
   |  +---------+  +---------+  +---------+  +---------+ |
   |  registers, TAP   pixel skids, crossbar, spine regs |   spine
   |  +---------+  +---------+  +---------+  +---------+ |
   |  | slice 4 |  | slice 5 |  | slice 6 |  | slice 7 | |   MX
   |  +---------+  +---------+  +---------+  +---------+ |
   |                     south strip                     |
   +-----------------------------------------------------+
            pixel pins (south edge, in each slice column)

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 660.312 x 336.420 um, 222,142 um² against the frozen goal of 222,200 um² (floorplans of runs top-r7 and top-r14, the same outline)
   * - slice
     - 158.76 x 117.72 um
   * - channels between slices
     - 5 um, no cells (5.0 um measured on top-eco-2 by our floorplan check, against a limit of 10 um, and not yet measured on a top with the register stages)
   * - spine between the rows
     - 85 um
   * - south strip
     - 5 um
   * - north strip
     - about 11 um, 5.94 um taller than the south strip, for the 1,424 warp port registers and their buffers
   * - core margin
     - 1.08 um

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - place
   * - north
     - ``warp_*``, 1,424 pins
     - M7
     - over slices 1 and 2, each SE's bus contiguous (valid, flit, tag, credit), SE 0 at the west end
   * - south
     - ``pix_*``, 1,040 pins
     - M7
     - each pin below the slice pin of the same bit, one M7 track west of it for a south-row slice and one east for a north-row slice, so the streams of slices c and c + 4 share column c
   * - west
     - clocks, resets, AHB-Lite, TAP and scan, 195 pins
     - M4
     - within the spine's height, from north to south in that order
   * - east
     - none
     -
     -

The pixel and warp buses are wide, so the chip's channels to the south and north edges must be planned for them. The exact pin shapes are in the LEF.

The supply enters from the top. Its VDD and VSS pins are M9 straps of 2.0 um, with 1.0 um between them and a VDD/VSS pair every 8 um, over an M8 mesh of the same size. M7 straps (0.544 um at a 10.8 um pitch) run over the whole die and land on the slices' M6 straps. The block routes signals up to M7, and M8 and M9 carry supply only.

The bumps sit on a staggered 50 um array centred on the die, with rows 25 um apart, sites 50 um apart along a row and every other row shifted by 25 um. On this die that is 156 sites, 78 for each rail, with the rails alternating along every row and column so that both rails have bumps next to every edge. The outermost bump centres lie 17.7 um from the west and east edges and 30.7 um from the south and north edges. The package gives no pad size yet, so a 16 um pad is assumed, and each bump feeds the M9 straps of its rail under its pad. The script flow/top_bumps.tcl places the array from the die and writes the feed points into the top's sign-off configuration (78 bumps and 468 feed points per rail). The top's static drop figures hold for this array only, so the chip's bump plan must keep these sites.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func and bist
     - shift
     - domain
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - slices, pixel skids, crossbar, tile distributor, draw-table broadcast, BIST engines
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB-Lite slave and its local registers
   * - ``tck``
     - 40 ns (25 MHz)
     - 40 ns
     - TAP controller and its data registers, not scanned

The three clocks are asynchronous to each other and may come from any source. The block does not divide or forward any of them, and every crossing between them is inside the block. The pixel streams and the warp links are timed against ``core_clk``, so the pixel sources and the SEs must run on ``core_clk``. Timing uses SS (0.63 V, 100 C) for setup, FF (0.77 V, 0 C) for hold and TT (0.70 V, 25 C) for power, with 30 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation.

The port budgets count from the mean clock arrival at the block's port registers, and the block is built to keep every port register within 47.2 ps of that mean (the port-skew limit). The chip's ``core_clk`` is therefore balanced against that arrival, not against the pin. On top-r10, the only top with the register stages routed in detail, the mean was 779.3 ps at SS (signoff-top-3), and most port registers lay outside the limit (see Open items). On top-eco-2 it was 747.0 ps (signoff-top-2). The top's clock flow has changed since top-r10 (run top-r12 reached global routing only), and the top of the current RTL has not been built, so its mean arrival has not been measured.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - minimum low time
     - release
   * - ``core_rst_n``
     - asynchronous, through a two-flop synchronizer and then one forwarding flop per slice and one for the spine
     - 16 ``core_clk`` cycles, and 4 ``hclk`` cycles while ``hclk`` runs
     - at any time, seen by the slices at the third ``core_clk`` edge
   * - ``hresetn``
     - synchronous to ``hclk``, used directly by the AHB-Lite slave
     - 2 ``hclk`` cycles
     - on an ``hclk`` edge, within the 1,000 ps AHB-Lite input budget
   * - ``trst_n``
     - asynchronous, clears the TAP controller and its registers
     - 10 ns, with or without ``tck`` running
     - with ``tck`` stopped, or no later than 10 ns after a rising edge of ``tck``

The core reset needs ``core_clk`` while it is low. The 4 ``hclk`` cycles let the AHB-Lite side see it and end a waiting core access with ERROR, and are stated for a system that runs ``hclk`` slower than 400 MHz. The lengths are derived in *Specification of lautoka-vbc*, section Resets.

The resets are independent. Each may be asserted alone, in mid-traffic, and released at its own minimum, and they may be asserted together and released in any order. At power-up ``trst_n`` must be low at least once before functional use, because the TAP's ``test_mode`` and ``bist_select`` registers come up undefined until it is. Tying ``trst_n`` to the chip's power-on reset does this. A TAP reset through ``tap_tms`` alone (Test-Logic-Reset) also returns the block to functional use, as ``trst_n`` does (*Interface of lautoka-vbc*, section Test access). The SEs and their side of the warp links must reset with ``core_rst_n`` (see SE credits).

.. list-table:: Ports while a reset is low
   :header-rows: 1

   * - ports
     - ``core_rst_n`` low
     - ``hresetn`` low
     - ``trst_n`` low
   * - ``pix_ready[7:0]``
     - low from the sixth ``core_clk`` edge after the fall, and rises at the earliest at the fifth edge after the release. Beats taken between the fall of ``core_rst_n`` and the fall of ``pix_ready`` are dropped with the rest of their tiles
     - no effect
     - no effect
   * - ``warp_valid[7:0]``
     - low from the sixth edge after the fall. Warps in flight are dropped on both sides of the link, and no side reports it
     - no effect
     - no effect
   * - ``warp_flit``, ``warp_tag``
     - not reset, no meaning while ``warp_valid`` is low
     - no effect
     - no effect
   * - ``warp_credit[7:0]``
     - ignored. Every credit counter returns to 8
     - no effect
     - no effect
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - ``STATUS`` bit 0 is high. Local registers answer OKAY with no wait state. An access to a core register, new or waiting, ends with the two-cycle ERROR and sets ``STATUS.abort``
     - ``ahb_hreadyout`` high with OKAY, no transfer taken. The core domain completes a request that was raised before the reset and drops one that was not
     - no effect
   * - ``tap_tdo``
     - no effect. A BIST start over the TAP is lost, and ``BIST_RESULT`` captures zeros
     - no effect
     - driven low. The TAP goes to Test-Logic-Reset with IDCODE selected, and ``test_mode`` and ``bist_select`` fall at once
   * - ``scan_out[35:0]``
     - no meaning outside shift
     - no meaning outside shift
     - no meaning outside shift

After a core reset, software waits until ``STATUS`` bit 0 reads zero before it accesses a core register, and writes the draw table again, because a write cut off by the reset may have reached some slices only. The first pixel beat is taken in the cycle after ``pix_ready`` rises. After ``hresetn`` the slave takes a transfer on the edge of the release. A BIST run that has started goes on to its end through a TAP reset. What each reset does to the other domains is tabled in *Interface of lautoka-vbc*, section Clocks and resets.

The testbench's ``reset_core``, ``reset_ahb``, ``reset_tap`` and ``reset_all`` runs assert each reset alone in mid-traffic and all three together, at their minimum lengths, and make an access right after each release. ``reset_core`` also sweeps a core reset over every core cycle of a core-register access, at the minimum length and at 128 core cycles, and with the long reset each access must end before the release. All four are in the top's bench, which passed on the RTL of commit 86fb35f with the bench of commit 6e6fe5c (17 of 17 items), and ``reset_all`` is also in the slice's bench, which passed in signoff-slice-11 on RTL and netlists. The four-state reset simulation of the netlists (scripts/sim/reset_sim.sh) passed on the final netlists of top-r17 and slice-route-10, as before on top-r14e's and slice-route-7's (runs/netlist_sims.rst).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - ports
     - clock
     - input budget
     - output budget
   * - pixels
     - south
     - ``pix_valid[7:0]``, ``pix_data[1023:0]`` in, ``pix_ready[7:0]`` out
     - ``core_clk``
     - 425 ps
     - 425 ps
   * - warps
     - north
     - ``warp_valid[7:0]``, ``warp_flit[1151:0]``, ``warp_tag[255:0]`` out, ``warp_credit[7:0]`` in
     - ``core_clk``
     - 470 ps
     - 470 ps
   * - AHB-Lite
     - west
     - ``ahb_*``, and ``hresetn`` as an AHB-Lite input
     - ``hclk``
     - 1,000 ps
     - 1,000 ps
   * - TAP
     - west
     - ``tap_tms``, ``tap_tdi`` in, ``tap_tdo`` out
     - ``tck``
     - 20 ns
     - 20 ns against the falling edge
   * - TAP reset
     - west
     - ``trst_n``
     - ``tck``
     - 10 ns, timed by recovery and removal
     -
   * - scan
     - west
     - ``scan_en``, ``scan_in[35:0]`` in, ``scan_out[35:0]`` out
     - ``core_clk``
     - 300 ps
     - 350 ps
   * - core reset
     - west
     - ``core_rst_n``
     - none
     - asynchronous
     -

A budget is the part of the cycle that the chip may use outside the block, counted from the mean clock arrival at the port registers. An input may arrive up to the budget after the clock edge, and an output is valid at least the budget before the next edge. The minimum delays are zero, so the block meets hold on an input that changes at the edge, and gives its outputs no hold margin beyond its own clock-to-output delay. The timing assumes a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output. The pixel, warp, AHB-Lite and TAP budgets hold in all three modes. The scan budgets bind in shift. In func and bist ``scan_out`` carries no meaning and is not timed, and ``scan_in`` is bounded only into its ``hclk`` flop, by one ``hclk`` cycle. ``tap_tdo`` changes on the falling edge of ``tck``, so the next device has the half period before its rising-edge sample.

SE credits
~~~~~~~~~~

The warp links are credit based, with no ready. The block starts each link with 8 credits (``SE_CREDITS``), sends a flit only with a credit in hand, and counts one credit back for every cycle in which ``warp_credit`` is high. Each SE must follow these rules:

* It has an input buffer of at least 8 flits for this block. The block never has more than 8 flits unpaid, so entries past 8 are not used.
* It returns one credit, a one-cycle pulse on ``warp_credit``, for each entry it frees, never more than one per cycle and never more than it was given. The block does not check this.
* It accepts a warp's flits with idle cycles between them, and warps from different slices in any order.
* It resets its buffer and its credit state with ``core_rst_n``. A core reset returns every counter in the block to 8, so an SE that kept flits across it would be overrun.

``warp_credit`` is registered at the north edge and again in the spine. For an SE that raises ``warp_credit`` ``d`` cycles after it takes a flit, the credit loop is 5 + ``d`` cycles, so 8 credits give one flit per cycle for ``d`` up to 3. The loop is counted edge by edge in *Specification of lautoka-vbc*, section SE credits. The testbench's ``credit`` run measures the loop at three delays and fails unless every SE receives its flits in exactly the predicted number of cycles. It passes in the top's bench on the RTL of commit bae737f. The figures below are the bench's own lines as recorded for signoff-slice-5.

.. list-table::
   :header-rows: 1

   * - SE credit delay ``d``
     - loop
     - rate with 8 credits
     - ``credit`` run, signoff-slice-5
   * - 1
     - 6 cycles
     - one flit per cycle
     - 768 flits in 768 cycles
   * - 2
     - 7 cycles
     - one flit per cycle
     - not run
   * - 3
     - 8 cycles
     - one flit per cycle
     - 768 flits in 768 cycles
   * - 4
     - 9 cycles
     - 8 flits in 9 cycles
     - 768 flits in 863 cycles, at most 4 flits held in an SE
   * - ``d`` > 4
     - 5 + ``d`` cycles
     - 8 flits in 5 + ``d`` cycles
     - not run

Full rate with ``d`` > 3 would need a build with ``SE_CREDITS`` raised to 5 + ``d`` and SEs of that depth.

Software sequence
-----------------

The register map is tabled in *Interface of lautoka-vbc*, section AHB-Lite registers. A frame is run as follows:

#. Read ``ID`` (0x5642_4301) and wait until ``STATUS`` bit 0 is zero.
#. Write all 256 entries of ``DRAW_TABLE`` (0x400 to 0x7FC). Each write completes when the draw-table broadcast unit has taken it. While the TAP holds ``bist_select`` high, a table write ends with an ERROR response, nothing is written and ``STATUS.abort`` is set. Wait until ``STATUS`` bit 6 is zero before the first pixel of the frame, so that every slice sees the new table.
#. Write ``SCREEN`` with the screen width in tiles and the interleave ``k``, and ``FRAME_TILES`` with the number of tiles in the frame.
#. Write 1 to ``FRAME_CTRL``. The write completes when every slice has its first tile coordinates.
#. Stream the frame's tiles into the slices, tile ``n`` to slice (n >> k) & 7.
#. Poll ``STATUS`` bit 5 (frame done), or ``TILES_DONE``, and read ``FLUSHES`` for the number of early flushes.

A frame must be started while no tile is in flight. The draw table can be rewritten between frames. A write during a frame is allowed, but pixels accepted while it is pending may see the old entry or the new one, lane by lane.

Memory BIST
-----------

Each slice has its own March C- engine, and the top starts all eight together, so one run tests all 96 macros at core speed. A run is 2,560 macro operations and a few cycles of pipeline, about 2,600 core cycles or 2.45 us at 943 ps. At commit bae737f the top bench's ``bist`` run saw ``STATUS`` busy for 2,423 ns after a start over AHB-Lite (run record *BIST returns registered at the slices*, section Sign-off). The core domain must be out of reset. During the run ``pix_ready`` is low and no flit is sent. The run overwrites the list macros and leaves every draw-table entry at zero, so it must start with no tile in flight, and software writes the draw table again afterwards.

Over AHB-Lite:

#. Write 1 to ``BIST_CTRL``.
#. Poll ``STATUS`` until bit 2 (busy) has read one and then reads zero with bit 3 (done) one. ``STATUS`` trails the core domain by a few cycles, so a read right after the write can still show the done flag of an earlier run. Bit 4 is one if any macro failed. Once ``STATUS`` shows done with busy low, every record is final.
#. For each macro to be read, write ``BIST_SEL`` with the slice in bits 6 to 4 and the macro in bits 3 to 0, then read ``BIST_REC0``, ``BIST_REC1`` and ``BIST_REC2``. No wait is needed, because a read right behind the ``BIST_SEL`` write returns the newly selected record.

While a run is busy with ``bist_select`` low, one draw-table write is held and applied after the run, and a second waits in its data phase until the run ends.

Over the TAP:

#. If the memory wrappers are to be held on their BIST path (the ``bist`` timing mode), load SCAN_CFG (0010) and shift 0b10 (bit 0 ``test_mode`` = 0, bit 1 ``bist_select`` = 1). Draw-table writes then end with ERROR until ``bist_select`` falls again.
#. Load BIST_START (0011) and shift a 1 into its data register. The start request leaves for the core on the falling edge of ``tck`` in Update-DR.
#. Load BIST_RESULT (0101) and repeat Capture-DR and Shift-DR until bit 0 (busy) is zero and bit 1 (done) is one. Bit 2 is one if any macro failed. The word is captured from the core domain without a handshake, so a capture while the run is busy can mix bits of two cycles. A capture that shows done already holds the final record of the selected macro in the same word.
#. For each macro, load BIST_SEL (0100) and shift {slice, macro} (7 bits, least significant bit first). Wait 8 ``tck`` cycles after Update-DR, then load BIST_RESULT and shift out its 49 bits. The records no longer change once done is set, so one capture is enough.

A start from either port that arrives while another start waits or a run is busy is ignored, so a TAP start and an AHB-Lite start that meet give exactly one run, in either order and however close together. A start made after ``STATUS`` or BIST_RESULT has shown the run done starts a new run, which clears every record. Macros 0 to 3 of a slice are its draw-table copies (one per lane), and macros 4 to 11 its list macros, bank ``b`` being macro 4 + 2b for rows 0 to 255 and macro 5 + 2b for rows 256 to 511. The record holds the first failing read of the macro.

.. list-table::
   :header-rows: 1

   * - field
     - ``BIST_RESULT`` bits (TAP)
     - AHB-Lite register and bits
   * - run busy
     - 0
     - ``STATUS`` 2
   * - run done
     - 1
     - ``STATUS`` 3
   * - any macro failed
     - 2
     - ``STATUS`` 4
   * - this macro failed
     - 3
     - ``BIST_REC0`` 0
   * - March element of the first failing read (0 to 5)
     - 6:4
     - ``BIST_REC0`` 3:1
   * - address of that read in the macro
     - 14:7
     - ``BIST_REC0`` 11:4
   * - bits that differed there (33:32 zero for a draw-table copy)
     - 48:15
     - ``BIST_REC1`` 31:0, ``BIST_REC2`` 1:0

The March elements are tabled in *Interface of lautoka-vbc*, section Memory BIST. Our BIST simulation of the netlists (scripts/sim/bist_sim.sh) runs once on good memories and once with two stuck bits, by default one in a list macro of slice 5 and one in a draw-table copy of slice 2. It reads every macro's record over AHB-Lite and the faulty slices' records over the TAP, and checks slice, macro, address, bit and March element, the element worked out from the stuck value and the March C- sequence. It passed on the RTL and on the routed slice of slice-route-4 under the RTL top. At commit bae737f it passed again on the RTL of both levels and on the slice's synthesized netlist under the RTL top. On the final netlists of top-r17, the top of the current RTL, and of slice-route-10, the signed-off slice, it passed as well, locating both faults over both ports, as before on top-r14e's and slice-route-7's (runs/netlist_sims.rst). The netlists of a release build have not been simulated, since there is none yet.

Scan
----

Full scan uses the kit's ``SDFH`` flops with synchronous resets. There are 36 chains, stitched by placement after the clock tree. Chains 0 to 3 belong to the top, and chains 4s + 4 to 4s + 7 to slice ``s`` (slice 0 has chains 4 to 7, slice 7 chains 32 to 35). A slice's chains run from the top's ports straight to the slice's pins, with no top flop on them. Every flop clocked by ``tck`` stays a plain flop, because the TAP holds ``test_mode`` through the test.

A lockup latch (the kit's ``DLL``, transparent while its clock is low) sits at the end of every chain, beside its last flop, and where a chain passes from ``hclk`` flops to ``core_clk`` flops. A lockup latch adds no shift cycle, so a chain takes as many shift cycles as it has flops.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - flops per chain
     - lockup latches
     - run
   * - 4s + 4 to 4s + 7, in each slice
     - ``vbc_slice``
     - 2,593, 2,590, 2,587, 2,594 (0.15% from the mean)
     - 4, one at each scan output
     - slice-route-6 (scripts/check_chains.tcl), the same chains as slice-route-4
   * - 0 to 3
     - ``vbc_top``
     - 3,652, 3,638, 3,655, 3,638 (0.25% from the mean)
     - 5, one at each scan output and one where chain 0 leaves its ``hclk`` flops
     - top-route, kept by top-eco-2, before the register stages

The chains of a top with the register stages have not been recorded. They will be longer, because the register stages added 3,496 flops to the top (*Specification of lautoka-vbc*, section Levels and size). On top-route the longest chain has 3,655 flops, which is 36.6 us of shift at 100 MHz, and the longest slice chain has 2,594 (25.9 us).

The scan protocol is as follows:

#. Pulse ``trst_n`` low, load SCAN_CFG (0010) and shift 0b01 (bit 0 ``test_mode`` = 1, bit 1 ``bist_select`` = 0). ``test_mode`` rises on the falling edge of ``tck`` in Update-DR.
#. Park ``tck`` and keep ``trst_n`` high, so that the TAP holds ``test_mode`` through the test.
#. To shift, hold ``scan_en`` high and run ``core_clk`` and ``hclk`` at up to 100 MHz, each from its own port and in phase with the other, because the shift constraints time the ``hclk`` to ``core_clk`` lockup latch that way. The scan ports have 300 ps in and 350 ps out.
#. To capture, drop ``scan_en`` and keep ``test_mode`` high. The clock gates then follow their functional enables (their test enable is ``scan_en``). ``core_rst_n`` reaches the forwarding flops without the synchronizer, and ``hresetn`` is used directly, so the tester controls both resets.
#. To leave test, shift 0b00 into SCAN_CFG, pulse ``trst_n`` or take the TAP to Test-Logic-Reset.

The chain list of each level (``scan_chains.txt``) gives, for each chain, a header line, one line per element from the scan input, and ``end``. Names are the level's own, so chain ``i`` of the slice's list is chain 4s + 4 + i at the top of every slice ``s``. Every scan flop shifts through its inverting output, and the list marks each element and counts the inversions.

.. code-block:: text

   chain 0 scan_in[0] scan_out[0] length 2593 lockups 1 inversions 2593
     1 <instance> SDFHx1_ASAP7_75t_L core_clk inverts
     ...
     2594 scan_lockup_0_out DLLx1_ASAP7_75t_L core_clk keeps
   end

The repair stages may resize an element, so the cell names in the list are those of the stitching stage. Our scan simulation of the netlists (scripts/sim/scan_sim.sh) shifts through all 36 chains from both lists. It passed on the final netlists of top-r17 and slice-route-10 (9,820 shift cycles), as before on top-r14e's, top-r16q's and slice-route-7's (runs/netlist_sims.rst); the netlists of a release build have not been simulated.

Power and static drop
---------------------

The block draws the most while all eight slices classify at full rate, which the testbench's ``workload`` run does. Power is taken at TT from that run's activity, with each macro counted at 1.2 mW (14.4 mW per slice). The static drop budget is 3% of the supply at 1.25 times that power, or 2.4% at that power, of which the top takes 1.8% from bump to slice pin (12.6 mV at 0.70 V) and the slice 0.6% from its pins to the cells (4.2 mV).

.. list-table::
   :header-rows: 1

   * - level
     - workload power
     - static drop, limit
     - static drop, measured
     - run
   * - ``vbc_slice``
     - 77.7 mW
     - 0.6%
     - VDD 0.315% (2.21 mV), VSS 0.313%
     - signoff-slice-8 on slice-route-6
   * - ``vbc_top``, bump to slice pin
     - 652.5 mW for the whole block, each slice at 77.70 mW
     - 1.8%
     - VDD 1.49% (10.40 mV), VSS 1.44% (10.10 mV) with the slices' current spread over their straps (scripts/top_ir.tcl). Sign-off's ``ir`` check, which feeds each slice at its centre column, reads VDD 4.25% and VSS 4.41%
     - signoff-top-7 on top-r17 (652.0 mW in our own check's power table)

Per rail the two levels' worst drops add to 1.80% on VDD and 1.76% on VSS at the workload's power, against 2.4%. The top's figures are from top-r17, the top of the current RTL, which is not signed off. On top-eco-2, before the register stages, our own check read 1.08% and 1.36%. Sign-off's centre-fed reading of the top is a tool item (see Open items), and our own check stands in for it. Both power figures are estimates, because the SRAM macros have only a typical view and the activity comes from a simulation without cell delays.

The slice's grid has M1 and M2 rails at the 0.54 um row pitch, M5 straps of 0.12 um every 2.7 um and M6 straps of 0.288 um every 5.4 um, which are its supply pins. The top's grid is described in Placing the block.

Open items
----------

The slice passed its sign-off run (signoff-slice-8), and its rows have left the project's pending list. The top has not passed, and no clean ``make signoff`` of both levels has been run. Each miss of the top, and of flat timing, stands in the pending list with its figure. The last row is an open point of the design that no check measures.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - top setup and hold
     - setup −29.8 ps at SS in func and bist on 29 endpoints (``gen_input[1]`` ``head_request[7]`` to ``gen_output[7]`` ``spine_flit[100]``), hold −22.3 ps at FF on 39 endpoints (−16.6 ps at TT, −5.0 ps at SS), the worst at pixel skid registers (``pix_data[885]`` into ``gen_pixel[6]``'s ``held_data[117]``), on top-r17. The ECO's repair had reached +0.26 ps and −0.36 ps before its route, which took them to −83.6 ps and about −23 ps
     - signoff-top-7 on top-r17
   * - top slew and capacitance
     - 120 pins over the slew limit at SS (62 at TT, 56 at FF), worst 452 ps at ``place30483/A``
     - signoff-top-7 on top-r17
   * - top clocks
     - port skew 85.0 ps against 47.2 ps at SS and clock-pin slew 135.3 ps against 60 ps at TT on top-r10; the flow now gives the pixel skids a branch of their own, balances every branch against one reference and splits wide clock nets. On top-r16, top-r16q and top-r17 the clocks check had not reported when its run was stopped
     - signoff-top-3 on top-r10; signoff-top-5, signoff-top-6 and signoff-top-7
   * - top DRC
     - passes on top-r17: the router left no violation, and sign-off's drc (0 violations on 456 of the die's 2,278 windows, its own sampling), routing and lvs pass. This row leaves the open items once the top is signed off as a whole
     - signoff-top-7 on top-r17
   * - top static drop
     - sign-off's ``ir`` 4.25% (VDD) and 4.41% (VSS) against 1.8%, a tool item. Our own check reads 1.49% and 1.44% on top-r17
     - signoff-top-7 and scripts/top_ir.tcl on top-r17
   * - flat timing
     - func setup −46.8 ps at SS (the top's reset forwarding register for slice 2 into the slice's ``bist_done``), hold −10.1 ps at FF (``gen_slice_reset[0]``'s forwarding register into ``gen_pixel[0]``'s ``in_ready``); shift setup −108.6 ps at SS (``bist_select`` into slice 3's draw-table write data), hold −10.1 ps at FF; bist as func
     - scripts/flat_timing.tcl through its ``make signoff`` rules on top-r17 with slice-route-10 (func, shift and bist, slow and fast)

Besides these, the clock and constraint audits (clocks, sdc, exceptions, constrained) have no result on top-r17: their run was in its third mode when its machine was shut down, and top-r17's databases were lost with it. They last reported on top-r10 (signoff-top-3), where sdc, exceptions and constrained passed. top-r17 was judged without the function checks on the RTL, which judge every commit (runs/signoff_runs.rst).
