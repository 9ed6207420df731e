Slice to GDS, first pass (run slice-route-1)
============================================

The first run of the slice through every stage to GDS. It started from the slice placed at commit 0bb37dd, that is the RTL before the table-write priority and the half alignment (commit a1e69f1), and several of its stages were run by hand while the clock-tree and repair scripts were still changing. The stage scripts as they now stand are in commit a2ddc6a. The figures below are therefore those of a slightly older RTL and of stage scripts close to the committed ones, not of any one commit, and a rerun from the current sources is the next step.

.. image:: vbc_slice_routed.png

The picture is of the third pass below. The twelve macros stand in one row along the north edge, back-to-back pairs with the list banks in the middle, and the logic fills the rows below them (orange: standard cells).

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 30 clock gates whose enables come from the bin-tail loop drive their registers directly, the other 515 gates get subtrees; SRAM clock pins hung on register leaves
   * - scan stitching
     - four chains of 2,585, 2,587, 2,587 and 2,584 elements (0.07% from the mean), a DLLx1 lockup latch at each scan output; wirelength +17%
   * - repair after the tree
     - setup −98.9 ps before and −64.0 ps after, TNS −4.15 ns; 12,167 um² of cells, 74% of the core
   * - global route
     - no overflow; setup −82.5 ps before repair and −158.9 ps after (TNS −31.7 ns), hold +5.6 ps
   * - detailed route
     - 29,810, 6,893, 6,271, 3 and 0 violations over five iterations, 52 minutes at 8 threads; no antenna violation
   * - final, extracted
     - setup −166.6 ps, TNS −32.6 ns, hold −5.6 ps; GDS 80.7 MB with the fakeram macros as empty cells (the platform has no layout for them)

``signoff run signoff/vbc_slice.toml --only timing`` on the final database gave SIGNOFF FAIL:

.. code-block:: text

   slack setup/func/SS fail -0.16662 ns (at least 0), u_write.write_macro[0]$_SDFFE_PN0P_/QN to u_link.group_q[55]$_DFF_P_/D; 1087 of 21755 endpoints miss, by 32.49 ns in all
   slack output_setup/func/SS fail -0.005405 ns (at least 0), scan_lockup_0_out/Q to scan_out[0]; 2 of 234 endpoints miss
   slack hold/func/FF fail -0.005204 ns (at least 0), tile_y[7] to u_input.coord_q[7]$_DFF_P_/D; 10 of 21755 endpoints miss
   clocks slew/func/TT fail 263.58 ps (at most 60), bin_state[125]$_DFF_P_/CLK; 628 of 10347 pins over
   electrical slew/func/SS fail 13 pins over; worst _35090_/A2 0.348 ns (at most 0.32)

Parasitics, corners, sdc, constrained and exceptions passed. The mean clock arrival is 397 ps at SS and the skew 195 ps.

Diagnosis
---------

Three causes stand out, none fixed yet.

