Top with register stages
========================

The first full pass left the top 124.6 ps short on the warp outputs, with the north strip's registers 116 ps late on the clock, and flat timing 242.5 ps short from a south pixel pin into a north slice (signoff-top-2, runs/top_eco.rst). The top now has a pixel skid per stream in the spine, a spine register after each crossbar output multiplexer, a port register per warp link fixed in the north strip, and two credit registers (*Specification of lautoka-vbc*, Register stages of the top). This record follows the first build of it.

Run top-r5
----------

The top's stages 1 to 13 were run by hand, each with its own flow script, at 8 threads, from the RTL of commit 2b2d8a5 and the flow of commits 5b32a05 to 883ce61, with the slice views of slice-route-3. It is a trial of the new top, not a build from ``make``.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 53,536 cells without buffers and ties (42,458 before the stages); 3,496 more flops
   * - north strip
     - 3.24 um taller; the 1,424 warp port registers fixed above their pins in 20 rows, port buffers in the two rows above them
   * - global placement
     - setup −229.8 ps, TNS −195 ns before repair (the first attempt read −658 ps: the scan exceptions of func were off, because the top was not yet stitched while the slices' views were, and commit 883ce61 applies them then too)
   * - detailed placement, ideal clocks
     - setup −51.5 ps, TNS −8.8 ns; worst paths in the crossbar's allocator loop
   * - clock tree
     - slices' branch 771.3 ps against the registers' 774.1 ps (4 delay buffers); north strip branch 790.5 ps against 788.4 ps (6 delay buffers), within ±1 ps along the strip
   * - tree repair (no setup repair at the top)
     - setup −137.5 ps, TNS −79.2 ns; hold +9.9 ps in func
   * - global route
     - no overflow in the first pass (20.5% of the resources used); setup −258.1 ps, TNS −239.8 ns on the router's parasitics after repair; hold −33.2 ps
   * - run time
     - synthesis 39 s, placement 7 min, repair 7 min, detailed placement 3 min, tree 5 min, tree repair 3 min, global route 34 min

What the stages fixed. The skids placed themselves as planned: the south streams' skids sit on the spine's south edge (y 125 to 137 um), and the north streams' at mid-spine to its north edge (y 163 to 205 um), where the two cycles' slacks balance. The spine registers spread from x 186 to 486 um under the warp pins, the port registers sit above their pins, and no path across the north row or from a pixel pin appears among the worst 400 endpoints. The global route of the whole top from scratch has no overflow, against 636 edges for top-route's netlist (run top-groute-base).

What is left. Every one of the worst 400 endpoints after the tree is in the crossbar's allocator loop: from an input buffer's head fields through an output's request, round-robin grant and send, the OR of the outputs' dequeues, into the shift of another input's field queue.

.. code-block:: text

   u_xbar.gen_input[3].u_input.head_first   clock 801.8 ps
   ... 25 cells, 880 ps of logic ...
   u_xbar.gen_input[1].u_input.field[36]/D  clock 679.3 ps   slack -137.5 ps

The field queues placed themselves around the crossbar (x 274 to 452 um), so the loop is short in wire. It is long in logic (about 20 levels), and the two ends see 122 ps of clock skew. The two clock paths part at the root buffer of the tree builder's register tree and run through 12 levels each, and 5% of derate on each side of about 400 ps of separate tree is some 40 ps of it. The rest is leaf loading (69.4 ps against 36.6 ps at the last buffer) and the tree builder's own balance, which spreads the spine's ungated registers from 720 to 858 ps.

Tried on the same database:

* Setup repair of the tree stage's database, five passes at 5 threads: 1,001 s, WNS −137.5 to −130.1 ps, TNS −79.2 to −34.0 ns. The loop's logic does not shorten by resizing.
* The tree built with ``-sink_clustering_size 16 -sink_clustering_max_diameter 40 -balance_levels -obstruction_aware``: spine registers 730 to 855 ps instead of 720 to 858 ps. No gain, and not kept.

Two fixes were taken. In the RTL (commit c27af8e), the input buffer's field queue applies each dequeue one cycle later and its head is read through a multiplexer on the registered dequeue, so the loop ends at the dequeue register instead of running on through the queue's shift logic. Nothing changes at any port (see Crossbar in the specification). In the flow (commit 7946b80), the crossbar's 2,088 ungated registers get a clock branch of their own, as the north strip does, so that the loop's two ends share a long trunk. On top-r5's placement the branch alone took the worst endpoint at the tree stage from −128.1 to −97.1 ps, with the effective skew of that path down from about 101 to 43 ps.

Other findings of the run, fixed in the flow: the TAP registers' set and reset pins shared one tie cell (1.4 ns of slew at global route), so each tie load now gets its own tie at repair, and the global route stage writes its worst paths.

Not run on top-r5: detailed route, extraction, sign-off.

Runs top-r6 and top-r7
----------------------

top-r6 is the same trial on the RTL of commit c27af8e with both fixes, at 6 to 8 threads. top-r7 took top-r6's synthesis and the north strip made 5.94 um taller than the south one instead of 3.24 um (commit 75ca1bf), from the floorplan on.

.. list-table::
   :header-rows: 1

   * - stage
     - top-r5
     - top-r6
     - top-r7
   * - cells without buffers and ties
     - 53,536
     - 49,763
     - 49,763
   * - detailed placement, ideal clocks
     - −51.5 ps, TNS −8.8 ns
     - −66.8 ps, TNS −0.39 ns
     - −33.2 ps, TNS −2.07 ns
   * - tree repair
     - −137.5 ps, TNS −79.2 ns, hold +9.9 ps
     - −69.7 ps, TNS −30.3 ns, hold +10.0 ps
     - −90.5 ps, TNS −45.9 ns, hold +9.8 ps
   * - branches: strip / crossbar / slices against the other registers
     - 790.5 / on the tree / 771.3 against 774 to 788 ps
     - 791.5 / 811.3 / 771.8 against 774 to 801 ps
     - 792.8 / 810.9 / 771.5 against 776 to 802 ps
   * - global route
     - no overflow, −258.1 ps after repair
     - stopped with 5 overflowing edges (M4 3, M6 2)
     - no overflow in the first pass (21.0% of the resources used), setup −309.3 ps and hold −112.4 ps on the router's parasitics before repair

After the fixes the allocator loop is gone from the worst endpoints. On placement estimates after the tree, top-r6's 400 worst endpoints are 287 spine flit and 66 spine tag registers (the data path from an input buffer entry through the output multiplexer), then a few allocator registers and the BIST records that the TAP and AHB-Lite read across the die (``tap_result``, ``reg_bist_record``), at −69.7 ps and better. top-r7 has the same classes. The top's tree stage skips setup repair (flow/cts_repair.tcl), so these are left to the ECO stage's repair, which was not reached.

top-r7's global route then repaired 287 nets for slew and found 6,907 hold endpoints, worst −112.4 ps at a crossbar entry's scan input (``u_xbar.gen_input[2].u_input.entry_flit[24]/SI``), where the gated entries, still on the tree builder's tree, meet the crossbar's own branch. Hold repair was still running when the runs of this pass ended, so top-r7 has no repaired global-route figure. The gated entries should hang on the crossbar's branch as well.

top-r6's global route left one congested spot, at (169.3, 322.1 um) on the west end of the north strip, where a net from a spine buffer to an inverter of the port registers found no horizontal track beside the packed registers (capacity 0, usage 1). The strip then held 1,424 fixed registers in 20 rows over the two middle slices, with their port buffers, the strip's clock branch and repair buffers. top-r7 gives it 10 more rows (the registers now fill 30 rows), within the die-area goal.

Clock branches on routed wires (runs top-r7 and top-r8)
-------------------------------------------------------

top-r7's global route was run again on its tree-repaired database, without repair, to read the 6,907 hold misses. They were all at the crossbar's input entries, which the RTL gates by entry, and whose gates were still on the tree builder's tree. At FF on the router's parasitics:

.. code-block:: text

   launch  u_xbar.gen_output[6].u_output.spine_flit[121]  crossbar branch   509.6 ps
   capture u_xbar.gen_input[2].u_input.entry_flit[24]/SI  tree, gated       661.7 ps
       clkbuf_leaf_3_core_clk      81.7 ps  (49.8 ps on placement estimates), 5 loads over 171 x 7 um
       gen_entry[0].u_clock_gate   87.4 ps  (39.5 ps)
   slack -112.4 ps

The tree builder hangs the 64 entry gates on leaves that run up to 171 um, and the router's wires on such nets are twice as slow as the estimate the tree was balanced on. Our own branches are mostly compact delay chains and slow far less. Measured on the router's parasitics at SS, the tree's registers came at 959.2 ps, the slices' branch at 890.6 ps, the strip at 841.9 ps and the crossbar at 811.3 ps, against 802, 771.5, 792.8 and 810.9 ps at the tree stage. The same report showed a second fault of the crossbar branch. It split its 2,128 registers by count down to 16 a leaf, so a group of 17 got one level more than a group of 16. After the tree, the worst setup path (−90.5 ps, ``shift_pending`` into ``spine_flit[132]``) ran through 8 levels at launch and 7 at capture, 111 ps apart.

Fixes, in commits 59827ac and f637ecd:

* A branch's gated registers leave the tree with their gates. Each gate gets a tree of its own for its registers, is a sink of the branch, and is then hung on the branch net whose arrival plus the gate's insertion (209 to 252 ps) comes closest to the branch's other registers.
* Every leaf of a branch lies at the same depth, with a repeater every 40 um instead of 80, and leaves that still come early get small buffers ahead of them, up to the latest leaf.
* The global route stage measures each branch against the tree's registers on the router's parasitics and adds delay at the branch's root (flow/branch_balance.tcl), and the ECO does the same on extracted parasitics. A first version routed its buffers in a round of its own and overshot by 110 ps, after which ``repair_design`` stopped with EST-0104. The buffers now go in within the repairs' incremental route.

top-r8 took top-r7's placement (commit 75ca1bf's settings) through these stages at 6 threads, with slice-route-3's views.

