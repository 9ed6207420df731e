# lautoka-vbc

lautoka-vbc is the visibility-buffer material classifier of a deferred-rendering GPU, built in ASAP7 at 1.06 GHz (943 ps at SS). Eight identical hardened slices (`vbc_slice`) each take four pixels a cycle, sort every 32x32 tile's pixels into one list per material in their SRAM macros, and send the lists as 32-pixel warps. The top (`vbc_top`) hands out tile coordinates, broadcasts draw-table writes, switches warps to the eight shader engines through an 8x8 credit-based crossbar, and holds the AHB-Lite registers, the IEEE 1149.1 TAP and the memory BIST control. The design has 96 `fakeram7` macros, 12 in each slice.

![routed slice](runs/vbc_slice_routed.png)

The routed slice (run `slice-route-3` in runs/runs.rst, drawn by scripts/layout_picture.py): twelve macros along the north edge in back-to-back pairs, and the logic in the rows below them (orange: standard cells). The top places eight of these in two rows of four around a central spine.

![routed top](runs/vbc_top_routed.png)

The routed top (run `top-eco-2`): the eight slices (blue, the southern row mirrored) and the crossbar, tile distributor, registers and TAP in the spine between them.

## Status

Both levels have been taken through every stage to GDS, and each has had a whole `signoff run` (runs/signoff_runs.rst). The slice's latest (signoff-slice-3) and the top's latest (signoff-top-2, on run top-eco-2) both read SIGNOFF OPEN: everything that fails stands in the pending list with its figure. At the top, 22 checks pass, among them drc, lvs, equiv, gatesim, bench, coverage, mutants, crossings, constrained, grid and power, and size, routing (one router violation), IR drop, setup and hold, port skew, slews and the slice's own verdict stay open. The top's ECO stage now routes only the changed nets again and took the top from −238.6 to −124.6 ps of setup (runs/top_eco.rst), and the top has a new power grid (runs/top_ir.rst). Nothing is signed off.

**RTL freeze.** The RTL is frozen at commit cca3754. The last change of logic (681eafd) held the slice's per-bin and link-table registers by enable instead of behind clock gates (runs/slice_route.rst). cca3754 changed assertion code only, called for by the top's gate-level bench (runs/runs.rst, RTL freeze). From here on an RTL change needs a reason from a report, a review finding or a failing test. The testbench and its memory models have changed after the freeze (runs/mutants.rst, runs/gatesim.rst).

Figures are from the runs named in the table (runs/runs.rst). The slice's come from run slice-route-3 and its whole sign-off runs signoff-slice-2 and signoff-slice-3, the top's from run top-eco-2 (runs/top_eco.rst: top-route, repaired and routed again by the ECO stage, its grid rebuilt to commit 1a84ee5) and its whole sign-off run signoff-top-2 at commit c74be70. The function figures were measured again by CI on commit c74be70.

