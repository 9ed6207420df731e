# lautoka-vbc

lautoka-vbc is the visibility-buffer material classifier of a deferred-rendering GPU, built in ASAP7 at 1.06 GHz (943 ps at SS). Eight identical hardened slices (`vbc_slice`) each take four pixels a cycle, sort every 32x32 tile's pixels into one list per material in their SRAM macros, and send the lists as 32-pixel warps. The top (`vbc_top`) hands out tile coordinates, broadcasts draw-table writes, switches warps to the eight shader engines through an 8x8 credit-based crossbar, and holds the AHB-Lite registers, the IEEE 1149.1 TAP and the memory BIST control. The design has 96 `fakeram7` macros, 12 in each slice.

![placed top](runs/vbc_top_placed.png)

The placed top (run `top-place` in runs/runs.rst, drawn by scripts/layout_picture.py): eight slices in two rows of four, the north row in R0 and the south row mirrored, with the shared logic in the spine. Orange shows standard-cell density, and the crossbar gathers at the middle of the spine.

## Status

Built so far: the full RTL with its testbench, and both levels synthesized and placed at 943 ps. Clock trees, routing, GDS and a full sign-off run are not built yet, so nothing is signed off. Figures are from commit 270fb19 and the runs named in runs/runs.rst.

| target | limit | measured | run | state |
|---|---|---|---|---|
| tile throughput (`bench_tile_cycles`) | at most 256 cycles | 256 | bench `workload` | met |
| tile latency (`bench_tile_latency_cycles`) | at most 11 cycles | 11 | bench `workload` | met |
| bench runs | all pass | 12 of 12 | `signoff run --only bench` | met |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | `signoff run --only mutants` | met |
| slice placed WNS at SS | no worse than -47 ps (5% of 943) | +4.8 ps (TNS 0) | `slice-place` | met |
| top placed WNS at SS | no worse than -47 ps | -25.3 ps (TNS -0.34 ns) | `top-place` | met at placement |
| slice size (`size` check) | 48,000 cells (1.5 x 32,000) | 33,607 without buffers, 37,307 in all | `slice-place` synthesis | met; the plan's 24,000 is not |
| top size (`size` check) | 36,000 cells (1.5 x 24,000) | 42,449 without buffers, 46,441 in all | `top-place` synthesis | missed |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | both syntheses | met |
| slice utilization (as the plan defines it) | 56% | 55.6% at the floorplan | `slice-place` | met |
| channels between slices | at most 10 um | 5.0 um | `top-place` | met |
| top aspect | about 2:1 | 2.00 : 1 | `top-place` | met |
| `signoff run --early` | passes | SIGNOFF PARTIAL, every check passed | both levels, placed | met |
| setup and hold in all modes, both corners | closed | not run (no clock tree or routing yet) | | open |
| static IR drop | 3% at 1.25 times peak power | not run | | open |
| scan chain balance | within 5% | chains not stitched yet | | open |

What is open, with its figure, stands in signoff/pending. Other open points:

- The top misses its cell ceiling because the crossbar's input buffers (eight inputs, eight entries of 176 bits) are 11,264 flops on their own, and the credit round trip needs at least seven entries. The top's estimate of 18,000 cells did not count them.
- The slice is about 1.4 times the plan's 24,000 cells with the bins per tile at 16, the low end of the accepted range (runs/slice_bins.rst).
- A trial global route of the placed top overflowed (179,665 overflows, vertical on M3 and M5 over the slices, M7 nearly unused), so the spine's track budget is not yet shown in a route. The scan inputs share one temporary tie net until the chains are stitched, which shows as a slew miss.
- Two mutants survive the bench because no port shows them (runs/mutants.rst).
- The timing rework of the slice (a held draw-table register and a two-cycle link-table walk) changed the slice's architecture after the design review, and has not been reviewed again.

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with read_slang, OpenROAD, Verilator and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The repository holds no kit file.

## Use

| command | what it does |
|---|---|
| `make check` | the landing checks: sign-off's lock, design, bench and mutant checks, the slice through global placement, `signoff run --early` on both levels, and the floorplan target script |
| `make LEVEL=vbc_slice place` | synthesis to detailed placement of the slice, a database after each stage under build/vbc_slice/ |
| `make LEVEL=vbc_slice views` | the slice's LEF abstract and timing views for the top |
| `make LEVEL=vbc_top place` | the top with eight slice instances |

The thread count is pinned by `THREADS` (default 8). `make check` is the test command of CI.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/ | self-checking top-level testbench and reference model |
| doc/ | specification, interface, integration notes and design-review table |
| constraints/ | SDC by level, mode and interface |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| scripts/ | own checks and the layout picture |
| runs/ | table of runs and their records |
| tests/cases/ | inputs that our own checks must reject |