.. list-table::
   :header-rows: 1

   * - tree stage
     - top-r7
     - top-r8
   * - crossbar branch
     - 2,128 ungated registers, leaves by count
     - 2,128 ungated registers and 64 gates (11,264 gated registers), 256 leaves at depth 8, 444 padding buffers, leaves 603 to 633 ps
   * - gated against ungated crossbar registers
     - on the tree, 150 ps late at global route (FF)
     - 688.7 ps against 689.7 ps
   * - strip branch
     - 792.8 ps
     - 128 leaves within 2.5 ps
   * - worst setup after the tree, placement estimates
     - −90.5 ps, TNS −45.9 ns
     - −91.7 ps, TNS −63.4 ns
   * - hold after the tree, func
     - +9.8 ps
     - +9.9 ps, 1,271 hold buffers

top-r8's first attempt built the tree without the 40 um repeaters and the padding, and its tree stage tried setup repair at the top with five passes (commit 59827ac). That repair, of every failing endpoint with 40 ps of margin, ran 27 minutes without reporting a pass and was stopped, as in top-route (see the probe below for a narrower repair that finishes). On that attempt's tree the worst setup paths were the crossbar's data path into the spine registers, where unequal wires at the branch's upper levels left 148 ps between two leaves of the same depth (the reason for the padding), the entry gates' enables from the slices' ``warp_valid`` (−122 ps through an unsized ``INVx1`` of 167 ps and a gate setup of 111 ps), and the BIST records across the die. All are left to the ECO's setup repair.