| target | limit | measured | run | state |
|---|---|---|---|---|
| tile throughput (`bench_tile_cycles`) | at most 256 cycles | 256 | signoff-slice-2, bench `workload` | met |
| tile latency (`bench_tile_latency_cycles`) | at most 11 cycles | 11 | signoff-slice-2, bench `workload` | met |
| bench runs | all pass | slice 12 of 12 on RTL, 18 of 18 on both netlists (gatesim); top 17 of 17 on RTL, 24 of 24 on both netlists | signoff-slice-2, signoff-top-2 | met |
| coverage | 90% of lines and branches | top 98.5% / 98.0%, slice 99.6% / 99.6% | signoff-slice-2, signoff-top-2, CI | met |
| mutants | 85% of 30, 70% of 20 | slice 29/30, 20/20; top 28/30, 20/20 | signoff-slice-2, CI | met |
| setup, all modes, SS | closed | slice −24.3 ps (213 endpoints); top −124.6 ps inside (1,401 endpoints, TNS −67.5 ns) and −118.9 ps at the warp outputs | signoff-slice-2, signoff-top-2 | missed |
| hold, all modes, FF | closed | slice +3.5 ps; top −5.5 ps at FF at one scan input (warp_flit[867]/SI, 3 endpoints) in func, bist and shift | signoff-slice-3, signoff-top-2 | missed at the top |
| clock-pin slew | 60 ps at TT | slice 99.1 ps on 3 lockup latches; top passes | signoff-slice-2, signoff-top-2 | missed at the slice |
| port skew | 47.2 ps | top 116.5 ps at SS on 5 of 1,424 port registers | signoff-top-2 | missed |
| slew and capacitance | Liberty's limits | slice pass; top 86 pins, up to 2.13 ns, all on the BIST-select net and its loads | signoff-slice-2, signoff-top-2 | missed at the top |
| static IR drop | 3% at 1.25 times peak power (slice share 0.6%, top 1.8%) | slice VSS 0.82%; top VDD 1.08%, VSS 1.36% with the slices' power spread over their straps (scripts/top_ir.tcl), and 4.12% and 4.38% in sign-off, which feeds each slice at its centre (a tool item) | signoff-slice-3, scripts/top_ir.tcl and signoff-top-2 on top-eco-2 | missed at the slice; met at the top by our own check |
| power | | slice 77.5 mW, top 642.4 mW (eight slices at 77.5 mW each) at the full-rate workload | signoff-slice-2, signoff-top-2 | |
| DRC and LVS | no marker beyond a stock block's | pass at both levels; the top's router left one M6 short (routing check) | signoff-slice-2, signoff-top-2 | met |
| slice equivalence | final netlist equals the synthesized one and the RTL | pass | signoff-slice-2 | met |
| slice size (`size` check) | 48,000 cells (1.5 x 32,000) | pass (49,128 cells in the synthesized netlist, buffers included) | signoff-slice-2 | met; the plan's 24,000 is not |
| top size (`size` check) | 36,000 cells | 42,441 without buffers | signoff run --only size | missed |
| SLVT share | at most 25% of cells | slice 0% of 52,247 cells; top 0% of 60,316 | scripts/check_slvt.tcl on slice-route-3 and top-eco-2 | met |
| slice utilization (as the plan defines it) | 56% | 55.7% at the floorplan, 60.1% placed, 71% routed | scripts/check_floorplan.tcl, slice-route-3 | met |
| channels between slices | at most 10 um | 5.0 um, no cell inside | scripts/check_floorplan.tcl on top-eco-2 | met |
| scan chain balance | within 5% | slice 0.19%, top 0.25% | scripts/check_chains.tcl on slice-route-3 and top-eco-2 | met |
| clock-domain crossings | every crossing listed and bounded | slice 4 of 4; top 12 of 12 listed, and every crossing bounded in every mode (constrained passes) | signoff-slice-3, signoff-top-2 | met |
| flat timing across the hierarchy | closed | func and bist setup −242.5 ps at SS (pix_data[500] into slice 3), −3.8 ps at FF; hold +10.9 ps at SS, −5.5 ps at FF; shift setup −316.7 ps at FF on the BIST-select net, shift hold +1.5 ps at FF | scripts/flat_timing.tcl on top-eco-2 with slice-route-3 | missed |
| BIST netlist simulation | passes, and locates a stuck bit | scripts/sim/bist_sim.sh passes on the final netlists and reports the stuck bit (slice 5, macro 9, address 200, bits 000020000); the slice's netlists pass bist and bist_faults in gatesim | scripts/sim/bist_sim.sh on top-eco-2 and slice-route-3, signoff-slice-2 | met |
| scan shift simulation | every chain shifts | all 36 chains shift on the final netlists (7,838 cycles); output lockup latches that repair resized are listed by the trace | scripts/sim/scan_sim.sh on top-eco-2 and slice-route-3 | met |
| four-state reset simulation | no control output unknown | passes on the final netlists in Icarus (run to 1,661 ns), and rejects the three cases without a reset | scripts/sim/reset_sim.sh on top-eco-2 and slice-route-3 | met |

What is open, with its figure, stands in signoff/pending. Other open points:

