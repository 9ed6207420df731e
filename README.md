# lautoka-vbc

lautoka-vbc is the visibility-buffer material classifier of a deferred-rendering GPU, built in ASAP7 at 1.06 GHz (943 ps at SS). Eight identical hardened slices (`vbc_slice`) each take four pixels a cycle, sort every 32x32 tile's pixels into one list per material in their SRAM macros, and send the lists as 32-pixel warps. The top (`vbc_top`) hands out tile coordinates, broadcasts draw-table writes, switches warps to the eight shader engines through an 8x8 credit-based crossbar, and holds the AHB-Lite registers, the IEEE 1149.1 TAP and the memory BIST control. The design has 96 `fakeram7` macros, 12 in each slice.

![placed top](runs/vbc_top_placed.png)

The placed top (run `top-place` in runs/runs.rst, drawn by scripts/layout_picture.py): eight slices in two rows of four, the north row in R0 and the south row mirrored, with the shared logic in the spine. Orange shows standard-cell density, and the crossbar gathers at the middle of the spine.

## Status

Built so far: the full RTL with its testbench, both levels synthesized and placed, the slice taken through clock tree, scan stitching, routing and GDS from the current sources (run slice-route-2), and the top placed with a clean trial global route and its chains stitched in a trial. The top has no routing or GDS yet. Sign-off's layout, logic and timing checks have run on the slice group by group, but no whole `signoff run` has been made at either level, and nothing is signed off. Figures are from the runs named below (runs/runs.rst), at commit a2ddc6a unless a run says otherwise. The RTL is not frozen: the slice's timing may still call for RTL changes (see below).

| target | limit | measured | run | state |
|---|---|---|---|---|
| tile throughput (`bench_tile_cycles`) | at most 256 cycles | 256 | bench `workload` | met |
| tile latency (`bench_tile_latency_cycles`) | at most 11 cycles | 11 | bench `workload` | met |
| full tiles after padded tiles | 256 cycles from the third | 256 (448 for the first two) | bench `flush` | met |
| table writes to a held slice | within 40 `hclk` cycles | 7 | bench `dtwrite` | met |
| bench runs | all pass | 12 of 12 at the top, 8 at the slice | `signoff run --only bench` | met |
| coverage | 90% of lines and branches | top 98.5% / 97.7%, slice 99.6% / 99.6% | `--only coverage` (mutants-2) | met |
| mutants | 85% of 30, 70% of 20 | top 28/30, 20/20; slice 29/30, 20/20 | `--only mutants` (mutants-2) | met |
| setup in all modes at SS | closed | slice −233.2 ps (1,410 endpoints); top −99.9 ps placed | slice-route-2, top-place-2 | missed |
| hold in all modes at FF | closed | slice −4.7 ps (13 endpoints); top not built | slice-route-2 | missed |
| clock slew | 60 ps | slice 351.9 ps on 713 pins | slice-route-2 | missed |
| slice routing and layout checks | placement, grid, routing, macros pass | pass (antenna N/A in ASAP7) | slice-route-2, `--only` groups | met |
| slice equivalence | final netlist equals the synthesized one and the RTL | equiv and rtl pass | slice-route-2 | met |
| top global route | no overflow | 0 (trial on the placed top; was 179,962) | top-route-trial | met in trial |
| slice size (`size` check) | 48,000 cells (1.5 x 32,000) | 34,199 without buffers, 37,946 in all | `--only size` | met; the plan's 24,000 is not |
| top size (`size` check) | 36,000 cells (1.5 x 24,000) | 42,441 without buffers, 46,433 in all | `--only size` | missed |
| SLVT share | at most 25% of cells | slice 0% of 43,856; top 0% placed | scripts/check_slvt.tcl, slice-route-2 | met so far |
| slice utilization (as the plan defines it) | 56% | 55.5% at the floorplan | scripts/check_floorplan.tcl | met |
| channels between slices | at most 10 um | 5.0 um, no cell inside | scripts/check_floorplan.tcl on the placed top | met |
| scan chain balance | within 5% | slice 0.12%; top 0.25% in an unrouted trial | slice-route-2, top-cts-trial, scripts/check_chains.tcl | open at the top |
| clock-domain crossings | every crossing listed | 12 of 12 at the top, 4 of 4 at the slice, on placed databases | `--only crossings` | met so far |
| static IR drop | 3% at 1.25 times peak power | not run | | open |
| BIST netlist simulation | passes, and locates a stuck bit | passes, three planted faults located | scripts/sim/bist_sim.sh on the synthesized netlists | met on synthesized netlists |
| four-state reset simulation | no control output unknown | passes | scripts/sim/reset_sim.sh on the RTL and synthesized netlists | met on synthesized netlists |
| scan shift simulation | every chain shifts | the slice's four chains | scripts/sim/scan_sim.sh on the stitched slice | open at the top |

What is open, with its figure, stands in signoff/pending. Other open points:

- The slice misses setup by 233.2 ps after routing. The clock gates whose enables come from the S3 loop (per-bin registers and link-table entries) are clocked ahead of their registers, and neither a subtree nor direct drive worked; direct drive also left 628 slow clock pins in slice-route-1 (runs/slice_route.rst). Timing falls by about 165 ps from the repaired tree to global-route parasitics, not yet traced. The ECO stage's detailed route failed (931,632 violations at 30%), so the final slice has no ECO. A fix may need the gates' enables registered, which is why the RTL is not frozen.
- The top's placement loses timing because cells that global placement and repair put over the slices are legalized into the edge strips, up to 118 um away.
- The top misses its cell ceiling because the crossbar's input buffers (eight inputs, eight entries of 176 bits) are 11,264 flops on their own, and the credit round trip needs at least seven entries. The top's estimate of 18,000 cells did not count them.
- The slice is about 1.5 times the plan's 24,000 cells with the bins per tile at 16, the low end of the accepted range (runs/slice_bins.rst).
- The core reset's test-mode bypass is built from plain gates, which sign-off's reset-crossing search does not hold by case analysis, so that crossing is listed with its reason instead of being verified.
- One slice mutant and two top mutants survive because no port shows them (runs/mutants.rst).
- The platform has no layout for the fakeram macros, so they are empty cells in the GDS.
- None of the flat timing, scan, BIST and reset scripts has run on final netlists, because the top has none yet. `make signoff` and `make own-checks` have not been run end to end.

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The repository holds no kit file.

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
| `make own-checks` | our own checks alone: flat timing, SLVT share, chains, utilization, channels and the netlist simulations |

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
