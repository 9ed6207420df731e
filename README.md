# lautoka-vbc

lautoka-vbc is the visibility-buffer material classifier of a deferred-rendering GPU, built in ASAP7 at 1.06 GHz (943 ps at SS). Eight identical hardened slices (`vbc_slice`) each take four pixels a cycle, sort every 32x32 tile's pixels into one list per material in their SRAM macros, and send the lists as 32-pixel warps. The top (`vbc_top`) hands out tile coordinates, broadcasts draw-table writes, switches warps to the eight shader engines through an 8x8 credit-based crossbar, and holds the AHB-Lite registers, the IEEE 1149.1 TAP and the memory BIST control. The design has 96 `fakeram7` macros, 12 in each slice.

![routed slice](runs/vbc_slice_routed.png)

The routed slice (run `slice-route-6` in runs/runs.rst, drawn by scripts/layout_picture.py): twelve macros along the north edge in back-to-back pairs, and the logic in the rows below them (orange: standard cells). The top places eight of these in two rows of four around a central spine.

![routed top](runs/vbc_top_routed.png)

The top of run `top-r17` (the current RTL) at its final stage, routed in detail and judged by signoff-top-7 but not signed off: the eight slices (blue, the southern row mirrored), the crossbar, pixel skids, tile distributor, registers and TAP in the spine between them, and the warp port registers in the strip along the north edge.

## Status