- The slice misses setup by 24.3 ps at the read of the link table, and its VSS drop is 0.82% against its 0.6% share; neither was traced in this pass. Its output lockup latches still sit at the pins; the scan script now puts them beside the last flop, which the next build of the slice will show.
- The top's tree is balanced against the slice's insertion delay by hand (runs/top_clock.rst). Setup repair on the built tree is skipped at the top and left to the ECO stage, which repairs the routed top, splits the TAP's shared tie cell, buffers the one far clock pin and then routes only the changed nets again. A global route of the whole block from scratch overflows along the north slices' edges even with no edit (runs/top_eco.rst). In top-eco-2, 11 nets kept guides that miss a pin by one gcell; the detailed router routed them, and lvs passes.
- What setup repair cannot reach at the top is the path from the crossbar's output multiplexers in the spine to the warp registers at the north edge, across a slice (about 930 ps of logic and wire from a register in the crossbar, −141 to −93 ps after repair). A pipeline stage there would need an RTL change. Port skew at the warp registers rose from 84.7 to 116.5 ps with the ECO, which was not traced.
- The BIST-select net (an INVx1 driving nine SRAM pins across the die) keeps slews of up to 2.13 ns and 131 fF at the top (86 pins with its loads), because the ECO's electrical repair runs with the test controls held by case analysis. The TAP registers' set and reset pins, which shared one tie, are off the list since the tie split.
- The top's grid was changed (runs/top_ir.rst): both rails' bumps now reach every die edge, and M8 and M9 carry 2 um straps in a pair every 8 um. top-eco-2 got the new grid by scripts/regrid_top.tcl on its routed database; a build from the sources makes it in the grid stage. Sign-off's ir check feeds each slice's power at the slice's centre column and still reads 4.12% on VDD and 4.38% on VSS, against the top's 1.8% share. That is the tool's load model, since the slices' current enters the top's straps along every strap, so the item stands in the pending list as a tool item, and our own check scripts/top_ir.tcl, which spreads each slice's power over its straps, stands in for it (figure in the table).
- The top misses its cell ceiling because the crossbar's input buffers (eight inputs, eight entries of 176 bits) are 11,264 flops on their own, and the credit round trip needs at least seven entries. The top's estimate of 18,000 cells did not count them.
- The slice is about 1.5 times the plan's 24,000 cells with the bins per tile at 16, the low end of the accepted range (runs/slice_bins.rst).
- The core reset's test-mode bypass is built from plain gates, which sign-off's reset-crossing search does not hold by case analysis, so that crossing is listed with its reason instead of being verified.
- One slice mutant and two top mutants survive because no port shows them (runs/mutants.rst).
- The platform has no layout for the fakeram macros, so they are empty cells in the GDS.

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The repository holds no kit file.

Where `signoff` cannot judge the design as it is built, the item stays open in signoff/pending with a reason that starts with `tool:`, and a short check of our own stands in. Today that is the top's IR drop: sign-off loads each slice at its centre column, and scripts/top_ir.tcl spreads the slice's power over its supply straps.

## Use

| command | what it does |
|---|---|
| `make check` | the landing checks (CI): sign-off's lock, design, bench, coverage and mutant checks at both levels, the slice through global placement, `signoff run --early` on both levels, the floorplan target script and bad inputs of our own checks |
| `make LEVEL=vbc_slice place` | synthesis to detailed placement of the slice, a database after each stage under build/vbc_slice/ |
| `make LEVEL=vbc_slice final` | on to clock tree, scan stitching, repair, routing, fill, final netlist, SPEF and GDS |
| `make LEVEL=vbc_slice views` | the routed slice's LEF abstract and timing views for the top, one corner per session |
| `make LEVEL=vbc_slice placed_views` | early views of the placed slice, which CI reads |
| `make LEVEL=vbc_top final` | the top with eight slice instances, to GDS |
| `make LEVEL=... handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of a level under build/handoff/ |
| `make signoff` | every level from the sources to GDS, `signoff run` on the slice and then the top, and our own checks, summarized in build/signoff/summary.txt |
| `make own-checks` | our own checks alone: flat timing, SLVT share, chains, utilization, channels, the top's IR drop with the slices' power spread, and the netlist simulations |

The thread count is pinned by `THREADS` (default 8). `make check` is the test command of CI, and takes about 25 minutes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/ | self-checking top-level testbench, memory models and reference model; tb/gate/ holds the netlist benches |
| doc/ | specification, interface, integration notes and design-review table |
| constraints/ | SDC by level, mode and interface |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| scripts/ | own checks, netlist simulations (scripts/sim/) and the layout picture |
| runs/ | table of runs and their records |
| tests/cases/ | inputs that our own checks must reject |