Global route of top-r8, with and without the branch delays
----------------------------------------------------------

top-r8's global route, with flow/global_route.tcl measuring the branches on the router's parasitics, found the tree builder's registers at 991.3 ps at SS, and the slices' branch (with their insertion) at 901.2 ps, the strip at 884.6 ps and the crossbar at 962.0 ps. Three ways of adding the delay within that session failed: buffers routed in a round of their own overshot (110 ps more than their own delay on the crossbar) and left ``repair_design`` with ``EST-0104 inconsistent parasitics state``; buffers added within the repairs' incremental route stopped with the same error at once; the resizer's ``insert_buffer`` crashed with a floating-point exception in the detailed placer (``dpl::Opendp::pointOffMacro``); and a second ``global_route`` in the same session left pins without a route (``EST-0026``) and ``EST-0104`` again. Without delays, the repair found 693 slew misses and 6,773 hold endpoints (worst −54.4 ps), and was stopped while it repaired hold.

top-r8b is the same database with the measured delays (4 buffers at the slices' branch root, 5 at the strip's, 1 at the crossbar's) added in a new session before the route, which is what the global route stage now does in two sessions (commit 538bb6e).

.. list-table::
   :header-rows: 1

   * - global route, SS and FF, router's parasitics
     - top-r8
     - top-r8b
   * - slices' branch / strip / crossbar against the tree's registers
     - −90.1 / −106.7 / −29.3 ps
     - +35.5 / +17.6 / −14.4 ps
   * - setup before repair
     - −740.1 ps
     - −288.7 ps
   * - hold before repair
     - −54.4 ps
     - −37.9 ps
   * - slew misses repaired
     - 693 pins (1,051 buffers)
     - 282 pins (359 buffers)
   * - hold endpoints repaired
     - 6,773, stopped
     - 1,397 (1,334 hold buffers), then none
   * - after repair, func
     - not reached
     - setup −263.9 ps, TNS −240.2 ns; hold −5.2 ps; 46 pins over the slew limit, worst 509 ps on one BUFx8 net of 6 loads (not traced)
   * - run time
     - stopped after about 50 minutes at 8 threads
     - 32 minutes at 6 threads

The delays bring the branches within 36 ps of the tree's registers and cut the hold work by a factor of five. Each added buffer counted about 38 ps at the slices' and the strip's roots, not the 23 ps of the tree stage's estimate, so those two overshot. The setup misses are the top's real problem now. The worst path runs from an input buffer's ``shift_pending`` register (957.2 ps) into a spine register (814.6 ps): the crossbar's own leaves, within 29 ps of each other on placement estimates, are 143 ps apart on the router's wires, because the upper levels of the branch are long wires and the padding buffers are compact. The data path itself is 1,059 ps with unsized cells (a ``BUFx4f`` of 158 ps on 11 loads, an ``OA211x2`` of 133 ps), since no stage of the top has repaired setup yet. Of the 300 worst endpoints, 270 are spine registers; the rest are the BIST records, the entry gates' enables and a few allocator registers.

Detailed routing was not started: setup is far from met, and an ECO cannot be expected to recover 264 ps and 240 ns of TNS. What the next pass needs, from this run:

* setup repair before detailed routing at the top. A verbose probe on top-r8's tree database (``repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 3`` at 8 threads) finished in 6.6 minutes and took it from −91.7 to −79.1 ps and TNS −63.4 to −39.1 ns, with 2,201 cells resized (1,821 of them to the faster threshold), 107 buffers inserted and 97 removed. The earlier stalls were repairs of every failing endpoint with margin, so the tree stage now runs this narrower repair at the top;
* the crossbar's leaves evened out on the router's parasitics, as the branches now are, or upper levels of the branch that wires cannot skew (shorter hops on the upper layers);
* a look at the 46 slew misses left after repair.

Leaf padding on the router's parasitics (run top-r8c)
------------------------------------------------------

Commit 148c101 let the measuring session of the global route stage also pad each own branch's early leaves up to its latest leaf, give the branch's clock gates the leaves' mean shift, and allow for that shift in the root delay. top-r8c ran both sessions on top-r8's tree database. The measuring session found the crossbar's 256 leaves between 932.4 and 986.8 ps at SS (54 ps; the 143 ps of top-r8b's worst path is that spread with the 5% derate on the branch below its root), with a pad step of 26.6 ps, and asked for 183 pads, one more buffer on each of the 64 gates and no crossbar root delay.

.. list-table::
   :header-rows: 1

   * - global route, before repair
     - top-r8b (root delays)
     - top-r8c (root delays and leaf pads)
   * - slices' branch / strip / crossbar against the tree's registers
     - +35.5 / +17.6 / −14.4 ps
     - +30.3 / +33.3 / −21.8 ps
   * - setup
     - −288.7 ps
     - −288.8 ps
   * - hold
     - −37.9 ps
     - −40.1 ps
   * - hold endpoints for repair
     - 1,397
     - 1,805

