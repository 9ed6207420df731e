Design review of lautoka-vbc
============================

The plan was reviewed before design work started, by working concrete cases through it and recomputing its budgets, a second review of the plan later added findings 13 and 14, and a review of the slice's architecture changes since the plan (held draw-table register, ring check at the write stage, two-step link walk, table-write priority and half alignment), made from the specification and interface alone, added findings 15 to 17. Every finding below was shown with a failing case and is fixed in the design as the specification describes it, except where the table gives the reason for no change. The last column names the bench run, assertion or flow check that fails on the faulty behaviour.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - The emitter started a finished tile three edges after its last list write (W), so it read from W + 3 to W + 258. Tile k + 2 writes the same single-port macros from W + 257, so two edges met, or the input stalled and a tile took 257 to 258 cycles.
     - high
     - The emitter sets up the first bin while the tile's last group is in S3 and reads the first row at W + 1. The specification shows every list macro busy in each of 512 cycles per two full tiles. Where a read and a write still meet in one macro (a part past one half, or a credit wait), the read goes first and the write waits a cycle.
     - ``workload`` run (``FIGURE tile_cycles`` at most 256, ``FIGURE tile_latency_cycles`` at most 11), and the ``write_met_read`` assertion in ``vbc_slice``, that a write meeting a read is presented again in the next cycle with the same address and data (seen to fail in the ``random``, ``credit`` and ``conflict`` runs on a copy whose write stage ignores the read)
   * - 2
     - With 256 rows per tile, a bin whose count is not a multiple of four pads its last row. A tile of 1,023 pixels of one material and 1 of another needs 257 rows, so nearly every tile flushed at its last group and the stream fell to about 514 cycles per tile.
     - high
     - Rows come from a 512-row ring shared by both halves, so a part takes up to 256 + 3B/4 rows and only the bin limit flushes a tile.
     - ``random``, ``flush``, ``ahb`` and ``dtwrite`` runs with tiles of exactly ``B`` and ``B`` − 1 materials in unaligned counts. ``FLUSHES`` must equal the model's flush count at the end of every frame, and a spurious flush shows in the scoreboard as a split tile.
   * - 3
     - Every new bin started in column 0 and bank 0. A tile's first group with four materials sent four writes to bank 0, one stall cycle wrote two of them, and two stale slots went out as valid pixels.
     - high
     - The bank is (column + row) mod 4, so bins opened together start in different banks. S3 registers a stall count of the most lanes in one bank minus one, and S4 writes one lane per bank per cycle.
     - ``conflict`` and ``random`` runs, whose tiles open bins four to a group at fill 0 and then send aligned groups, and tiles of 4 and 12 materials in random order, every slot checked by the scoreboard
   * - 4
     - With all 32 planned bins full (M0 to M31), group g [M32, M0, M0, M1] flushed and opened M32, M0 and M1 in the fresh table. Group g + 1 [M2 ×4] kept its S2 hit on old bin 2, which is now M1, and four pixels went out under M1's state.
     - high
     - On a flush, S3 discards the S2 hits of the flushing group and of the group behind it, and matches both only against bins of the fresh table.
     - ``flush``, ``random`` and ``ahb`` runs, with ``B`` bins full and then [new, M0, M0, M1] followed by [M2 ×4], with the last bin opened one group before the new material, and with tiles of ``B`` + 1 and ``B`` + 4 materials
   * - 5
     - A bank-conflict stall froze S2 while the draw tables' data for the next group was valid for that cycle only, and the macros then latched the following address. The emitter lost a row the same way while waiting for a credit.
     - high
     - When S2 cannot take a group, its table data go into a held register, and S1 reads its own group again until the held one has gone. The emitter reserves a credit before each read and holds its row address while it waits. No stage samples a macro output in the cycle after its ``ce_in`` was low.
     - ``conflict`` run (bank-conflict stalls with gaps in ``pix_valid``), ``credit`` run (SEs throttled and stopped for long spells) and ``random`` run, with every pixel and slot checked in order by the scoreboard
   * - 6
     - ``trst_n`` passed through a ``tck`` synchronizer did nothing while ``tck`` was parked at power-up, so the TAP registers that drive ``test_mode`` and ``bist_select`` came up random in functional use.
     - high
     - The TAP controller and its registers are asynchronous-reset flops on ``trst_n``, timed by recovery and removal.
     - ``reset_tap`` run, which sets SCAN_CFG, pulses ``trst_n`` for 10 ns with ``tck`` stopped, and expects IDCODE and then SCAN_CFG to capture zero
   * - 7
     - ``hresetn``, already released on an ``hclk`` edge, was synchronized again and held the slave in reset for two more edges. A NONSEQ write in that window completed OKAY and was lost.
     - medium
     - The AHB slave takes ``hresetn`` directly as its synchronous reset.
     - ``reset_ahb`` run, a read or a write in the first cycle after ``hresetn`` ends, swept over a core-register access, and ``reset_all``, which reads ``ID`` in that cycle
   * - 8
     - The spine was sized for four input buses (720 wires). With contiguous SE buses and any output able to take any input, all eight cross a cut through the crossbar, about 1,424 wires, which needs about 78 um of spine at 50% of M4 and M6 against the 40 um planned.
     - high
     - The spine is sized from the 1,424-wire cut, 85 um with its power straps, and the slice outline follows from it.
     - top global route with no overflow in the spine, and the track count in the specification
   * - 9
     - A locked ``cells`` figure of 48,000 with the ``size`` check's factor of 1.5 allowed 72,000 synthesized cells per slice, three times the estimate.
     - medium
     - ``cells`` is locked at 32,000 for the slice and 24,000 for the top, so the enforced ceiling is twice the estimate.
     - ``size`` check at both levels. The top misses it (42,449 cells against 36,000), which the specification keeps as an open item.
   * - 10
     - TDO launched on the falling edge of ``tck`` with its 20 ns output delay against the rising edge had about −0.15 ns of slack in every mode.
     - medium
     - The TAP output budget is taken against the falling edge, with its reason in the SDC.
     - top timing on ``tap_tdo`` in every mode
   * - 11
     - The fakeram macros have only a typical Liberty view, which needs a 10% derate. A 5% SDC failed the ``sdc`` check on all 96 macros and understated every SRAM read by 11 ps.
     - medium
     - 10% early and late on the fakeram instances, SRAM reads budgeted at 240 ps, SRAM figures marked as estimates.
     - ``signoff run --early`` ``sdc`` check at both levels
   * - 12
     - A core reset alone returned the credit counters to full while an SE still held flits.
     - low
     - The SEs and their side of the warp links reset with ``core_rst_n``, as the specification states. No logic change.
     - ``reset_core`` run, a core reset in mid-traffic after which each SE must receive exactly 8 flits with no credit returned
   * - 13
     - Eight tiles of 264 rows after reset leave the ring pointer at row 64. Every later full tile then straddled the two macro halves, so the next tile's writes met the emitter's reads in the same macros, and each full tile took 288 cycles for good (320 with the pointer at 128).
     - high
     - A part of at most 256 rows moves the pointer to the next half boundary when it finishes, and the skipped rows are freed with it. The two full tiles after the misaligned one are slow once (448 cycles each in the bench), and from the third on every full tile takes 256.
     - ``flush`` run, eight padded tiles and eight full tiles, and a flushed tile and eight full tiles, each full tile from the third on at most 256 cycles
   * - 14
     - SE 3 withheld its credits, so slice 3's ring filled and its pipe held. The held group's re-read had priority over a draw-table write, so slice 3 could not take a broadcast write until credits came back. The broadcast waited for it, and the third AHB-Lite table write in a row waited 280 ``hclk`` cycles, without a bound.
     - high
     - A slice gives a pending table write priority over the held group's re-read and reads the group again in a later cycle before offering it to S2, so every slice takes a write in fixed time outside a BIST run.
     - ``dtwrite`` run, three table writes while slice 3 is held, each within 40 ``hclk`` cycles, and the rewritten draws checked by the scoreboard once credits return
   * - 15
     - The specification gave two opposite rules for a table write that meets a held group. Built as the Draw table section said (the re-read wins), a slice held by its SE's credits kept the write out and the third AHB-Lite table write waited for the SE. Built with write priority but without a stale flag, a write in the cycle that ends a conflict hold left the write cycle's read on the macro outputs, and S2 took group g + 3 with entry d's material.
     - high
     - The specification now gives one rule: the write goes first, S1 marks its data stale, reads its group again and offers it only after that read. The design already worked this way (finding 14).
     - ``dtwrite`` run (writes to a held slice). A write in the very cycle that ends a conflict hold has no directed test.
   * - 16
     - The interface bounded the latency at 13 cycles when the last group has no conflict. A stall count of 3 in the second-last group, with the last group clean, gives 14, and each conflicting group ahead of the last beat adds up to three more.
     - medium
     - The interface now states the 11-cycle bound only when none of the last six groups conflicts or flushes and no table write is applied, and says what each stall adds.
     - ``workload`` run, ``FIGURE tile_latency_cycles`` at most 11 on conflict-free tiles
   * - 17
     - With the pointer at row 240 and a flush that leaves part P in rows 240 to 375 and the rest Q in the lower half, the emitter's read of P's last row made Q's last write wait, and a walk allowed to fetch while the marker was "being written" read Q's rows while that write kept waiting, so stale slots went out as pixels.
     - high
     - The walk fetches a part's first row only in a cycle whose edge performs the marker's write step, so a marker write that waits also holds the walk. The design already did this and the specification now says so.
     - ``read_met_write`` assertion in ``vbc_slice``, that the emitter never reads a row while S4 holds a write to it, seen to fail in the ``flush`` run on a copy whose walk ignores the marker