The slice is signed off: signoff-slice-9 gives **SIGNOFF PASS** at `vbc_slice` (29 checks pass, setup +0.96 ps, hold +1.1 ps), and signoff-slice-10 gives SIGNOFF PASS again with the release bars (`signoff run --release`, commit 429d12f). They judged run slice-route-7, which `make LEVEL=vbc_slice THREADS=6 final views` built from an empty build folder through every stage at commit db2cd2e in 177 minutes; later `make` runs after flow edits for the top (slice-route-8 and slice-route-9) wrote the same databases byte for byte (runs/slice_route.rst). That build folder was lost with its machine, and run slice-route-10 built the slice again with the same `make` at 6 threads from an empty build folder (commits ae96985 and e1cacc9, the slice's files unchanged). Every figure repeats slice-route-7's, but on this machine its detailed route took 132.5 minutes (slice-route-7: 59.5) and its ECO route 148.6 minutes (81.5). signoff-slice-11 judged it at commit 04160e5 and gives **SIGNOFF PASS** again, with the same figures (runs/signoff_runs.rst). That folder too was lost with its machine: run slice-route-11 built the slice again with `make LEVEL=vbc_slice THREADS=6 final views` from an empty build folder at commit 334d10a in 229 minutes (detailed route 81.7 minutes, ECO route 100.4), with every figure of slice-route-7 (runs/slice_route.rst), and signoff-slice-12 judged it at commit 054d79f: **SIGNOFF PASS**, the same figures. Run top-r17 builds the top of the current RTL with `make LEVEL=vbc_top THREADS=14 final`, which runs the slice's own `make` first and found it up to date. It reached global route in about two hours on this machine, with setup −4.3 ps (TNS −6.9 ps) and hold −3.9 ps after repair and no overflow (top-r16q: 0.0 ps and −8.6 ps), and its detailed route took 198.5 minutes and ended with 0 router violations (runs/top_stages.rst). Its ECO's repair reached setup +0.26 ps and hold −0.36 ps on the extracted wires (the hold repair's log names 3 buffers, but it added 388, as a count of the database showed: trial top-r17d), the ECO's route took 157.6 minutes and ended with 0 router violations, and the threshold ECO, the final stage and the GDS followed (runs/top_stages.rst). signoff-top-7 judged that layout (below).

The top is not signed off. top-r17 is the only top of the current RTL (commits 250858f and 86fb35f, see RTL below); every other routed top named here is of the RTL before them (commit 27d5d85). What stands:

- top-r17, the current RTL through `make LEVEL=vbc_top THREADS=14 final` (stages 1 to 14 at commit 04160e5, stage 15 on at commit b23bc6c, the same flow files). signoff-top-7 judged its final layout in groups at commit 45e908f (runs/signoff_runs.rst): setup −29.8 ps at SS on 29 of 38,866 endpoints (0.27 ns in all), again from a crossbar input's `head_request` to an output's spine register; hold −22.3 ps at FF on 39 endpoints (−16.6 ps at TT, −5.0 ps at SS), the worst at pixel skid registers, whose clock at FF arrives 67 ps after the crossbar register that the input budget is measured from; 120 pins over the slew limit at SS, worst 452 ps; the ir tool row as before (4.41% and 4.25%), with our own check passing from its `make signoff` rule (1.49% and 1.44%); routing, lvs, gatesim (24 of 24), equiv, rtl, lock, design, size, structure, crossings, placement, macros, grid, levels, power (652.5 mW), parasitics and corners pass. The ECO's repair had ended at +0.26 ps and −0.36 ps, so its route again costs both: −83.6 ps setup after the route, −29.8 ps after the threshold ECO, and about 22 ps of hold at the skids. drc passes (0 violations over its 456 of 2,278 windows, run again at commit 8afd5cb on the same layout). The clock and constraint audits (clocks, sdc, exceptions, constrained) have no result on top-r17: their run at commit 8afd5cb was in its third mode when the machine was shut down, and top-r17's databases were lost with it; they last reported on top-r10 (signoff-top-3: clocks open on port skew, the other three pass).

- top-r16q is the best top of the RTL before the mends, routed in detail through every stage (runs/top_stages.rst): its grid and stages to global route as below, then by hand at 14 threads the detailed route (92 minutes, **0 router violations**), the ECO with the scripts of commit 01f7ef9 (repair to +0.015 ps setup and +2.0 ps hold on stage 14's extracted wires; its route, 95 minutes, again 0 violations), the threshold ECO, the final stage and the GDS. signoff-top-6 judged it at commit 031b4fc (runs/signoff_runs.rst): setup −35.5 ps at SS on 17 of 38,860 endpoints (0.18 ns in all; top-r16: −75.8 ps), hold −21.7 ps at FF on 30 endpoints (−13.4 ps at TT, −3.7 ps at SS), all pixel skid registers, most of `gen_pixel[6]`; 87 pins over the slew limit at SS, worst 511 ps; the ir tool row as before, with our own check passing (1.50% and 1.46%); lock, design, size, structure, crossings, placement, macros, grid, routing, levels, equiv, rtl, gatesim (24 of 24), power (652.5 mW), parasitics, corners, lvs and, for the first time at the top, drc pass; the clock and constraint audits had not reported when this was written. Commit 01f7ef9 closed top-r16's worst hold class (the slices' inputs): the ECO had read the slices' clock 27 ps early after its branch balance. The route still costs setup (+0.015 ps at the repair, −78.3 ps after the ECO's route, −35.5 ps after the threshold ECO); a view of the legalized repair (trial top-r16m) reads about −38 ps already before the route.
- top-r16 is the first top taken through every stage of the flow: the current sources through `make LEVEL=vbc_top THREADS=8 global_route` (commits 429d12f and b041743), then by hand at 14 threads the detailed route (commit eca0567), the ECO (stage 15, commit 0d932f1), the threshold ECO (stage 16), the final stage and the GDS. Its ECO route ended with **0 router violations**, the first top route of the flow without one, because the ECO's incremental global route now re-routes only the nets with a pin outside their guides and keeps stage 13's guides for the rest (commit 0d932f1, trial top-r14z). Timing did not hold through that route: the ECO's repair took setup from −106.5 ps to −5.4 ps on stage 14's extracted wires, the route of every signal wire again gave −190.7 ps, and the threshold ECO −75.8 ps on 34 endpoints (TNS −672.4 ps), hold −20.2 ps, 129 slew or capacitance misses. The worst paths are the crossbar's, from an input's `head_request` to an output's spine register, with about 200 ps on the last net. That net had been joined from two by the repair's removal of a buffer, and the ECO's incremental global route laid it again mostly on M2 and M3 (29.8 to 53.4 fF). Commit 4f2f679 therefore keeps every buffer in the top's ECO repair, which on the same database reaches the same −5.4 ps (trial top-r16x), and top-r16q was routed with it. signoff-top-5 judged this layout in part (runs/signoff_runs.rst): routing (for the first time at the top), lvs, gatesim on the top's synthesized and final netlists, equiv, rtl, structure, crossings, placement, macros, grid, power, parasitics, corners and levels pass; slack, electrical (125 pins over the slew limit at SS) and the ir tool row stay open; drc and the clock and constraint audits had not reported when the run was stopped at the end of the pass.
- Trial top-r17h tried a second ECO repair round on the legalized database, in a session of its own, on top-r17's tree stage with placement estimates in place of extraction. A hold repair that followed a setup repair in one session read too few misses there (48 against 436 when the view was read again); the cause was not shown. The second round's own hold repair did not converge in that view (setup −61.6 ps at one skid register after it), so it is not in the flow. On top-r17's routed database and its extraction, the first round's hold repair saw its misses (420 below 0 before it, 2 after), so stage 15 is unchanged (trial top-r17d, runs/top_stages.rst).
- top-r16q repeats top-r16 from its grid with the placement's routability mode on the global router's layers (commit 7c784d7). Before, that mode took every tile over a slice as overflowing and did not spread the crossbar's output multiplexers at the spine's middle. With it, the global route stage takes 64 minutes instead of 173, and setup at global route after repair is 0.0 ps (TNS 0), hold −8.6 ps (top-r16: −8.0 ps, TNS −13.6 ps, hold −17.8 ps). It was then routed (above).
- The scan, BIST and reset simulations pass on the final netlists of top-r17 and slice-route-10 (scan at commit 45e908f, reset and BIST at commit 8afd5cb), as on top-r14e's (runs/netlist_sims.rst). On top-r16q the scan simulation through all 36 chains passes; its reset and BIST simulations had not finished at the landing. Flat timing on the same netlists reads the slice-to-crossbar hold 12 ps worse than the slice's timing view does, so the ECO's hold repair at the top keeps 12 ps more margin at the slices' edges (commit 4fe6250, run in top-r16's ECO).

A clean `make signoff` of both levels has not been run, and as the flow stands it would not fit in 6 hours (see below).

**RTL.** The RTL was frozen at commit cca3754 and has changed seven times since, each time for a reason from a report (runs/runs.rst, RTL freeze). The latest, commits 250858f and 86fb35f, mend two defects found by probing the block against its interface (runs/reset_defects.rst): after `hresetn` a new core access could overtake one that the core side had not yet acknowledged (a frame start, or a draw-table write held by a BIST run), and it ended OKAY without being carried out; the hclk side now raises a core request only while the core side's synchronized busy flag is low. And Test-Logic-Reset reached through `tap_tms` left `test_mode` and `bist_select` set; they now clear there, as IEEE 1149.1 requires. The top bench has a case for each, which failed on the RTL before the mends, and a case with a second `hresetn` while an access waits behind a cut-off one (commit 3ea4b57). The busy flag's hand-off holds for core periods up to about 1.6 ns, which the interface's 943 ps meets; runs at slower core clocks fail as predicted (runs/reset_defects.rst). Commit 2b2d8a5 added a two-entry pixel skid per stream in the spine, a spine register after each crossbar output multiplexer, a port register per warp link in the north strip and two credit registers (signoff-top-2: −124.6 ps into the warp port registers; flat timing: −242.5 ps from `pix_data[500]`), and settled two open points of the specification: the TAP's update registers load on the falling edge of `tck`, and a draw-table write under the TAP's BIST select ends with ERROR. Commit c27af8e made the crossbar input buffer's queue follow a dequeue one cycle late (top-r5: the allocator loop at −137.5 ps). Commit 67f0f44 registers each input buffer's head as the allocators see it (valid, tail, a decoded request per SE, the ring's head select), loaded with the next cycle's head (top-r8b: −263.9 ps from `shift_pending` through the head multiplexer), and commit bbcb830 lets a free output send without waiting for its grant and has each input decode its first two queue places before the dequeue picks one (top-r9: −194.7 ps around the allocator loop). Neither changes a port: a unit run of 400,000 cycles of random traffic matched the previous crossbar at every output, and the top's bench, coverage and mutants pass on both (runs/top_stages.rst). Commit bae737f registers every slice's BIST busy, done, fail and record at the top before the logic across the slices (top-r12: −140.0 ps at `reg_bist_record[35]`, 74 of the 300 worst endpoints on BIST returns); a start that meets one in flight is dropped by the broadcast unit, and the records are taken a cycle later, with new bench checks for both (runs/top_bist_status.rst). Commit 27d5d85 sets the flit's bit 143, zero by the interface and tied in every slice, at the crossbar's inputs instead of carrying it over the spine (top-r13i and top-r14: 8 pins at 685 ps of slew on slice 4's copy); no port changes, and the top's bench, coverage and mutants pass on it. Synthesis then drives bit 143 of each warp port from a tie cell; the flow gives each of these eight outputs a tie of its own beside its pin, and the top's sign-off configuration lists them as constant outputs, as the slice's lists its own (commit b041743). The slice's RTL is unchanged.

Figures are from the runs named in the table (runs/runs.rst). The slice's come from run slice-route-7 (commit db2cd2e) and its sign-off runs signoff-slice-9 at commit 58aaac8 and signoff-slice-10 (release bars) at commit 429d12f. The top's come from top-r17 (the current RTL through `make`, stages 1 to 14 at commit 04160e5 and stage 15 on at commit b23bc6c, with trial top-r17d at commit b23bc6c), from signoff-top-7 at commit 45e908f on its final layout and our own checks on the same layout at the same commit, with its drc and the reset and BIST simulations at commit 8afd5cb (runs/signoff_runs.rst, runs/netlist_sims.rst), and from the trials top-r5 to top-r16q (top-r14 and its routed variants top-r14e and top-r14d at commit ecf8de2, top-r15's tree stage at commit 8616c4d, top-r14x's ECO at commits 429d12f to 774beac, top-r16 to global route at commits 429d12f and b041743 and after it by hand at commits eca0567 (detailed route) and 0d932f1 (ECO to final), top-r16q at commit 0d932f1 with the placement change of 7c784d7 to global route and after it by hand at commit e1cd8b6 (detailed route) and 01f7ef9 (ECO to final), top-r16x at commits 4f2f679 and 01f7ef9, top-r16m at commit 031b4fc with a scratch ECO script), from signoff-top-6 at commit 031b4fc on top-r16q's final layout and signoff-top-5 at commit 9805375 on top-r16's, from the netlist simulations and flat timing on top-r14e (runs/netlist_sims.rst), from signoff-top-4 at commit ecf8de2 on top-r14e and signoff-top-3 at commit b4883c5 on top-r10 where a row names them, and, where a row says so, from signoff-top-2 on top-eco-2, which predates the register stages. The function figures of both levels were measured by sign-off's bench, coverage and mutant checks on the RTL of commit 86fb35f (`signoff run signoff/vbc_top.toml --only lock,design,bench,coverage,mutants`, and the same for the slice, whose bench is the top bench; runs/reset_defects.rst), the top's again with the bench of commit 3ea4b57 (17 of 17, 98.84% and 98.40%, 28 of 30 and 20 of 20) and the slice's in signoff-slice-11, and both again with the bench of commit 6e6fe5c, whose `reset_core` run also sweeps a core reset of 128 core cycles over a core access and requires the access to end before the release (runs/mutants.rst, Faults from outside the draw): top 17 of 17, 98.84% and 98.40%, 28 of 30 and 20 of 20; slice 12 of 12, 99.61% and 99.62%, 29 of 30 and 20 of 20. Gatesim has not been run with that bench: top-r17's netlists were lost with its build folder, and the slice's gatesim runs do not include `reset_core`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| tile throughput (`bench_tile_cycles`) | at most 256 cycles | 256 | signoff-slice-9, bench `workload` | met |
| tile latency at the slice (`bench_tile_latency_cycles`) | at most 11 cycles | 9 (13 from the block's pixel handshake to its `warp_valid`) | signoff-slice-9, bench `workload` | met |
| bench runs | all pass | slice 12 of 12 on RTL and its netlists (gatesim); top 12 runs, 17 of 17 items on the RTL of commit 86fb35f with the bench of commit 6e6fe5c; gatesim 24 of 24 on top-r17's synthesized and final netlists with the bench before commit 6e6fe5c (not run with it) | signoff-slice-9; top on commit 86fb35f's RTL; signoff-top-7 | met |
| coverage | 90% of lines and branches | slice 99.6% and 99.6%; top 98.8% and 98.4% (`vbc_ahb_regs.sv` line 198, the cut-off of an access that has not raised its request, is unreached; runs/mutants.rst) | both on commit 86fb35f's RTL with the bench of commit 6e6fe5c | met |
| mutants | 85% of 30, 70% of 20 | slice passes; top passes with its two known survivors (all three survivors, one of them at the slice, are shown equivalent in runs/mutants.rst) | both on commit 86fb35f's RTL with the bench of commit 6e6fe5c (slice 29 of 30, 20 of 20; top 28 of 30, 20 of 20) | met |
| setup, all modes, SS | closed | slice +0.96 ps; top −29.8 ps on 29 endpoints at top-r17's final stage (+0.26 ps after the ECO's repair before its route, −83.6 ps after the route, then the threshold ECO); top-r16q: −35.5 ps | signoff-slice-9; signoff-top-7; signoff-top-6 | met at the slice |
| hold, all modes, FF | closed | slice +1.1 ps; top −22.3 ps at FF on 39 endpoints (−5.0 ps at SS, −16.6 ps at TT), the worst at pixel skid registers (top-r16q: −21.7 ps on 30) | signoff-slice-9, signoff-top-7 | met at the slice |
| clock-pin slew | 60 ps at TT | slice 24.4 ps; top 135.3 ps on 29 pins (the flow now splits the wide net behind them) | signoff-slice-9, signoff-top-3 | met at the slice |
| port skew | 47.2 ps | slice 20.2 ps; top 85.0 ps, the pixel skids on the tree builder's tree (since then on a branch of their own: every branch within 21 ps of the others at global route in top-r13) | signoff-slice-9, signoff-top-3 | met at the slice |
| slew and capacitance | Liberty's limits | slice pass; top 120 pins over at SS (62 at TT, 56 at FF), worst 452 ps at place30483/A (top-r16q: 87 pins) | signoff-slice-9, signoff-top-7 | met at the slice |
| static IR drop | 3% at 1.25 times peak power (slice share 0.6%, top 1.8%) | slice 0.32%; top VDD 1.49%, VSS 1.44% on top-r17 with our own check (sign-off's centre-fed reading, 4.25% and 4.41% on top-r10, top-r14e, top-r16, top-r16q and again on top-r17, is a tool item) | signoff-slice-9; scripts/top_ir.tcl through its `make signoff` rule on top-r17 with signoff-top-7's power | met at the slice; the top by our own check |
| power | | slice 77.7 mW at the full-rate workload; top 652.5 mW with each slice at its own run's 77.7 mW | signoff-slice-9; signoff-top-7 | |
| DRC and LVS | no marker beyond a stock block's | slice passes, router 0 violations; top-r17: router 0 violations after stage 14 and after the ECO's route; drc (0 violations over 456 of 2,278 windows, its own sampling), routing and lvs pass | signoff-slice-9, signoff-top-7 | met at the slice and on top-r17 |
| slice equivalence | final netlist equals the synthesized one and the RTL | pass | signoff-slice-9 | met |
| slice size (`size` check) | 67,500 cells (1.5 x 45,000) | 44,004 with buffers and ties aside (49,153 synthesized cells) | signoff-slice-9 | met |
| top size (`size` check) | 96,000 cells (1.5 x 64,000) | 55,112 with buffers (49,557 without buffers and ties, 18,677 registers) | `signoff run --only size` on the synthesis of commit 86fb35f's RTL, with the placed slice's views | met |
| die area | slice 18,700 um², top 222,200 um² | slice 18,689 um²; top 222,142 um² (660.312 x 336.420 um, north strip 5.94 um taller) | signoff-slice-9; the top's floorplan at commit 75ca1bf | met |
| SLVT share | at most 25% of cells | slice 0% of 52,272 cells in its final netlist (LVT 33.2%, RVT 66.8%); top 0% of 67,685 cells in top-r17's final netlist (LVT 38.3%, RVT 61.7%) | scripts/check_slvt.tcl on slice-route-6 and top-r17 | met |
| slice utilization (as the plan defines it) | 56% | 55.8% at the floorplan | slice-route-4 (the same floorplan in slice-route-6) | met |
| channels between slices | at most 10 um | 5.02 um, no cell inside | scripts/check_floorplan.tcl on top-r17 | met |
| scan chain balance | within 5% | slice 0.15% (2,593 / 2,590 / 2,587 / 2,594); top 0.04% (4,645 / 4,643 / 4,646 / 4,646) | scripts/check_chains.tcl on slice-route-6 and top-r17 | met |
| clock-domain crossings | every crossing listed and bounded | slice 4 of 4; top 12 of 12 items (four listed with their reasons and not verified) | signoff-slice-9, signoff-top-7 | met |
| flat timing across the hierarchy | closed | top-r17 with slice-route-10: func setup −46.8 ps at SS (the top's reset forwarding into slice 2's BIST state), hold −10.1 ps at FF (the same forwarding into a pixel skid); shift setup −108.6 ps at SS (`bist_select` into slice 3's draw-table write data), hold −10.1 ps at FF; bist the same as func, run at the top for the first time (top-r16q: func −90.6 ps and −2.5 ps) | scripts/flat_timing.tcl through its `make signoff` rules on top-r17 | missed |
| BIST, scan and reset netlist simulations | pass | scan through all 36 chains, BIST on good memories and with two stuck bits (each located over the TAP and AHB-Lite), and the four-state reset check pass on top-r17 and on top-r14e; on top-r16q scan passes (reset and BIST not run) | scripts/sim/ through their `make signoff` rules on the final netlists of top-r17 and slice-route-10; scripts/sim/ on top-r14e's, top-r16q's and slice-route-7's (runs/netlist_sims.rst) | met on the current top (zero-delay) |

What is open, with its figure, stands in signoff/pending. Other open points:

- The top is not signed off. On top-r17 (signoff-top-7) setup misses by 29.8 ps on 29 endpoints, hold by 22.3 ps at FF on 39 endpoints (the worst at pixel skid registers), and 120 pins are over the slew limit. The ECO's repair reached +0.26 ps and −0.36 ps on stage 14's wires, and its route gave −83.6 ps and −23.8 ps; the threshold ECO then took setup to −29.8 ps. top-r16q (signoff-top-6) went the same way: +0.015 ps and +2.0 ps at the repair, −78.3 ps and −20.4 ps after the route, −35.5 ps and −21.7 ps at sign-off. So the ECO's route of every signal wire costs the margins that its repair leaves, at the same paths each time (a crossbar input's `head_request` to an output's spine register, and the pixel skids' inputs). On top-r16q a timing view of the repaired database after its legalization (changed nets estimated, the rest on stage 14's SPEF) already reads −38.1 ps setup and −4.4 ps hold at FF, so part of the loss lies between the repair and the database it writes: the changed cells move up to 60 um when legalized, and the tree and tie edits come after the repairs. Trial top-r16m (the slice's 40 ps margin at the top and a second repair after legalization) reached +29.2 ps setup in such a view, with hold not yet trusted there, and was not routed. The next steps are a hold repair on the routed database with a route of the changed nets alone that keeps every other wire, and margin at the ECO's repair for the paths that its route moves. The flow's earlier losses through the ECO's route are fixed: the nets that buffer removal joined (commit 4f2f679) and the slices' clock read 27 ps early after the ECO's branch balance (commit 01f7ef9). The M6 margin that the slice's abstract leaves free at its west and east edges, where the top's centre-column straps run, gave the only violations of top-r16's and top-r14's first routes (slice 1's east edge); top-r16q's routes had none, and no blockage has been added.
- The slice's setup closes by +0.96 ps in signoff-slice-9, through the threshold-swap ECO (flow/eco_vt.tcl), which moves no wire. The ECO before it still routes every signal wire again in detail (81.5 minutes in slice-route-7), and that route moved untouched wires by up to 65 ps in slice-route-5 and slice-route-6, so its repair's figure is not the block's; a route of only the changed nets stopped with DRT-1231 twice (runs/slice_route.rst). The margin is thin: the paths from the write stage into the link table's group register broadcast a one-hot read line over most of the slice.
- No clean `make signoff` of both levels has been run, and as the flow stands it would not fit in the 6 hours it must: the slice takes about 3 hours at 6 threads (slice-route-7: 177 minutes, three quarters of it in its two detailed routes), and top-r16's stages add up to about 7.5 hours (9 minutes to placement and 25 for the tree and its repair at 8 threads, 173 for global route at 8 threads, 118 for the detailed route and 136 for the ECO at 14 threads, 17 for the threshold ECO, final and GDS). top-r16q's placement takes the global route stage to 64 minutes at one thread, and its detailed route took 92 minutes and its ECO 107 at 14 threads, so the top alone comes to about 5.5 hours; a route of only the changed nets would shorten the ECO. No full build has these yet. The trial of routing only the slice's changed nets went no faster (slice-inc, runs/slice_route.rst). `make signoff` runs the slice's sign-off beside the top's flow. Since `make` keeps a stage whose inputs' content is unchanged, and the flow writes identical databases from identical inputs at the same thread count, flow edits that touch only the top rebuild the slice in minutes where its own stages' outputs do not change (slice-route-8, slice-route-9); edits of the ECO's scripts (commits 4fe6250, 774beac, 0d932f1 and 01f7ef9) and of global placement (7c784d7, where the slice's path is unchanged) made the slice's global placement and its ECO stage run again; slice-route-10 runs them. The top's own ECO settings now live in flow/eco_top.tcl, which only the top's ECO stage reads (commit e1cacc9), so tuning them no longer reruns the slice's ECO. On the machine of slice-route-10 the slice's detailed route took 2.2 times as long as in slice-route-7, and top-r17 took about 8.6 hours at 14 threads there: 5.4 to the end of the detailed route (3.3 of them in it), 2.9 for the ECO (2.6 in its route) and 0.4 for the threshold ECO, the final stage and the GDS.
- The top's grid was changed (runs/top_ir.rst): both rails' bumps reach every die edge, and M8 and M9 carry 2 um straps in a pair every 8 um. Sign-off's ir check feeds each slice's power at the slice's centre column and read 4.12% on VDD and 4.38% on VSS on top-eco-2, against the top's 1.8% share. That is the tool's load model, since the slices' current enters the top's straps along every strap, so the item stands in the pending list as a tool item, and our own check scripts/top_ir.tcl, which spreads each slice's power over its straps, stands in for it. Tried again on top-r10 (signoff-top-3), sign-off read 4.25% on VDD and 4.41% on VSS the same way, and our own check 1.46% and 1.44%, which passes. Tried again on top-r14's routed layout (signoff-top-4), sign-off read 4.25% on VDD and 4.41% on VSS at the slices' centres, so the row stands; our own check was not run on that layout. Until commit dda953b our own check read the slice's view from a folder that no rule writes, so in a clean `make signoff` it and its overload case would have failed on the missing file; it now reads the view that `make LEVEL=vbc_slice views` writes. On top-r17, sign-off read 4.25% on VDD and 4.41% on VSS again (signoff-top-7), and our own check, run through its rule in mk/signoff.mk on that run's power, read 1.49% and 1.44% and passes; its overload case, every slice at four times its power, fails for the overload (5.21% and 5.70%), not for a missing file (runs/reset_defects.rst).
- The slice is about 1.4 times its first estimate of 24,000 cells, with the bins per tile at 16 (runs/slice_bins.rst). The specification's figures were corrected to 34,000 for the slice and 48,000 for the top at the RTL freeze.
- The core reset's test-mode bypass is built from plain gates, which sign-off's reset-crossing search does not hold by case analysis, so that crossing is listed with its reason instead of being verified.
- Three mutants survive, one in the slice and two at the top; each is shown equivalent at the ports in runs/mutants.rst.
- No bench run reaches the cut-off of a core access that has not yet raised its request (`vbc_ahb_regs.sv` line 198, which coverage lists as unreached beside the state machine's default arm). By reasoning, a fault on that arm alone would end the access with ERROR a cycle or two later through the other arm, and no check bounds that delay (runs/mutants.rst, Faults from outside the draw).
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
| `make signoff` | every level from the sources to GDS, `signoff run` on the slice (beside the top's flow) and on the top, and our own checks, summarized in build/signoff/summary.txt |
| `make own-checks` | our own checks alone: flat timing, SLVT share, chains, utilization, channels, the top's IR drop with the slices' power spread, and the netlist simulations |
| `scripts/sim/scan_sim.sh TOP.v SLICE.v` (likewise `bist_sim.sh`, `reset_sim.sh`) | one netlist simulation on two final netlists: scan shift through all 36 chains, BIST on good memories and with two stuck bits read over the TAP and AHB-Lite, or the four-state reset check (runs/netlist_sims.rst) |

The thread count is pinned by `THREADS` (default 8) and, for the slice's runs under the top's or the sign-off target, by `SLICE_THREADS` (default 6). `make check` is the test command of CI, and takes about 15 to 20 minutes.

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

Three scripts lie outside the build and CI and serve layouts that the current flow no longer makes: scripts/regrid_slice.tcl and scripts/regrid_top.tcl rebuild the supply grid on a layout routed before a grid change (runs/top_ir.rst), and flow/top_groute_trial.tcl global-routes a placed top as a trial (runs/top_route_trial.rst). Each runs with the flow of the commit that added it: a6fc67e, 402a948 and a2ddc6a.