The pads changed nothing at the worst setup path and gave the hold repair more work, so commit 148c101 was reverted. What separates the crossbar's two ends is the derate on some 500 ps of branch below the common point, not the leaves' own spread, and only a shorter branch below its root, or a path with less logic, reduces it. top-r8c was still repairing hold when this pass ended, and its repaired figures were not taken.

Registered crossbar heads (run top-r9)
--------------------------------------

top-r8b's worst path started at an input buffer's ``shift_pending`` register and ran through the head multiplexer, the SE compare, the allocator and the output multiplexer into a spine register. Commit 67f0f44 registers, in each input buffer, the head that the allocators see: its valid and tail bits, a decoded request for each SE, and the one-hot select into the ring, each loaded with the head of the next cycle. The ports do not change: a unit run of 400,000 cycles of random traffic with core resets (986,745 flits) matched the crossbar of commit c0253ea at every output and every cycle, and failed at once with a fault planted in the head-valid register's input. The top's bench, coverage and mutants passed on it (``signoff run signoff/vbc_top.toml --only lock,design,bench,coverage,mutants``: bench 17 of 17, mutants with the same two survivors as before). Commit 16ae5b8 also repeats the global route stage's electrical repair, up to two rounds, on the router's parasitics of the repaired nets.

top-r9 ran stages 1 to 13 by hand, each flow script in turn as for top-r8, at 6 threads on the sources of commit 16ae5b8, with slice-route-5's views.