Register stages of the top
--------------------------

The first full pass (routed top, whole sign-off runs and flat timing across both levels) changed the top: a register after each crossbar output multiplexer in the spine and a port register in the north strip, two credit registers, a two-entry pixel skid per stream in the spine, a clock branch of its own for the north strip, and the corrected size estimates with the frozen outline. The plan's change was reviewed once (findings 18 to 20), and the specification of it once more, from the specification, the interface and the change alone, by working full-rate traffic, withheld credits, stalls, each reset, scan, BIST and the budgets through it (findings 21 to 27). The first pass's own reading gave R1 to R5.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 18
     - A skid register beside the south pin still leaves a north slice's input flop reached over the south row and across the 85 um spine in one cycle, with a routed wire much slower than the placed estimate.
     - high
     - The skid sits in the spine at its slice's column, and no pixel register sits in the south strip.
     - flat timing of func and bist at SS on the routed top, and the ``workload`` run at 256 cycles per tile
   * - 19
     - The register stages are 3,496 flops, and the skid's select and hold multiplexers add 1,000 to 3,000 cells (the kit has no enable flop), more than the first 3,500 cells allowed for.
     - low
     - The top's plan is 48,000 cells and the specification's ``cells`` figure 64,000.
     - the ``size`` check at the top
   * - 20
     - The strips may grow by 6 um, and 660.2 x 336.5 um is 1.8% over the frozen outline's area.
     - low
     - The die-area goal admits the 6 um (222,200 um²). The north strip grows by 3.24 um.
     - the die-area goal at the top
   * - 21
     - A north slice's skid beside its own port edge leaves the 425 ps input budget, the south row and the spine crossing in one cycle. From the flat miss of −242.5 ps the routed wire on that route was over 440 ps, and ``pix_ready`` back to the south pin cannot fit either.
     - high
     - The skid is placed by timing anywhere in the spine at its slice's column, so the spine crossing falls into whichever of the two cycles has room, and the slice's pixel budget (425 ps) covers a crossing of the whole spine.
     - flat timing of func and bist at SS on the routed top (``pix_data`` of slices 0 to 3 and ``pix_ready[3:0]``), and the top's port budgets for ``pix_*``
   * - 22
     - The added flops and multiplexers take the top to about 49,000 cells, over the 48,000 plan and over the 36,000 ceiling that the review read.
     - high as read, low as built
     - The specification's figure is now 64,000, whose ceiling is 96,000. The estimate of 48,000 is a plan figure, and the measured count is reported against it.
     - the ``size`` check at the top
   * - 23
     - The SE credit loop grows from 3 + d to 5 + d cycles, so eight credits keep full rate only for an SE credit delay d of up to 3, not 5 as the specification said.
     - medium
     - The specification and interface state the 5 + d loop, full rate for d up to 3, and 5 + d SE entries otherwise. The SE model has a credit delay setting.
     - ``credit`` run at d = 3 (full rate) and d = 4 (eight flits in nine cycles, no SE overflow)
   * - 24
     - With the latency counted at the slice, the bench sees only the block's ports, where a tile now takes 13 cycles, and the interface and specification still stated 11 at the block's port and two crossbar cycles.
     - medium
     - The latency is counted at the slice (9 cycles as built, limit 11). The bench measures at the ports and subtracts the top's four fixed cycles, which are exact in the workload because no slice stalls.
     - ``workload`` run, ``FIGURE tile_latency_cycles``
   * - 25
     - The register after the multiplexer removes the north-row crossing, about 91 ps by the placed estimate, while the path missed by 124.6 ps, so the rest of the path is not shown to close.
     - medium
     - The spine register sits at the multiplexer output in the spine, and the routed path is read segment by segment. If the input-buffer read to the multiplexer still misses, the read is registered at the slice's column, which adds a cycle to the SE loop only.
     - top sign-off setup at SS in func on the warp outputs
   * - 26
     - The spine skid takes two beats after a BIST run has started, while the interface says ``pix_ready`` is low during the run.
     - low
     - The skid's ready flop also takes the slice's ``pix_ready``, so ``pix_ready`` at the port follows the slice's one cycle later, and the interface says so.
     - BIST run with ``pix_valid`` held high, ``pix_ready`` checked against the interface
   * - 27
     - Unreset valid or credit flops in the new stages would keep ``warp_valid`` up past the interface's sixth edge after a core reset, or count a credit from an SE still in reset and overrun it.
     - low
     - The port registers' valid flags and both credit registers take the core reset, as the specification states.
     - ``reset_core`` and ``reset_all`` runs (``warp_valid`` low by the sixth edge, SE overflow check)
   * - R1
     - The pixel path had no top register, so a north slice's input flop sat about 200 um of unbuffered wire from a pin with a 425 ps budget.
     - high
     - Pixel skids in the spine (findings 18 and 21).
     - flat timing at SS on the routed netlists
   * - R2
     - The warp outputs failed their budget because the north strip's clock branch arrived 116 ps after the mean, not only because of logic.
     - high
     - The north strip gets a clock branch of its own, balanced to the mean arrival of the other registers (cts.tcl).
     - the top's port-skew check
   * - R3
     - The layout whose figures the README reported was made by hand from a database whose stage digests differed from the committed sources.
     - high
     - Only a clean ``make signoff`` counts.
     - ``make signoff`` from a clean checkout
   * - R4
     - The test-control nets were not built as trees, so one inverter drove the BIST select across the die (2.13 ns slew).
     - high
     - Every repair of slews and hold releases the test controls held by case analysis, the TAP's registers included, and holds them again for setup.
     - the top's electrical check and flat timing in shift
   * - R5
     - The ECO's incremental route left 11 nets whose guides miss a pin, with the cause not found.
     - medium
     - A clean route from ``make`` removes the reliance, and any that remain are listed by the route step.
     - the route step's guide check in ``make``