* The clock gates of the per-bin material and head registers take their enable from the bin-tail loop. With a subtree of their own they are clocked about 170 ps ahead of the registers and their enables missed by 196 ps, so the run let 30 of them drive their registers directly. That halved the enable miss but left 628 register clock pins with a slew of up to 264 ps against 60 ps. Either the gated nets need buffering once the gates hang on the tree, or the enable must come from a register, which is an RTL change.
* Repair after global route made setup worse (−82.5 ps to −158.9 ps). It was not traced in this run; hold repair inserting delay on paths that also miss setup is the first suspect.
* Cells take 74% of the core after the tree, against 56% at the floorplan. The worst path (write stage to the link table's group register) runs across the core on long wires through small gates.

The ECO stage (``flow/eco.tcl``) was not run, so ``15_eco.odb`` is a copy of the routed database. No placement, routing, antenna, grid, equivalence, DRC or LVS check of sign-off has been run on this database.

Second pass from the current sources (run slice-route-2)
--------------------------------------------------------

The slice was built again with ``make LEVEL=vbc_slice final`` from the sources of commit a2ddc6a (the RTL is that of c570e58, unchanged since), from synthesis on, at 8 threads. Detailed routing took 48 minutes and ended with no violation. The ECO stage then repaired 1,310 cells on the extracted parasitics, but its detailed route of the touched nets reported 931,632 violations at 30% and was stopped (log kept outside the repository). The final database was therefore written from the routed database without the ECO, by ``flow/final.tcl`` and the GDS rule run by hand, because a later edit of ``flow/scan_stitch.tcl`` (which changes nothing at the slice) would otherwise have made ``make`` start again from the scan stage. The picture above is of this run.

.. list-table::
   :header-rows: 1

   * - stage
     - slice-route-1
     - slice-route-2
   * - setup after the tree and repair
     - −64.0 ps, TNS −4.15 ns
     - −76.8 ps, TNS −0.76 ns
   * - setup at global route, before and after repair
     - −82.5 and −158.9 ps
     - −242.3 and −170.8 ps
   * - router violations after detailed route
     - 0
     - 0
   * - setup, extracted
     - −166.6 ps, TNS −32.6 ns
     - −233.2 ps, TNS −42.8 ns
   * - hold at FF, extracted
     - −5.6 ps
     - −4.7 ps
   * - scan chains
     - 2,585 / 2,587 / 2,587 / 2,584
     - 2,590 / 2,590 / 2,594 / 2,590 (0.12% from the mean)
   * - SLVT share
     - 0%
     - 0% of 43,856 cells (38.2% LVT, 61.8% RVT)

Sign-off checks run on this database (``signoff run signoff/vbc_slice.toml --only ...``, each group in its own folder):

.. code-block:: text

   PASS  placement, grid, routing, macros; N/A antenna (the kit has no antenna rules)
   PASS  size, equiv, rtl, crossings; structure after the lockup latches were listed under [[allow]]
   PASS  parasitics, corners
   OPEN  slack        setup/func/SS -0.23319 ns, link_row[21]$_DFFE_PP_/QN to u_link.g_entry[343].u_gate/ENA; 1410 of 21797 endpoints miss
                      output_setup/func/SS -0.10004 ns, scan_lockup_0_out/Q to scan_out[0]
                      hold/func/FF -0.004719 ns, s2_state[31]$_DFFE_PP_/QN to bin_state[96]$_DFF_P_/D; 13 endpoints
   OPEN  electrical   slew/func/SS 218 pins over; worst _38794_/A2 0.8606 ns (at most 0.32)
   OPEN  clocks       slew/func/TT 351.93 ps (at most 60), bin_state[81]$_DFF_P_/CLK; 713 of 10368 pins over
                      port_skew/func/SS 0.085019 ns (at most 0.04715), scan_lockup_0_out/CLK
   PASS  sdc, constrained, exceptions

The worst setup path now ends at the enable of a link-table entry's clock gate. Those 512 gates are clocked ahead of their registers, so their enables lose the tree's insertion delay. Together with the per-bin gates of slice-route-1, the clock gates whose enables come from the S3 loop are the slice's main timing problem. The scan output misses its 350 ps budget by 100 ps from the falling-edge lockup latch. The gatesim, power, ir, drc and lvs checks were not run on this database.

Third pass, registers held by enable (run slice-route-3)
--------------------------------------------------------

The second pass pointed at the clock gates whose enables come from the bin-tail loop. Commit 681eafd replaced them in the RTL: the per-bin material, state, first-row and second-row registers and the 512 link-table entries now hold by enable on the common clock tree, which adds a multiplexer to each of about 5,800 flops and removes 528 clock gates. The crossbar entries and the emit table keep theirs, because their enables come early in the cycle. The same commit gave the ECO stage a whole new detailed route instead of one over the old wires, and repaired setup once more after legalization.

The run used the stage scripts of commit 681eafd, at 8 threads. Two small differences from that commit: global placement and the first repair ran before the scan-output false path was in the SDC, and the output lockup latches were still placed at the scan-output pins (``flow/scan_stitch.tcl`` of commit 0862a67 leaves them beside the last flop of the chain).

.. list-table::
   :header-rows: 1

   * - stage
     - slice-route-2
     - slice-route-3
   * - cells without buffers and ties at synthesis
     - 34,199 (sign-off's count)
     - 43,950 (the flow's count)
   * - placed, ideal clocks
     - +4.8 ps
     - +3.0 ps
   * - setup after the tree and repair
     - −76.8 ps
     - −20.1 ps
   * - setup at global route, after repair
     - −170.8 ps
     - −49.5 ps, TNS −4.76 ns, no overflow
   * - detailed route
     - 0 violations, 48 minutes
     - 28,319 to 0 violations in five iterations, 44 minutes
   * - setup, extracted, before the ECO
     - −233.2 ps
     - −61.9 ps, hold +5.8 ps
   * - ECO
     - its route failed
     - 316 new or resized cells, every wire routed again (0 violations), 54 minutes
   * - final, extracted
     - −233.2 ps, hold −4.7 ps
     - −24.3 ps, TNS −1.56 ns, hold +3.4 ps
   * - scan chains
     - 2,590 / 2,590 / 2,594 / 2,590
     - 2,590 / 2,588 / 2,590 / 2,596 (0.19%)
   * - cell area after routing
     - 
     - 12,790 um², 71% of the core

The die grew with the cells, from 153.1 x 111.8 um to 158.8 x 117.7 um, because the floorplan keeps the slice at 56% as the plan defines it. The worst path now ends at a link-table group register (``u_link.group_q``), the read of the table, rather than at a clock gate.

Fourth pass, frozen outline and new grid (run slice-route-4)
------------------------------------------------------------

The slice was built by ``make LEVEL=vbc_slice BUILD=build/slice_r4 final`` at 6 threads, from synthesis on, with the sources of commit a6fc67e: the outline taken as the frozen 158.76 x 117.72 um, the pixel ports budgeted 425 ps from the top's skid, the test controls released for every slew and hold repair, each tie load with its own tie, the M5 straps every 2.7 um, and the output lockup latches beside the last flop of their chain. Three later commits changed only the top's settings and flow files that the slice reads without effect (an empty list of clock branches), so ``make`` would now start the slice again from synthesis; the database is the one that sign-off judged. The views for the top were then written by ``flow/views.tcl``, one corner per session, by hand, because ``make views`` would have rebuilt the slice for those settings edits.

.. list-table::
   :header-rows: 1

   * - stage
     - slice-route-3
     - slice-route-4
   * - cells without buffers and ties at synthesis (the flow's count)
     - 43,950
     - 44,016
   * - utilization at the floorplan (the plan's definition)
     - 55.7%
     - 55.8%
   * - placed, ideal clocks
     - +3.0 ps
     - +5.6 ps
   * - after the tree and repair
     - −20.1 ps
     - +8.3 ps on placement estimates
   * - global route, after repair
     - −49.5 ps, no overflow
     - −39.9 ps, TNS −7.19 ns, no overflow
   * - detailed route
     - 0 violations, 44 minutes
     - 0 violations, 57 minutes
   * - ECO
     - 316 cells, every wire routed again, 54 minutes
     - 235 cells on 40 nets, every wire routed again, 4 + 56 minutes
   * - final, extracted (the flow's own timing)
     - −24.3 ps, TNS −1.56 ns, hold +3.4 ps
     - −27.0 ps, TNS −0.79 ns, hold −0.9 ps
   * - scan chains
     - 2,590 / 2,588 / 2,590 / 2,596 (0.19%)
     - 2,593 / 2,590 / 2,587 / 2,594 (0.15%), 4 lockup latches

The whole build took 139 minutes, of which detailed routing and the ECO's routing were 113. The ECO's route step keeps the global route but routes every signal wire again in detail, which for 40 changed nets costs as much as the first detailed route. Routing only the changed nets in detail is the obvious saving and was not done. The sign-off run on this database is signoff-slice-4 (runs/signoff_runs.rst).

Fifth pass, clock and ECO fixes (run slice-route-5)
---------------------------------------------------

The slice was built by ``make LEVEL=vbc_slice BUILD=build/slice_r5 THREADS=6 final`` from the sources of commit 2bbabe2, through the ECO's repair. Three fixes from slice-route-4 went in:

* The SRAMs' clock pins hang one level above the register leaves, each on a BUFx12 of its own beside the pin. On a leaf, the macro's pin and the wire to the macro's edge had slowed that leaf's registers to 72.9 ps of clock slew (31 pins) and the draw-table wrapper's ``bist_addr`` registers to 50.1 ps of port skew in signoff-slice-4. On slice-route-4's placement, the macro pins now see 27 ps of slew at SS, and the ``bist_addr`` registers lie within 1 ps of each other (349 to 386 ps before).
* The tree stage repairs setup with 40 ps of margin, the loss that routing gave slice-route-4's worst paths against the placement estimates.
* The ECO extracts in a session of its own and its setup repair runs up to 10 passes. On slice-route-4's routed database the repair went from −52.9 ps to +0.1 ps before routing, against −27 ps with 3 passes.

The ECO's route step was first changed to route only the changed nets in detail (commit 59827ac). On slice-route-4's database it stopped after 40 minutes with ``DRT-1231`` (no access point) at a scan input of an untouched register, and again after 45 minutes when the nets of every cell within a micron of a new or resized one were routed again as well (4,054 nets). The step routes every wire again, as before (commit f637ecd). slice-route-5's own ECO route had started on the incremental version, so it was stopped, and the full route and ``flow/final.tcl`` were run by hand on the ECO's database, with the scripts of commit f637ecd. Its GDS and views were also written by hand, one corner per session, because ``make`` would restart the slice at the tree stage for later edits of the top's clock scripts, which do not change the slice.

.. list-table::
   :header-rows: 1

   * - stage
     - slice-route-4
     - slice-route-5
   * - cells with buffers at synthesis
     - 49,153
     - 49,165
   * - after the tree and repair, placement estimates
     - +8.3 ps
     - +19.3 ps, TNS 0, hold +10.1 ps
   * - global route, after repair (functional)
     - −39.9 ps, TNS −7.19 ns
     - −1.8 ps, TNS −3.2 ps
   * - detailed route
     - 0 violations, 57 minutes
     - 0 violations, 68 minutes
   * - ECO repair on extracted parasitics
     - 235 cells, result not recorded
     - −21.6 ps to +1.7 ps, 16 new or resized cells, 49 changed nets
   * - ECO route
     - every wire, 56 minutes
     - every wire, 0 violations, 67 minutes
   * - final, extracted (the flow's own timing)
     - −27.0 ps, TNS −0.79 ns, hold −0.9 ps
     - −41.4 ps, TNS −0.38 ns (36 endpoints in sign-off), hold +2.7 ps
   * - scan chains
     - 2,593 / 2,590 / 2,587 / 2,594
     - 2,593 / 2,590 / 2,587 / 2,594
   * - whole build
     - 139 minutes
     - 163 minutes (at 6 threads beside the top's runs)

Global routing is now nearly closed, and the ECO's repair closes what extraction shows. The full route of the ECO then moves the critical wires again and takes back 43 ps. The worst endpoints are the link table's group register (``u_link.group_q``) from the write stage's ``write_macro`` registers, the path of slice-route-3 and slice-route-4, with an ``OA22x2`` of 158.6 ps on a long wire and the capture clock 40.5 ps ahead of the launch (291 against 331 ps, on two leaves of the tree builder's tree). As long as the ECO's changes are routed by a full detailed route, the ECO's figure is not what the routed block shows. A route of the changed nets that the router accepts, or margin in the ECO's repair, is the next step; useful skew at ``u_link.group_q`` is the other.

Reading of slice-route-5's final miss
-------------------------------------

The path of the miss was read on three databases of slice-route-5 at SS with ``report_checks -format full_clock_expanded``: the routed block before the ECO (``14_detail_route.odb``, extracted again), the ECO's legalized database with its placement estimates over that extraction (what the ECO's repair saw), and the final database with its own SPEF.

* The clock did not move. Launch (``u_write.write_macro[6]``) and capture (``u_link.group_q[88]``) sit on two leaves of the tree builder's tree at 331.0 and 292.2 ps before the ECO and at 331.2 and 291.7 ps after it; their 39 ps is the derate over two branches that part at the tree's root, as before.
* The ECO did not touch the path. Before the ECO the worst path into ``group_q[88]`` ran through ``place8063``; the path that fails after the ECO runs through ``place7386`` (a ``BUFx6f`` with 35 loads and 53 fF), whose net the ECO did not change. Through that buffer the endpoint had +19.9 ps before the ECO and +18.4 ps on the ECO's estimates.
* The full detailed route of the ECO moved that net's wires: its delay to the far load ``_51003_/B1`` rose from 27.4 to 80.7 ps and the slew there from 118 to 246 ps, and the ``OA22x2`` behind it from 61.7 to 77.9 ps. The endpoint went to −41.4 ps.

So the ECO's repair, at +1.7 ps or better on every endpoint, was right about what it saw, and the route that follows re-draws every wire, including high-fanout nets that are sensitive to where their branches run. The ECO now repairs the slice with the tree stage's 40 ps of margin (commit c0253ea).

Sixth pass, ECO margin and threshold ECO (run slice-route-6)
-------------------------------------------------------------

The slice was built by ``make LEVEL=vbc_slice THREADS=6 final views`` into an empty build folder, from synthesis, with the slice's sources as of commit 16ae5b8 (the ECO's 40 ps of setup margin from commit c0253ea, and the global route stage's repeated electrical repair, which found nothing to repeat at the slice). The make took 152.5 minutes. Every stage up to detailed routing gave the same figures as slice-route-5, as a run at the same thread count should.

.. list-table::
   :header-rows: 1

   * - stage
     - slice-route-5
     - slice-route-6
   * - global route, after repair (functional)
     - −1.8 ps, TNS −3.2 ps
     - −1.8 ps, TNS −3.2 ps, no overflow
   * - detailed route
     - 0 violations, 68 minutes
     - 0 violations, 56 minutes
   * - ECO repair on extracted parasitics
     - −21.6 to +1.7 ps, 16 cells
     - −21.6 to +30.1 ps against a 40 ps margin, 577 cells resized (504 to the other threshold, 73 up), 31 buffers, 1,448 changed nets
   * - ECO route
     - every wire, 67 minutes
     - every wire, 0 violations, 66 minutes
   * - after the ECO's route (extracted)
     - −41.4 ps, TNS −0.38 ns, hold +2.7 ps
     - −35.2 ps, TNS −0.32 ns, hold +1.1 ps
   * - threshold ECO (stage 16, by hand)
     - 
     - 77 cells swapped between LVT and RVT, −35.2 to +1.0 ps, hold +1.1 ps unchanged, no slew or capacitance miss
   * - final (fill, extraction)
     - −41.4 ps
     - +1.0 ps, TNS 0, hold +1.1 ps
   * - sign-off
     - signoff-slice-5, FAIL (slack open)
     - signoff-slice-8, SIGNOFF PASS

The margin did not help: the ECO's route again moved wires that the ECO had not touched, and the same family of paths, ``u_write.write_macro[6]`` into ``u_link.group_q``, came out 65 ps below the repair's figure, now through a 162.4 ps ``OA222x2`` behind a long branch of ``place7748``'s net. These paths broadcast the link table's one-hot read line to all 16 groups of 32 entries, so each line drives a buffer tree over most of the slice, and where the router draws those branches sets the slack.

The fix that holds is to leave the wires alone. A new stage, flow/eco_vt.tcl (commit 64bdd18), takes the ECO's routed and extracted database and repairs setup by swapping cells between the LVT and RVT flavours only, whose views share footprint and pins. The stage checks that every changed cell kept its size, place, orientation and the net on every pin, and stops otherwise. With no wire moved, the ECO route's extraction stays exact, and the stage's figure is the block's. The resizer's cell swap first crashed with signal 11 in the global router's callback (``GlobalRouter::addDirtyNet``); started incrementally and never ended, the router routes nothing and the swap works. The first version of the stage wrote the resizer's own database, and signoff-slice-7 found 325 nets open: the resizer takes the wires off every net of a cell that it swaps, while ``odb``'s own ``swapMaster`` keeps them (tried on one cell). The stage therefore runs in two sessions (commit b0f7dfd): the first lets the resizer choose the swaps and writes their list, the second applies the list to the ECO's routed database by ``odb``, refuses any swap that is not a threshold swap of the same size, and stops if a routed net has lost its wire. The refusal was seen to fail once on a bad input: tests/cases/eco_vt_bad_swap.txt, a drive-strength swap, gives ``threshold ECO: place11032 from BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R is not a threshold swap`` on this database, and the stage writes nothing.

slice-route-6's stage 16, final stage, GDS and views were run by hand from the scripts of commit b0f7dfd, because the make that built the slice had already finished, and a new ``make`` would start again at the global route stage: its script changed afterwards for the top alone (commit bbcb830). Sign-off of this database is signoff-slice-8, SIGNOFF PASS (runs/signoff_runs.rst); signoff-slice-6 judged it before stage 16 and signoff-slice-7 after the first, faulty version of it.

Seventh pass, the slice from ``make`` alone (run slice-route-7)
---------------------------------------------------------------

The build folder was lost with its machine, so the slice was built again from an empty build/ by ``make LEVEL=vbc_slice THREADS=6 final`` and ``make LEVEL=vbc_slice THREADS=6 views``, on the sources of commit db2cd2e. Its own files are those of slice-route-6, and the flow's later changes concern the top alone. This time every stage ran under ``make``, the threshold ECO, final stage, GDS and views included.

At the same thread count the run repeated slice-route-6 exactly: setup +1.0 ps and hold +1.1 ps in the final stage's report, the same worst endpoint (``u_link.group_q[54]``), and the same figures at every stage that slice-route-6's record gives: −1.8 ps at global route after repair, 577 cells resized and 31 buffers in the ECO's repair on 1,448 changed nets, −35.2 ps after its route, and 77 threshold swaps to +1.0 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis to detailed placement (1 to 9)
     - 5.7 minutes
   * - tree, scan, tree repair (10 to 12)
     - 10.0 minutes
   * - global route
     - 3.5 minutes
   * - detailed route
     - 59.5 minutes
   * - ECO extraction and repair
     - 5.3 minutes
   * - ECO route (every signal wire again)
     - 81.5 minutes
   * - threshold ECO (two sessions)
     - 5.1 minutes
   * - final, GDS
     - 4.2 minutes
   * - views, three corners
     - 2.3 minutes
   * - total
     - 177.3 minutes

The two detailed routes take three quarters of the time. The ECO's route alone is 81.5 minutes, longer than in slice-route-6 (66 minutes) while the rest of the machine carried three top trials, and it is the first place to save time for a ``make signoff`` within 6 hours.

Eighth pass, ``make`` after flow changes for the top (run slice-route-8)
------------------------------------------------------------------------

``make LEVEL=vbc_slice THREADS=6 final views gds`` on slice-route-7's build folder at commit ecf8de2. Three flow files had changed since db2cd2e, all in parts that act only at the top: the repeater spacing of our own clock branches (flow/cts.tcl, commit 58aaac8; the slice has no own branch), and the options of the incremental global routes (flow/global_route.tcl, commit 0b63874, and flow/eco_route.tcl, commit ecf8de2; the slice's option list is empty). Their digests changed, so ``make`` ran the stages that read them again: the tree (87 s), global route (4.6 minutes), and the ECO's extraction, repair and route (100 minutes, beside a top trial at 8 threads).

Each of the three wrote a database identical to slice-route-7's, byte for byte, so the digests of the stages after them did not change and ``make`` kept scan stitching, the tree repair, the detailed route, the threshold ECO, the final stage, GDS and views as they were. The slice's views and GDS after the run equal those that signoff-slice-9 judged (compared with ``cmp``). The slice in the build is therefore slice-route-7's, now with the digests of the current sources, and a top built by ``make`` reads it without building the slice again.


Ninth pass: flow edits for the top, and a trial of the ECO's route on changed nets (slice-route-9, slice-inc)
-------------------------------------------------------------------------------------------------------------

slice-route-9 is the slice in the build after two more ``make`` runs that flow edits for the top called for. ``make LEVEL=vbc_slice THREADS=6 views gds`` at commit 429d12f ran the tree stage again (64 s), since flow/cts.tcl had changed in commit 8616c4d; a top run of ``make`` after commit b041743 ran the repair stage again (129 s), since flow/repair.tcl had changed. Both wrote databases identical to those already in the build, so ``make`` kept every later stage, and the slice's views and GDS are still those that signoff-slice-9 and signoff-slice-10 judged. The second run went at 8 threads, the top's count; the Makefile now gives the slice's own runs ``SLICE_THREADS`` (6), the count that slice-route-7 was built at and that repeats it byte for byte. Commits 4fe6250 and 774beac changed flow/eco.tcl and flow/eco_route.tcl in parts that act at the top only (the slice's repair session also writes its changed nets to a file, and its route keeps its rule), so the next ``make`` of the slice runs its ECO stage again (about 100 minutes), and is expected to write the same databases. That run has not been made.

slice-inc was a trial of a detailed route of the ECO's changed nets only, on slice-route-8's ECO database, by a scratch script not in the repository: the wires of the nets of new, resized or moved cells, of nets whose pins changed, of nets the incremental global route had left without wires, and of every net of a cell within 1 um of a changed cell were removed (21,281 nets of about 55,000), and the rest kept; on DRT-1231 it was to free the nets of the cell named and route again. At 4 threads, its first iteration reached 80% after 23.7 minutes with 36,412 violations, where the full route at 6 threads had reached 80% after 19.2 minutes with 28,800. Nothing pointed to a saving, and it was stopped after 33 minutes to give its memory (18 GB) to the top's ECO route.

Tenth pass, the slice from ``make`` on a new machine (run slice-route-10)
--------------------------------------------------------------------------

The build folder was lost with its machine again, so ``make LEVEL=vbc_slice BUILD=build/vbc_slice THREADS=6 views gds`` (the command the top's build gives the slice) started from an empty build/ on the sources of commit ae96985. The ECO stage's inputs were taken at commit e1cacc9, which moves the top's ECO settings into flow/eco_top.tcl and leaves the slice's ECO commands as they were. The slice's own RTL and flow files are those of slice-route-7.

The figures repeat slice-route-7 so far: −1.8 ps at global route after repair, router violations of 30,825, 7,794 and 6,675 after the first three iterations and 0 at the end, and in the ECO's repair −21.6 to +30.1 ps against the 40 ps margin, 577 cells resized (504 by threshold, 73 up), 31 buffers and 1,448 changed nets. This machine routes about half as fast per core: the detailed route took 132.5 minutes at 6 threads (11.4 CPU hours), against 59.5 minutes for slice-route-7, with the landing checks and two function runs beside it for about an hour.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis to detailed placement (1 to 9)
     - 12.2 minutes
   * - tree, scan, tree repair (10 to 12)
     - 23.8 minutes (the tree repair 21.2 beside the function runs)
   * - global route
     - 7.7 minutes
   * - detailed route
     - 132.5 minutes
   * - ECO extraction and repair
     - 10.1 minutes
   * - ECO route (every signal wire again)
     - 148.6 minutes (slice-route-7: 81.5)

The ECO's route went through 44,254, 10,937, 8,936, 657, 73, 15, 9, 8 and 8 violations to 0, and its extraction read setup −35.2 ps, hold +1.1 ps (shift the same) and no slew or capacitance miss, again slice-route-7's figures. The threshold ECO (6.6 minutes in its two sessions) then swapped the same 77 cells, to setup +1.0 ps and hold +1.1 ps with every routed net kept. The final stage ran as that session ended. Its databases and its three SPEFs were written (each SPEF has 51,931 nets and ends in ``*END``), but its own timing report (final_timing.txt) was not, and ``runtimes.txt`` has no line for it. The next ``make LEVEL=vbc_slice BUILD=build/vbc_slice THREADS=6 views gds`` took the final stage's outputs as up to date and wrote the views (2.4 minutes for the three corners) and the GDS (13 s). signoff-slice-11 judged the result and gives **SIGNOFF PASS** with slice-route-7's figures (runs/signoff_runs.rst).

Eleventh pass, the slice from ``make`` on another new machine (run slice-route-11)
----------------------------------------------------------------------------------

The build folder was lost with its machine once more, so ``make LEVEL=vbc_slice THREADS=6 final views`` started from an empty build/ at commit 334d10a, whose slice RTL and flow files are those of slice-route-10. It ran alone on the machine but for one CI run (16 minutes, 4 threads) during placement, and took 229 minutes wall time (3 h 49 min; 18.6 CPU hours, 20.8 GB peak resident).

Every figure repeats slice-route-7 and slice-route-10: −78.1 ps before and −1.8 ps after the repair at global route, router violations of 30,825, 7,794 and 6,675 after the first three iterations and 0 at the end; in the ECO 31 buffers, 577 cells resized (504 by threshold, 73 up) and 1,448 changed nets; the ECO route's violations 44,254, 10,937, 8,936, 657, 73, 15, 9, 8, 8 and 0; setup −35.2 ps and hold +1.1 ps after it (shift the same, no slew or capacitance miss); 77 threshold swaps to setup +1.0 ps and hold +1.1 ps. This time the final stage wrote its own report (final_timing.txt): setup +1.0 ps at ``u_link.group_q[54]``, TNS 0.0, hold +1.1 ps. The databases of slice-route-10 went with their machine, so the two builds were compared by these figures and not byte for byte.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis to detailed placement (1 to 9)
     - 8.8 minutes
   * - tree, scan, tree repair (10 to 12)
     - 14.2 minutes
   * - global route
     - 5.5 minutes
   * - detailed route
     - 81.7 minutes
   * - ECO extraction and repair
     - 6.6 minutes
   * - ECO route (every signal wire again)
     - 100.4 minutes
   * - threshold ECO, final stage, GDS and the three views
     - 9.9 minutes

For later comparison, the MD5 sums of its outputs: final.odb ff7c6353a2425822c8fd4b0a1b794ede, final.v 8382a45abd92f7dc934b9e5a491abea0, final.gds 92d8e062873d2947ac4c68d6a2a674df, 14_detail_route.odb 08d78837a7885ad5f6fee4287c470754.
