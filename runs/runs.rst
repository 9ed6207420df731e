Runs
====

Each run that decided something, with the figures it gave. WNS and TNS are setup at SS, after detailed placement with ideal clocks unless the stage says otherwise, and hold is at FF. DRC is the detailed router's violation count, or the kit's deck where sign-off ran it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - record
   * - slice-bins
     - d616178
     - slice
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 47,629 (32 bins), 40,683 (16 bins)
     - slice_bins.rst
   * - slice-place-first
     - uncommitted RTL before d616178
     - slice
     - detailed placement
     - -209.7 ps
     - -183.3 ns
     - not run
     - not run
     - not run
     - 57,127 (32 bins)
     - slice_place.rst
   * - slice-place-timing
     - b9a790d
     - slice
     - detailed placement
     - +2.2 ps
     - 0
     - not run
     - not run
     - not run
     - 37,209
     - slice_place.rst
   * - slice-place
     - 270fb19
     - slice
     - detailed placement
     - +4.8 ps
     - 0
     - not run
     - not run
     - not run
     - 37,307
     - slice_place.rst
   * - top-place-first
     - uncommitted RTL before d616178
     - top
     - detailed placement
     - -206 ps
     - 
     - not run
     - not run
     - not run
     - 46,329
     - top_place.rst
   * - top-place
     - 270fb19
     - top
     - detailed placement
     - -25.3 ps
     - -0.34 ns
     - not run
     - not run
     - not run
     - 46,441
     - top_place.rst
   * - mutants
     - 270fb19
     - top
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants.rst
   * - top-route-trial
     - a2ddc6a
     - top
     - global route (trial)
     - -72.9 ps placed, -225.6 ps on router parasitics
     - -0.56 ns placed
     - not run
     - 0 (was 179,962)
     - not run
     - 46,441
     - top_route_trial.rst
   * - slice-route-1
     - RTL of 0bb37dd, stage scripts as in a2ddc6a with some stages run by hand
     - slice
     - GDS
     - -166.6 ps (extracted)
     - -32.6 ns
     - -5.6 ps
     - 0
     - 0
     - 37,307 synthesized, 42,822 after the tree
     - slice_route.rst
   * - review-cases
     - 0bb37dd, then a1e69f1
     - top
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - review_cases.rst
   * - mutants-2
     - 9aa094d bench, c18d68b
     - both
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants.rst
   * - top-place-2
     - a2ddc6a, with the placed views of the current slice
     - top
     - detailed placement
     - -99.9 ps
     - -0.58 ns
     - not run
     - 
     - 
     - 46,433 synthesized
     - pending list
   * - top-cts-trial
     - d944f79, on the database of top-place-2
     - top
     - clock tree and scan stitching, repair stopped
     - -23.4 ns
     - -36,490 ns
     - -19.5 ns
     - 
     - 
     - chains 3,641 / 3,655 / 3,640 / 3,647
     - pending list
   * - slice-route-2
     - a2ddc6a (RTL of c570e58)
     - slice
     - GDS, without the ECO
     - -233.2 ps (extracted)
     - -42.8 ns
     - -4.7 ps
     - 0
     - 0
     - 37,736 synthesized, 43,856 in the final netlist
     - slice_route.rst
   * - slice-route-3
     - 681eafd (RTL frozen there); ECO and final again with the ECO stage of 52bbfff
     - slice
     - GDS, with the ECO
     - -24.3 ps (extracted)
     - -1.56 ns
     - +3.4 ps
     - 0
     - 0
     - 49,128 synthesized (sign-off's count)
     - slice_route.rst
   * - signoff-slice-1
     - 52bbfff, on slice-route-3 before its ECO was run again
     - slice
     - whole sign-off run
     - -24.3 ps
     - -1.56 ns
     - +3.5 ps
     - 
     - drc, lvs and routing fail
     - 
     - signoff_runs.rst
   * - signoff-slice-2
     - 7d4a43b bench, on slice-route-3
     - slice
     - whole sign-off run, SIGNOFF FAIL (ir)
     - -24.3 ps
     - -1.56 ns
     - +3.5 ps
     - 
     - pass
     - 
     - signoff_runs.rst
   * - top-route
     - d6b013f, with the views of slice-route-3
     - top
     - GDS, without setup repair on the tree and without the ECO
     - -359.7 ps (extracted)
     - -140.2 ns
     - -10.6 ps
     - 0
     - 1
     - 42,441 without buffers
     - top_clock.rst
   * - signoff-top-1
     - a9689b9, on top-route with slice-route-3
     - top
     - whole sign-off run, SIGNOFF FAIL (gatesim, crossings, routing, power, ir, clocks, electrical, constrained, levels)
     - -362.4 ps (output), -238.6 ps (internal)
     - -134.9 ns
     - -5.6 ps (-532.9 ps in shift)
     - 
     - deck passes, router 1
     - 42,441 without buffers
     - signoff_runs.rst
   * - signoff-slice-3
     - 7e9fd90, on slice-route-3
     - slice
     - whole sign-off run, SIGNOFF OPEN (ir, slack, clocks)
     - -24.3 ps
     - -1.56 ns
     - +3.5 ps
     - 
     - pass
     - 
     - signoff_runs.rst
   * - top-timing-3
     - 2eadc65, on top-route with slice-route-3
     - top
     - sign-off's timing group only (PARTIAL; open slack, clocks, electrical, constrained in shift)
     - -362.4 ps (output), -238.6 ps (internal)
     - -134.9 ns
     - -10.6 ps at SS (func and shift)
     - 
     - 
     - 
     - signoff_runs.rst
   * - top-timing-4
     - bbf0982, on top-route with slice-route-3
     - top
     - constrained, exceptions and sdc only; all pass
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff_runs.rst
   * - top-eco-1
     - 39c8344 (its commands; comments changed after the start), on top-route
     - top
     - ECO repairs done, stopped in global route (GRT-0116, 2,258 gcells over the north slices)
     - -92.7 ps (repair's estimate)
     - -28.8 ns (repair's estimate)
     - -1.9 ps against the 2 ps margin
     - 2,258 gcells
     - not run
     - 
     - top_eco.rst
   * - top-groute-base
     - 0f9a186 (a scratch script), on top-route
     - top
     - global route from scratch of top-route with no ECO edit, GRT-0116 after 50 extra passes
     - 
     - 
     - 
     - 636 (M2, M4, M6)
     - 
     - 
     - top_eco.rst
   * - top-eco-2
     - 345cfcd, on top-route; grid rebuilt to 1a84ee5 by scripts/regrid_top.tcl
     - top
     - GDS (ECO repairs, incremental global route, detailed route, final)
     - -124.6 ps (extracted, flow's own)
     - -72.1 ns
     - -5.5 ps
     - 0
     - 1
     - 60,316
     - top_eco.rst
   * - signoff-top-2
     - c74be70, on top-eco-2 with slice-route-3
     - top
     - whole sign-off run, SIGNOFF OPEN (size, routing, ir, slack, clocks, electrical, levels; all pending)
     - -124.6 ps (internal), -118.9 ps (output)
     - -67.5 ns
     - -5.5 ps
     - 
     - deck passes, router 1
     - 42,441 without buffers
     - signoff_runs.rst
   * - top-r5
     - 2b2d8a5 (RTL), flow to 883ce61, by hand, slice views of slice-route-3
     - top
     - global route (trial)
     - -137.5 ps after the tree, -258.1 ps at global route
     - -79.2 ns, -239.8 ns
     - +9.9 ps, -33.2 ps at global route
     - 0
     - not run
     - 53,536 without buffers
     - top_stages.rst
   * - top-r6
     - c27af8e (RTL), flow of 7946b80, by hand
     - top
     - global route, stopped with overflow
     - -69.7 ps after the tree
     - -30.3 ns
     - +10.0 ps
     - 5
     - not run
     - 49,763 without buffers
     - top_stages.rst
   * - top-r7
     - 75ca1bf, by hand, synthesis of top-r6
     - top
     - global route
     - -90.5 ps after the tree
     - -45.9 ns
     - +9.8 ps
     - 0
     - not run
     - 49,763 without buffers
     - top_stages.rst
   * - slice-route-4
     - a6fc67e, make
     - slice
     - GDS
     - -27.0 ps (extracted)
     - -0.79 ns
     - -0.9 ps
     - 0
     - 0
     - 44,016 without buffers
     - slice_route.rst
   * - signoff-slice-4
     - 75ca1bf, on slice-route-4
     - slice
     - whole sign-off run, SIGNOFF FAIL (slack and clocks open; ir and record failed on a stale pending row and a re-counted latency, both since renewed)
     - -27.0 ps
     - -0.79 ns
     - -0.9 ps
     - 
     - deck passes, router 0
     - 49,153 with buffers
     - signoff_runs.rst
   * - slice-route-5
     - 2bbabe2, make; ECO route and final by hand at f637ecd
     - slice
     - GDS
     - -41.4 ps
     - -0.38 ns
     - +2.7 ps
     - 0
     - 0 (router)
     - 49,165 with buffers
     - slice_route.rst
   * - signoff-slice-5
     - f73dbc7, on slice-route-5
     - slice
     - sign-off, FAIL (clocks' pending row only), slack open
     - -41.4 ps
     - -0.38 ns
     - +2.7 ps
     - 
     - pass
     - 
     - signoff_runs.rst
   * - top-r8
     - 59827ac to f637ecd, by hand, placement of top-r7
     - top
     - global route, stopped in hold repair
     - -91.7 ps after the tree; -740.1 ps at global route before repair
     - -63.4 ns after the tree
     - -54.4 ps at global route before repair
     - 0
     - not run
     - 49,763 without buffers
     - top_stages.rst
   * - top-r8b
     - 538bb6e's global route, by hand, tree of top-r8
     - top
     - global route
     - -263.9 ps after repair
     - -240.2 ns
     - -5.2 ps
     - 0
     - not run
     - 49,763 without buffers
     - top_stages.rst
   * - top-r8c
     - 148c101's global route, by hand, tree of top-r8
     - top
     - global route, stopped in hold repair
     - -288.8 ps before repair
     - 
     - -40.1 ps before repair
     - 0
     - not run
     - 49,763 without buffers
     - top_stages.rst
   * - slice-route-6
     - 16ae5b8, make to the ECO's route and views; stage 16 (threshold ECO), final, GDS and views by hand at b0f7dfd
     - slice
     - GDS
     - -35.2 ps after the ECO's route; +1.0 ps after the threshold ECO
     - 0
     - +1.1 ps
     - 0
     - 0 (router)
     - 49,165 with buffers
     - slice_route.rst
   * - signoff-slice-6
     - 16ae5b8's slice, on slice-route-6 before the threshold ECO
     - slice
     - sign-off, OPEN (slack only), 28 pass
     - -35.2 ps
     - -0.32 ns
     - +1.1 ps
     - 
     - pass
     - 
     - signoff_runs.rst
   * - signoff-slice-7
     - 64bdd18, on slice-route-6 after the first threshold ECO
     - slice
     - sign-off, FAIL: 325 nets open (the resizer's swaps took their wires)
     - +6.7 ps
     - 0
     - +1.1 ps
     - 
     - 325 opens
     - 
     - signoff_runs.rst
   * - signoff-slice-8
     - b0f7dfd, on slice-route-6 after the threshold ECO
     - slice
     - sign-off, SIGNOFF PASS, 29 pass
     - +0.96 ps
     - 0
     - +1.1 ps
     - 
     - pass
     - 
     - signoff_runs.rst
   * - slice-route-7
     - db2cd2e, ``make LEVEL=vbc_slice THREADS=6 final views`` from an empty build folder
     - slice
     - GDS and views
     - +1.0 ps
     - 0
     - +1.1 ps
     - 0
     - 0 (router)
     - 
     - slice_route.rst
   * - signoff-slice-9
     - 58aaac8, on slice-route-7
     - slice
     - sign-off, SIGNOFF PASS, 29 pass
     - +0.96 ps
     - 0
     - +1.1 ps
     - 
     - pass
     - 
     - signoff_runs.rst
   * - top-r9
     - 16ae5b8, by hand, stages 1 to 13
     - top
     - global route
     - -40.9 ps after the tree; -194.7 ps at global route after repair
     - -73.7 ns
     - -8.6 ps (BIST free)
     - 0
     - not run
     - 49,262 without buffers
     - top_stages.rst
   * - top-r10
     - bbcb830, by hand, stages 1 to 14; threshold ECO straight after the detailed route (19b0b73)
     - top
     - detailed route, extracted
     - -67.5 ps at global route after repair; -117.6 ps routed; -64.4 ps after the threshold ECO
     - -5.1 ns at global route
     - +7.6 ps at global route; -35.0 ps routed, no hold repair after routing
     - 0
     - 0 (router)
     - 49,262 without buffers
     - top_stages.rst
   * - signoff-top-3
     - b4883c5, on top-r10, --only without drc and the function checks
     - top
     - sign-off in part: lvs, routing (its stale row), parasitics pass; slack, electrical, ir open; macros failed on slice-route-5's LEF
     - -66.3 ps
     - -2.21 ns
     - -35.0 ps at FF
     - 
     - lvs and routing pass
     - 
     - signoff_runs.rst
   * - top-r11
     - 576cd9e, by hand, stages 10 to 13 on top-r10's placement
     - top
     - global route
     - -32.5 ps after the tree; -128.2 ps at global route after repair
     - -12.4 ns
     - -21.8 ps (BIST free)
     - 0
     - not run
     - 49,262 without buffers
     - top_stages.rst
   * - top-r12
     - 2b816a2 with the flow changes of the next commit, by hand, stages 1 to 13
     - top
     - global route
     - -96.7 ps after the tree; -140.0 ps at global route after repair
     - -12.24 ns
     - -19.5 ps (BIST free)
     - 0
     - not run
     - 
     - top_stages.rst
   * - top-r12b, top-r10e
     - cut off when their machine was replaced
     - top
     - global route (r12b); the ECO's repair and route (r10e)
     - no figures
     - 
     - 
     - 
     - 
     - 
     - top_stages.rst
   * - top-r13
     - 58aaac8, by hand, stages 1 to 13, on scratch views of slice-route-7 before its ECO
     - top
     - global route
     - -19.1 ps after the tree; -231.1 ps at global route after repair (-107.6 ps before)
     - -17.19 ns
     - -11.1 ps
     - 0
     - not run
     - 
     - top_stages.rst
   * - top-r13i
     - 0b63874, top-r13's tree stage through global route again
     - top
     - global route
     - -30.2 ps at global route after repair
     - -0.83 ns
     - -0.4 ps
     - 0
     - not run
     - 
     - top_stages.rst
   * - top-r13p
     - 0b63874 with the worst 30% of nets resistance-aware, top-r13's tree stage through global route again
     - top
     - global route
     - -63.6 ps at global route after repair (-108.9 ps before)
     - -1.13 ns
     - +2.3 ps
     - 0
     - not run
     - 
     - top_stages.rst
   * - slice-route-8
     - ecf8de2, make on slice-route-7's build
     - slice
     - views and GDS (tree, global route, ECO rebuilt; each identical)
     - +1.0 ps (unchanged)
     - 
     - +1.1 ps
     - 0
     - 0
     - 
     - slice_route.rst
   * - top-r14
     - ecf8de2, by hand, stages 1 to 14, on the final slice views
     - top
     - detailed route
     - -13.2 ps at global route after repair
     - -86.5 ps
     - -24.7 ps
     - 0
     - 1 (M6 spacing at slice 1)
     - 
     - top_stages.rst
   * - top-r14e
     - ecf8de2, top-r14's detailed route straight to final and GDS
     - top
     - final
     - -121.3 ps
     - -37.96 ns
     - -27.3 ps
     - 
     - 1
     - 
     - top_stages.rst
   * - top-r14d
     - ecf8de2, top-r14's detailed route, extraction, threshold ECO, final
     - top
     - final
     - -68.5 ps
     - -1.29 ns
     - -27.3 ps
     - 
     - 1
     - 
     - top_stages.rst
   * - top-r15
     - 8616c4d, top-r14's detailed placement through the tree repair (global route stopped)
     - top
     - tree repair
     - -0.3 ps (placement estimates)
     - -0.6 ps
     - +9.8 ps
     - 
     - 
     - 
     - top_stages.rst
   * - signoff-top-4
     - ecf8de2, on top-r14e, in part, stopped before its clock and constraint checks reported
     - top
     - sign-off
     - -121.3 ps
     - -37.2 ns
     - -27.3 ps
     - 
     - routing: 1; drc not run
     - 
     - signoff_runs.rst

   * - slice-route-9
     - 429d12f and b041743, ``make`` on slice-route-8's build (tree and repair stages run again, each identical)
     - slice
     - views and GDS (unchanged)
     - +1.0 ps (unchanged)
     - 
     - +1.1 ps
     - 0
     - 0
     - 
     - slice_route.rst
   * - slice-inc
     - 429d12f, scratch script on slice-route-8's ECO database: detailed route of the changed nets only (stopped)
     - slice
     - ECO route, 80% of its first iteration
     - 
     - 
     - 
     - 
     - 36,412 at 80% (full route: 28,800)
     - 
     - slice_route.rst
   * - signoff-slice-10
     - 429d12f, ``--release``, on slice-route-7's layout
     - slice
     - sign-off, SIGNOFF PASS with the release bars
     - +0.96 ps
     - 
     - +1.1 ps
     - 
     - 0 (drc passes)
     - 
     - signoff_runs.rst
   * - slice-route-10
     - ae96985 (stages 1 to 14) and e1cacc9 (ECO stage), ``make LEVEL=vbc_slice BUILD=build/vbc_slice THREADS=6 views gds`` from an empty build folder on a new machine
     - slice
     - final, GDS and views (the final stage's own report not written)
     - -1.8 ps at global route after repair; +30.1 ps after the ECO's repair; -35.2 ps after its route; +1.0 ps after 77 threshold swaps (each as slice-route-7)
     - 
     - +1.1 ps after the threshold ECO
     - 0
     - stage 14: 0; ECO route: 0
     - 
     - slice_route.rst
   * - signoff-slice-11
     - 04160e5, on slice-route-10's layout (bench changed during the run, see the record)
     - slice
     - sign-off, SIGNOFF PASS
     - +0.96 ps
     - 
     - +1.1 ps
     - 
     - 0 (drc passes)
     - 
     - signoff_runs.rst
   * - top-r14x
     - 429d12f (extraction and repair), b041743 and 774beac (route), by hand on top-r14's detailed route
     - top
     - ECO repair; its route was stopped once (every cell of the changed nets set aside) and run again
     - -0.035 ps after the ECO's repair on extracted wires (from -121.3 ps)
     - 
     - +0.04 ps (repair's view)
     - 
     - first route 70,348 after 3 iterations, second 11,069 after 5 (both stopped)
     - 
     - top_stages.rst
   * - top-r16
     - 429d12f, b041743 (repair stage on), ``make LEVEL=vbc_top THREADS=8 global_route``; then by hand at 14 threads: detailed route (eca0567), ECO (0d932f1), threshold ECO, final, GDS
     - top
     - final and GDS
     - -8.0 ps at global route after repair; -5.4 ps after the ECO's repair on stage 14's wires; -190.7 ps after the ECO's route; -75.8 ps final (after the threshold ECO)
     - -672.4 ps final (34 endpoints)
     - -20.2 ps final
     - 0
     - stage 14: 2 (M6 at slice 1's edge); ECO route: 0
     - 
     - top_stages.rst
   * - top-r14z
     - 0d932f1, scratch copies of flow/eco_route.tcl up to its global route, on top-r14x's ECO database
     - top
     - ECO global route (three rules for the cells set aside)
     - 
     - 
     - 
     - 
     - 
     - 
     - top_stages.rst
   * - top-r16q
     - 0d932f1 and a scratch copy of flow/global_place.tcl (the change of 7c784d7), from top-r16's grid; 2 threads to stage 9, 1 thread after
     - top
     - global route
     - 0.0 ps at global route after repair (-42.2 ps before)
     - 0
     - -8.6 ps
     - 0 (first route 4,319 at stage 12, top-r16: 14,391)
     - 
     - 
     - top_stages.rst
   * - top-r16q, routed
     - detailed route at 14 threads, then stages 15 and 16, final and GDS by hand with the scripts of 01f7ef9
     - top
     - final and GDS
     - -35.5 ps (ECO repair +0.015 ps, after the ECO's route -78.3 ps)
     - -180.2 ps
     - -20.4 ps
     - 
     - router 0 after stage 14 and after the ECO's route
     - 
     - top_stages.rst
   * - top-r16x
     - 4f2f679, top-r16's stage 14 extracted again, and the ECO's repair session without buffer removal
     - top
     - ECO repair (not routed)
     - -5.4 ps after the repair (2 endpoints)
     - -10.2 ps
     - 
     - 
     - 
     - 
     - top_stages.rst
   * - signoff-top-5
     - 9805375, sign-off in groups side by side on top-r16's final layout
     - top
     - sign-off, in part
     - -75.8 ps (26 endpoints)
     - -0.67 ns
     - -20.2 ps at FF
     - 
     - routing and lvs pass; drc not reported (stopped)
     - 
     - signoff_runs.rst
   * - signoff-top-6
     - 031b4fc, sign-off in groups side by side on top-r16q's final layout
     - top
     - sign-off, in part (audits not reported)
     - -35.5 ps (17 endpoints)
     - -0.18 ns
     - -21.7 ps at FF
     - 
     - drc, routing and lvs pass
     - 
     - signoff_runs.rst
   * - top-r16m
     - 031b4fc with a scratch copy of flow/eco.tcl (40 ps setup margin, second repair after legalization), on top-r16q's stage 14
     - top
     - ECO repair (not routed)
     - +13.9 ps after the first repair, -35.6 ps legalized, +29.2 ps after the second round
     - 
     - -53.5 ps in a view that estimates the tree's changed nets without wire
     - 
     - 
     - 
     - top_stages.rst
   * - top-r17
     - 04160e5 to stage 14 and b23bc6c from stage 15, ``make LEVEL=vbc_top THREADS=14 final``, the current RTL from synthesis
     - top
     - final stage and GDS
     - -29.8 ps after the threshold ECO (-83.6 ps after the ECO's route; -4.3 ps at global route)
     - -273.1 ps
     - -23.8 ps
     - 0 at global route
     - router 0 after stage 14 and after the ECO's route
     - 
     - top_stages.rst
   * - top-r17h
     - 04160e5 with a scratch second ECO round, on top-r17's tree repair database with a placement-estimate SPEF
     - top
     - ECO repair, two rounds (not routed)
     - +0.2 ps after the first round, legalized; -61.6 ps after the second (one skid register; next -3.0 ps)
     - 
     - -82.5 ps, then -30.5 ps, in the trial's view
     - 
     - 
     - 
     - top_stages.rst
   * - top-r17d
     - b23bc6c with a scratch copy of flow/eco.tcl that adds reports and stops after the hold repairs, on top-r17's stage 14 and extraction
     - top
     - ECO repair (not legalized, not routed)
     - +0.26 ps after the setup repair
     - 
     - 420 misses before the hold repair, 2 after (-0.36 ps); 388 hold buffers added where the log says 3
     - 
     - 
     - 
     - top_stages.rst
   * - signoff-top-7
     - 45e908f, sign-off in groups side by side on top-r17's final layout
     - top
     - sign-off, in part (drc at commit 8afd5cb; the audits have no result: see the record)
     - -29.8 ps (29 endpoints)
     - -0.27 ns
     - -22.3 ps at FF
     - 
     - routing, lvs and drc pass (drc: 0 violations)
     - 
     - signoff_runs.rst
   * - slice-route-11
     - 334d10a, ``make LEVEL=vbc_slice THREADS=6 final views`` from an empty build folder on a new machine
     - slice
     - final, GDS and views
     - -1.8 ps at global route after repair; -35.2 ps after the ECO's route; +1.0 ps after 77 threshold swaps (each as slice-route-7 and slice-route-10)
     - 0.0 at the final stage
     - +1.1 ps at the final stage
     - 0
     - stage 14: 0; ECO route: 0
     - 
     - slice_route.rst
   * - signoff-slice-12
     - 054d79f, on slice-route-11's layout
     - slice
     - sign-off, SIGNOFF PASS
     - +0.96 ps
     - 
     - +1.1 ps
     - 
     - 0 (drc passes)
     - 
     - signoff_runs.rst

Other records: reset_defects.rst (the AHB-Lite access after ``hresetn``, Test-Logic-Reset and the top's IR check, with the bench cases that show them), review_changes.rst (a review of the slice's changes from the documents alone), assertion_write_waits.rst (the list-macro assertion seen to fail), floorplan_check.rst (the floorplan target check seen to fail), spec_points_r8.rst (the emitter's link address while it waits, and link writes under an S3 hold), top_bist_status.rst (the BIST returns registered at the slices), netlist_sims.rst (scan, BIST and reset simulations on the final netlists of top-r14e, top-r16q, top-r17 and slice-route-7). The pictures vbc_top_placed.png and vbc_slice_placed.png are from the runs top-place and slice-place, vbc_slice_routed.png from slice-route-6 and vbc_top_routed.png from top-r17 (its final layout), drawn by scripts/layout_picture.py.

The run top-cts-trial stitched the top's four chains (0.25% from their mean, five lockup latches) and built its clock tree, and then the setup report read −23.4 ns at the core reset's forwarding flops, with 12,279 endpoints failing. Repair made no headway and was stopped. The cause was not traced; the slice views it used are early views of the placed slice with ideal clocks.

The run top-cts-trial's −23.4 ns came from the tree builder's 4,292 delay buffers together with a reset constraint that counted the clock's latency; both are explained and fixed in top_clock.rst.

RTL freeze
----------

The RTL is frozen at commit 681eafd. Its last change, the slice's per-bin and link-table registers held by enable instead of behind 528 clock gates, was called for by run slice-route-2 (setup −233.2 ps at a link-table gate's enable, 713 clock pins over the slew limit) and took the routed slice to −24.3 ps in slice-route-3. Commits after it changed the testbench, its memory models, constraints and flow scripts, but no file under rtl/, until signoff-top-1.

That run called for one more change, in assertion code only. The list-macro assertions of vbc_slice fired at time 0 in every gate-level run of the top, where the slices run as RTL from random and all-ones starts. They are now held off until the core reset has been seen once (commit cca3754). No synthesized logic changed: the slice's rtl check passes against the netlist of slice-route-3, and the slice's bench and coverage pass. The RTL freeze now stands at cca3754.

After the freeze the RTL changed twice more, each time for a reason from a report. Commit 2b2d8a5 added the top's register stages (pixel skids, spine and port registers on the warp outputs, two credit registers), for signoff-top-2's −124.6 ps into the warp port registers and flat timing's −242.5 ps from ``pix_data[500]``, and with them two open points of the specification: the TAP's update registers load on the falling edge of ``tck`` as IEEE 1149.1 requires, and a draw-table write under the TAP's BIST select ends with ERROR. Commit c27af8e made the crossbar input buffer's queue follow a dequeue one cycle late, for top-r5's allocator loop (runs/top_stages.rst). The slice's RTL is unchanged since cca3754.

Commit after 589bb10 (the flit's bit 143): the interface gives bit 143 of every flit as zero, and each slice drives it from a tie cell, so the slice's timing views carry no arc for it. At the top the crossbar's input buffers stored it, and slice 4's copy crossed 220 um of the spine on M2 as an untimed net that the electrical repair did not buffer: 8 pins at 685 to 695 ps of slew against 320 ps in top-r13i and top-r14 at global route. The top now sets the bit to zero at the crossbar's inputs, which removes its entry, spine and port registers and the wire. No port changes, since the slices drive zero. ``signoff run signoff/vbc_top.toml --only lock,design,bench,coverage,mutants`` on the change: bench 17 of 17, lines 98.91% and branches 98.40%, mutants 28 of 30 and 20 of 20 with the same two survivors (runs/mutants.rst). No top has yet been built from it.

Commits 250858f and 86fb35f changed the top's RTL again, for two defects found by probing the block against its interface (runs/reset_defects.rst). After ``hresetn`` a new core access could overtake one that the core side had not yet acknowledged, and now the hclk side raises a request only while the core side's synchronized busy flag is low. Test-Logic-Reset now clears ``test_mode`` and ``bist_select``. The slice's RTL is unchanged. Every top layout named above is of the RTL before these commits.