.. list-table::
   :header-rows: 1

   * - stage
     - top-r8b
     - top-r9
   * - cells without buffers and ties at synthesis
     - 49,763
     - 49,262
   * - after the tree, before repair (placement estimates)
     - −91.7 ps (probe on top-r8's tree)
     - −109.5 ps
   * - after the tree stage's narrow setup repair and hold repair
     - −79.1 ps, TNS −39.1 ns (probe)
     - −40.9 ps, TNS −0.51 ns; hold +10.0 ps
   * - global route (second session), before repair
     - −288.7 ps
     - −262.3 ps, no overflow
   * - slew or capacitance misses after the first repair / after the second
     - 46 left
     - 19 / 14, all on the crossbar's entry gates' clock pins
   * - after repair, func
     - −263.9 ps, TNS −240.2 ns; hold −5.2 ps
     - −194.7 ps, TNS −73.7 ns; hold −8.6 ps (BIST free), +9.3 ps in shift
   * - global route time
     - 32 minutes
     - 19.5 minutes for the measuring session (47 of 50 overflow iterations), 4 for the second, and the repairs

With the heads registered, the tree stage's narrow repair reaches −40.9 ps and a TNS of half a nanosecond, where top-r8's probe ended at −79.1 ps and 39 ns. The router's wires then take 154 ps back. The worst path is now the allocator loop itself: from an input's ``head_request`` register through the round-robin grant, the send and the OR of the outputs' dequeues, into the dequeue multiplexer of another ``head_request`` register (1,011 ps of data path on the router's parasitics, 15 levels, cells sized for placement's shorter wires, such as an ``AOI211x1`` of 103 ps with 229 ps of slew). Its two ends, in one input buffer, are 121 ps apart with the derate (936.6 and 815.1 ps), 50.6 ps of which the common path gives back. Of the 300 worst endpoints, 119 are spine flit registers, 56 ``head_request`` registers, 45 BIST record registers read over AHB-Lite, 19 TAP result registers and 19 pixel skid registers; the 300th is at −79.8 ps. The control registers of the loop placed themselves at the crossbar's centre (the ``head_request`` registers at x 286 to 350 um beside the allocators at x 276 to 323 um), so the loop is long in logic rather than in wire.

The 14 remaining slew misses are the clock pins of the entry gates of inputs 0 and 3, 342 to 361 ps: the tree stage hangs each gate on a net higher up its branch by the gate's insertion, and at the crossbar's two ends that net runs 100 um or more to the gates.

Fixes from this run, in commit bbcb830: the send of a free output no longer waits for its grant (an input requests only with a valid head), and each input decodes the requests of its first two queue places before the dequeue selects one, so the loop loses its grant-to-valid leg and the SE compare; the ports do not change (the unit run again, at four seeds). A gate hung higher up reaches its net through repeaters every 40 um, counted in the choice of net. The top's global route stage repairs setup narrowly before hold, as its tree stage does.

A shorter allocator loop, routed in detail (run top-r10)
--------------------------------------------------------

top-r10 ran stages 1 to 14 by hand, each flow script in turn, on the sources of commit bbcb830 with slice-route-5's views: 6 threads to global route, 8 for the detailed route. Its RTL has the shorter allocator loop (a free output sends without waiting for its grant; each input decodes the requests of its first two queue places before the dequeue picks one), its tree hangs the crossbar's entry gates through repeaters, and its global route stage repairs setup narrowly.

.. list-table::
   :header-rows: 1

   * - stage
     - top-r9
     - top-r10
   * - after the tree stage's repairs (placement estimates)
     - −40.9 ps, TNS −0.51 ns, hold +10.0 ps
     - −33.1 ps, TNS −0.31 ns, hold +6.7 ps
   * - crossbar's gated against ungated registers at the tree stage
     - 680.0 against 689.9 ps
     - 709.6 against 693.7 ps
   * - global route, before repair (second session)
     - −262.3 ps
     - −153.5 ps
   * - slew or capacitance misses after repair
     - 14 (entry gates' clock pins)
     - 55 in the first round, none after it
   * - after repair, func
     - −194.7 ps, TNS −73.7 ns, hold −8.6 ps
     - −67.5 ps, TNS −5.1 ns, hold +7.6 ps, shift hold +9.2 ps
   * - global route stage time
     - 
     - 24.6 minutes (3.8 and 4.5 minutes of routing in its two sessions)
   * - detailed route
     - not run
     - 0 violations after 22 iterations, 88.7 minutes at 8 threads, 26 GB at its peak
   * - routed and extracted (the ECO's repair, before any change)
     - 
     - −117.6 ps, 1,163 endpoints, TNS −22.8 ns

At global route, 153 of the 300 worst endpoints were pixel skid registers (``gen_pixel[*].u_skid.out_data``), 81 spine flit registers and 13 spine tag registers; the allocator loop's ``head_request`` registers had dropped to 4. The skids are port registers with a 425 ps input budget from the mean clock arrival, and they sat on the tree builder's tree, which clocked ``gen_pixel[2]``'s at 703.8 ps (with the early derate) against the 876.3 ps of the budget's reference; the path from ``pix_data[275]`` ran 162.7 ps on one repeater of the wire from the south edge to the spine. Commit 576cd9e gives the skids a clock branch of their own (run top-r11 below).

top-r10 was the first top with the register stages to be routed in detail. The ECO's repair and route (stage 15) were not run on it, for lack of time in the pass: the threshold ECO (stage 16) was run straight on the routed database, with ``15_eco.odb`` a copy of ``14_detail_route.odb`` and ``eco.spef`` from the ECO's own extraction session. Its first choice failed the stage's own check, which is what the check is for: the resizer had turned a hold buffer (``HB4xp67_R``, whose LVT twin is barred from repair) into a ``BUFx4_L`` of the same footprint. The stage now holds the cells of barred masters (commit 19b0b73), and chose 1,642 swaps, which took the resizer's figure from −117.6 to −64.4 ps and the failing endpoints from 1,163 to 143, the worst a pixel skid register.

The pixel skids on a branch of their own (run top-r11)
------------------------------------------------------

top-r11 took top-r10's placement (commit bbcb830) through the tree and global route stages again at 4 threads, with commit 576cd9e's pixel skid branch.

* Tree stage: the skid branch has 256 leaves at equal depth (791.8 to 823.9 ps after 247 padding buffers) and came at 808.5 ps against the other registers' 808.7 ps, with no delay at its root. After the tree stage's repairs, −32.5 ps with a TNS of −0.15 ns.
* Global route, measuring session: with the skids gone from the tree builder's tree, the ~1,200 registers still on it sit farther apart, and their mean came at 983.9 ps on the router's parasitics (921.5 ps in top-r10). Every branch was then 6 or 7 delay buffers early, and got them; the whole clock is some 60 ps longer.
* After repair: −128.2 ps, TNS −12.4 ns, hold −21.8 ps (BIST free), against top-r10's −67.5 ps and +7.6 ps. The worst are the skids again, now through hold buffers: from ``pix_data[743]`` an ``HB4xp67`` of 106 ps, the port's ``BUFx2``, and a second ``HB4xp67`` that drives the wire from the south edge to the spine (268.8 ps), into ``gen_pixel[5].u_skid.held_data[103]`` (−122.5 ps). The pixel inputs' minimum input delay is 0 from the mean arrival, so a skid at the mean needs hold delay, and the hold repair put it ahead of the long wire.

So a branch at the mean arrival does not settle the skids by itself. What the next pass needs, from these two runs: the hold delay of the pixel inputs placed beside the skids, after the wire (or a pixel minimum input delay that the interface can promise), and a tree builder's tree that does not grow slower when its largest groups leave it, for instance by measuring the branches against the slices' registers rather than the few that remain on it. Detailed routing was not started on top-r11.

One reference for every branch (run top-r12)
--------------------------------------------

top-r12 ran stages 1 to 13 by hand at 6 threads on the RTL of commit 2b816a2, with slice-route-6's views and these flow changes over top-r11:

* The pixel skids' branch is clocked 25 ps ahead of the reference (``branch_offsets`` in flow/vbc_top.tcl), within the port-skew limit, so that the pixel inputs take their hold from the clock and not from buffers ahead of the wire.
* Every group (the tree builder's registers, the slices with their insertion, the skids, the north strip and the crossbar) is measured against one reference, the earliest arrival that the latest group can reach by giving back its own delay buffers, and the balance runs at the tree stage's repair as well as at global route (flow/branch_balance.tcl).
* A clock net of the tree builder whose register pins span more than 100 um is split into parts of at most 50 um, each behind a buffer of its own. signoff-top-3's 135.3 ps of clock-pin slew around ``core_addr`` came from one such net, ``clknet_3_6_0_hclk``, which drove 11 registers over 191 um.

.. list-table::
   :header-rows: 1

   * - stage
     - top-r10
     - top-r12
   * - tree stage
     - 
     - 3 wide nets split into 12 buffers; slices at 763.0 ps with 239.4 ps of insertion; skid branch 820.0 ps against 792.6 ps for the other registers
   * - after the tree stage's repairs (placement estimates)
     - −33.1 ps, TNS −0.31 ns, hold +6.7 ps
     - −96.7 ps, TNS −1.52 ns, hold +7.7 ps (−32.4 ps with BIST and shift free)
   * - branch balance at global route, measuring session
     - 
     - tree 933.1, skids 873.8, slices 896.0, strip 894.9, crossbar 957.6 ps
   * - global route, before repair (second session)
     - −153.5 ps
     - −169.5 ps, 1,460 endpoints
   * - after repair, func
     - −67.5 ps, TNS −5.1 ns, hold +7.6 ps
     - −140.0 ps, TNS −12.24 ns, hold −19.5 ps (BIST free), shift hold +9.6 ps
   * - slew or capacitance misses after repair
     - none
     - 65, then 4, then none
   * - global route stage time
     - 24.6 minutes
     - 38.2 minutes

The branches ended within 25 ps of each other at global route (tree 971.1, skids 961.5 against a target of 964.2, slices 989.2, strip 980.2, crossbar 979.4 ps), but the reference had followed the crossbar, the group that the router slows most, and the whole clock came some 50 ps later than in top-r10. With 5% OCV on each side, the paths between branches lose about a tenth of that latency.

Of the 300 worst endpoints, 171 were crossbar outputs (``spine_flit``, ``spine_tag``), 35 ``reg_bist_record``, 31 the TAP's ``tap_result``, 24 in the tile distributor, 19 pixel skids and 12 crossbar inputs; the rest were the slices' BIST start, busy, done and fail.

* ``reg_bist_record[35]`` (−140.0 ps): slice 7's ``bist_record`` leaves 580 ps after the slice's clock pin (its timing view), and 453 ps of top wire and the record multiplexer across the slices follow.
* ``gen_pixel[3].u_skid.out_data[90]`` (−88.6 ps): the wire from the south edge runs 192 um on M2 and M3 and takes 184 ps, and the skid's clock came at 834.7 ps (early derate) against the reference's 970.5 ps.
* A crossbar output's ``head_select`` to ``spine_flit`` (−80.5 ps): an INVx1 after a long wire takes 145 ps, and after reconvergence the leaves inside the crossbar's branch differ by 67 ps.
* The tile distributor's divider path (−47 ps) has 16 levels of logic.

2,690 hold cells were placed, 436 of them on the pixel ports' nets, so the 25 ps offset does not cover the pixel inputs' hold at FF. Detailed routing was not started.

Two runs that followed, a global route of top-r12's tree stage with resistance-aware layer assignment for the 10% of nets with the worst slack (top-r12b), and the ECO's repair and route (stage 15) on top-r10's routed database (top-r10e), were cut off when their machine was replaced, and left no figures.

Leaf size and hop spacing of our own branches (runs top-e1 to top-e3)
---------------------------------------------------------------------

These three runs were made while the slice was being built again, so they used early views of the placed slice, in a scratch copy whose clock pin was given 2 fF in place of the whole unbuffered clock net (4,769 fF) and whose clock tree path was set to slice-route-6's 239.4 ps. Their slice arcs have ideal clocks, so only the top's own paths and its clock tree are judged from them. All three ran at commit db2cd2e, top-e1 at 6 threads through global route, top-e2 and top-e3 from top-e1's placement through the tree stage (top-e2 also through its repair) at 4 and 2 threads.

.. list-table::
   :header-rows: 1

   * - tree stage
     - top-e1: leaves of 16, hops every 40 um
     - top-e2: skids 33, crossbar 36
     - top-e3: as top-e2, hops every 80 um
   * - skid branch: leaves, padding, arrivals
     - 256, 325, 795.3 to 827.5 ps
     - 64, 50, 738.5 to 764.3 ps
     - 64, 53, 672.0 to 697.9 ps
   * - crossbar branch: leaves, padding, arrivals
     - 256, 362, 606.0 to 644.7 ps
     - 64, 87, 565.0 to 602.6 ps
     - 64, 62, 534.2 to 565.5 ps
   * - reference of the tree stage's balance
     - 838.1 ps, set by the skids
     - 784.3 ps, set by the skids and the slices (781.0 ps)
     - 

The skids' 2,072 registers are just over 16 times 128, so leaves of 16 gave them 8 levels, and the branch, which spans the die, came 48 ps after the other registers where its target is 25 ps ahead. Every other branch then had to wait for it. Leaves of 33 give 6 levels, and repeaters every 80 um, as on the block branch, bring the skids' leaves another 66 ps earlier, so that they now get delay buffers at their root, which the later balances can give back. The crossbar's leaves of 36 likewise give 6 levels.

At global route top-e1 read −58.8 ps before repair and −72.8 ps after it (TNS −2.45 ns, hold −1.1 ps), with resistance-aware layer assignment on the worst 10% of nets. Its branches measured within 37 ps of each other on the router's parasitics (790.7 to 827.9 ps), against 84 ps in top-r12. Of the 300 worst endpoints 186 were ``spine_flit`` and 48 ``spine_tag``. The worst path runs inside one crossbar input, from ``head_request[0]`` through the allocator to ``head_select[0]`` (795 ps of logic): its launch and capture clocks part 511 ps down the tree, so the derate costs 26 ps on the 264 ps after the split, and the narrow repair left a NAND2x1 driving 15.4 fF with 200 ps of slew.

BIST returns registered, shorter branches, layers by resistance (runs top-r13 and top-r13i)
-------------------------------------------------------------------------------------------

top-r13 ran stages 1 to 13 by hand at 6 threads on the sources of commit 58aaac8: the BIST returns registered at the slices (commit bae737f, runs/top_bist_status.rst), leaves of 33 skids and 36 crossbar registers with repeaters every 80 um, and resistance-aware layer assignment for the worst 10% of nets. The slice was being built again, so top-r13 used scratch views of slice-route-7 written from its detailed route and the ECO's extraction, before the ECO (the same outline and pins as the final views; its clock tree path reads 278.4 ps at SS). top-r13i took top-r13's tree stage and branch measure through the global route stage again at 8 threads, with the incremental routes after repair given the same options (commit 0b63874).

.. list-table::
   :header-rows: 1

   * - stage
     - top-r12
     - top-r13
     - top-r13i
   * - tree stage
     - skids 256 leaves, 8 levels
     - skids 64 leaves (663.9 to 690.6 ps), crossbar 64 (528.0 to 553.4 ps), strip 128; 4 wide nets split
     - as top-r13
   * - after the tree stage's repairs (placement estimates)
     - −96.7 ps, TNS −1.52 ns
     - −19.1 ps, TNS −0.10 ns, hold −6.8 ps
     - as top-r13
   * - branches on the router's parasitics, measuring session
     - 873.8 to 957.6 ps
     - 751.8 to 809.8 ps
     - as top-r13
   * - global route, before repair
     - −169.5 ps
     - −107.6 ps
     - −107.6 ps
   * - after the setup repair
     - 
     - −83.6 ps
     - −83.6 ps
   * - slew or capacitance misses in the rounds after repair
     - 65, 4, 0
     - 113, 26, then 8 left
     - 20, 8, then 8 left
   * - after repair, func
     - −140.0 ps, TNS −12.24 ns, hold −19.5 ps
     - −231.1 ps, TNS −17.19 ns, hold −11.1 ps
     - −30.2 ps, TNS −0.83 ns, hold −0.4 ps, shift hold −0.4 ps
   * - branches at the end
     - 961.5 to 989.2 ps
     - 751.1 to 772.2 ps
     - 
   * - global route stage time
     - 38.2 minutes
     - 67 minutes (two sessions at 6 threads)
     - 40.5 minutes (second session only, 8 threads)

The BIST returns have left the worst paths: after the tree stage they no longer appear, and at global route 12 ``reg_bist_record`` endpoints remain among the 300 worst, 7 of them failing, against 74 BIST endpoints in top-r12. The shorter skid and crossbar trees moved the reference from the skids to the strip and the slices, and the whole clock came about 200 ps shorter than in top-r12 on the router's wires.

In top-r13 the repair itself was sound (−107.6 to −83.6 ps), but the incremental route that followed took the design to −231.1 ps: the nets that the repair had touched were routed again without the options of the main route. A run of the same stage without resistance-aware layer assignment at all (top-r13n) read −350.7 ps before repair and was stopped there. With the options on the incremental routes as well (top-r13i) the stage ended at −30.2 ps, the best top at global route so far (top-r10: −67.5 ps).

Of top-r13i's 300 worst endpoints 137 fail. 116 are ``spine_flit`` (54 failing) and 22 ``spine_tag`` (8), 78 the skids' ``out_data`` (43) and 48 their ``held_data`` (18), and 12 ``reg_bist_record`` (7). The worst path runs from crossbar input 2's ``head_request[0]`` through the allocator and output 0's multiplexer into ``spine_flit[42]``, 851 ps of data. Its launch clock comes at 737.1 ps and its capture clock at 614.6 ps with their derates, about 702 and 647 ps without, so within the crossbar's own branch these two registers are still clocked some 55 ps apart, and the reconvergence credit (46.6 ps) returns only part of the derate.

A third run of the same stage with resistance-aware assignment for the worst 30% of nets (top-r13p, otherwise as top-r13i) read −108.9 ps before repair and −63.6 ps after it (TNS −1.13 ns, hold +2.3 ps), so the flow keeps 10%.

One net keeps 8 slew misses (695 ps against 320 ps): slice 4's ``in_flit[143]`` output runs 226 um on M2 to the eight entries of crossbar input 4, and the electrical rounds do not buffer it. Its cause was not traced. Detailed routing was not started on top-r13i, for lack of time in the pass.

The current flow from synthesis, and the crossbar's clock halves (runs top-r14 and top-r15)
------------------------------------------------------------------------------------------

top-r14 ran stages 1 to 13 by hand at 8 threads on the sources of commit ecf8de2 (the flow of top-r13i, with the ECO route's incremental routes given the same options), in a checkout of its own, from synthesis, on the final views of slice-route-7 (the views that signoff-slice-9 judged). Its detailed route ran at 11 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - top-r14
   * - synthesis to detailed placement (1 to 9)
     - 10.4 minutes
   * - tree stage
     - 19.6 minutes; crossbar leaves 549.4 to 575.5 ps; ungated registers 632.5 ps, gated 679.2 ps
   * - scan stitching, tree repair
     - 12.1 minutes; −1.7 ps, TNS −2.1 ps, hold +8.6 ps (placement estimates)
   * - branch measure (router's parasitics)
     - 18.5 minutes; tree 832.4, skid 796.5, block 811.7, strip 803.9, crossbar 851.6 ps
   * - global route, before repair
     - −56.4 ps, hold −35.9 ps; no overflow (38 minutes of routing)
   * - slew or capacitance misses in the rounds after repair
     - 31, 8, then 8 left
   * - after repair, func
     - −13.2 ps, TNS −86.5 ps, hold −24.7 ps (shift hold −24.7 ps)
   * - global route stage time
     - 78.5 minutes (second session)

Setup after repair is the best at global route so far (top-r13i: −30.2 ps, TNS −0.83 ns), hold is worse (top-r13i: −0.4 ps). The 8 slew misses are again the eight entries of crossbar input 4 on slice 4's ``in_flit[143]``. That bit is a constant: the slice drives it from a tie cell, so the slice's views carry no timing arc for its pin, and the resizer leaves the net unbuffered over 220 um of M2. The top's RTL now sets the bit to zero at the crossbar's inputs (runs/runs.rst, RTL freeze); top-r14 was built before that change.

A reading of top-r14's tree repair (placement estimates) traced the crossbar's worst paths to its clock. Its worst path ran from ``gen_input[1]``'s ``head_request[4]`` to ``gen_output[4]``'s ``spine_flit[53]`` (−28.1 ps at that stage), two ungated registers whose clocks part below the branch's root buffer and reach them at 906.4 ps and, early, 761.9 ps, some 48 ps apart without the derates. The 64 clock gates had been hung on the branch's own nets by their insertion, and 46 of them, each through a BUFx12 repeater, hung on the root buffer's net. Measured at the tree repair, the ungated registers lay at 846.7 to 919.5 ps and the gated ones at 854.3 to 1046.0 ps (means 892 to 982 ps by half of the branch).

Commit 8616c4d (flow/cts.tcl) builds a branch with clock gates as two halves below a common root: a tree of the ungated registers, and a trunk whose leaves feed the gates. Each gate is padded to the latest gate's registers, and the two halves are balanced against each other by delay buffers ahead of the earlier half, on measured arrivals. top-r15 took top-r14's detailed placement through the tree stage and its repair with the change (at 4 threads):

* tree stage: the gates' registers came at 663.1 to 763.8 ps, and 187 padding buffers evened them; the ungated half then lay 170 ps ahead of the gated one and took 7 delay buffers, after which the halves stood at 755.9 and 760.1 ps;
* tree repair: the crossbar's ungated registers lay at 892.0 to 926.6 ps and its gated ones at 910.9 to 959.7 ps, so the whole branch spans 68 ps, against 200 ps in top-r14; setup −0.3 ps, TNS −0.6 ps, hold +9.8 ps (top-r14: −1.7 ps, −2.1 ps, +8.6 ps).

top-r15's global route was stopped in its measuring session, at 4 threads, to leave the cores to top-r14's sign-off steps, so the change is judged at the tree stage's placement estimates only. The gates' own insertion (about 170 ps more than the ungated half's) is why hanging them by height could not work: even at the root they came late.

top-r14 routed in detail, extracted, and the threshold ECO alone (runs top-r14e and top-r14d)
--------------------------------------------------------------------------------------------

top-r14's detailed route ran at 11 threads for 129.4 minutes (28.3 GB at its peak). After the first iterations (47,058, 14,038, 13,173 and 1,780 violations) it kept one violation through its last 40 iterations: an M6 spacing between ``gen_slice[1].u_slice`` and net27879 at (326.4, 281.7 um), again at a slice's edge on M6 like signoff-top-2's short. Antennas: none. The ECO's repair and route (stage 15) were not run, for lack of time in the pass; from the routed database two variants were taken by hand in the same checkout:

* top-r14e: the final stage straight on the detailed route (6 minutes at 4 threads), and GDS. Setup −121.3 ps, TNS −37.96 ns, hold −27.3 ps in the final stage's report. Of the 300 worst endpoints all fail: 175 ``spine_flit``, 42 ``spine_tag``, 72 pixel skid ``out_data``, 7 ``port_credit``, 2 skid ``full``, one ``held_data`` and one ``reg_bist_record``. signoff-top-4 judged this layout (runs/signoff_runs.rst).
* top-r14d: extraction, the threshold ECO (1,969 swaps, setup −121.3 to −68.3 ps, hold unchanged at −27.3 ps, 70,899 routed nets kept) and the final stage: setup −68.5 ps, TNS −1.29 ns, hold −27.3 ps.

So the routed top reads about 108 ps worse than global route (−13.2 ps), as top-r10 did (−67.5 to −117.6 ps). Two paths read on top-r14e's SPEF show where:

* ``pix_data[12]`` into ``gen_pixel[0].u_skid.out_data[12]`` (−123.2 ps): the input budget of 425 ps counts from the mean arrival of the core clock, which sign-off's SDC helper puts at a crossbar entry register clocked at 812.1 ps with the late derate, while the skid register is clocked at 650.6 ps with the early one. At global route the skid branch stood 30 ps ahead of the reference (771.9 against 801.4 ps), as its offset asks; routed, the gap is about 90 ps without the derates. The pixel wire itself, from the south edge through a BUFx12 and a BUFx3, takes 310 ps.
* ``gen_input[0]``'s ``entry_tag[141]`` into ``gen_output[0]``'s ``spine_tag[13]`` (−121.3 ps): a gated entry register clocked at 955.5 ps, against the capture at 667.4 ps early (50.2 ps of reconvergence credit), through 682 ps of logic and wire. The gated registers of the crossbar came late, as the tree repair of top-r14 had already shown (see above).

Both are clock arrivals that moved between the router's estimate and the routed wires. Stage 15 measures the branches again on the extracted parasitics and adds or gives back delay buffers before its repair (flow/eco.tcl with flow/branch_balance.tcl), and the crossbar's clock halves (commit 8616c4d) take away the gated registers' lateness at its source; neither was in top-r14d.

