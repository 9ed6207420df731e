Whole sign-off runs
===================

Each entry is one ``signoff run signoff/NAME.toml`` with nothing left out, on the databases of the run it names. The figures of the last run of each level are in runs/signoff.csv (written with ``--record``).

signoff-slice-1: the slice of slice-route-3, first ECO
------------------------------------------------------

The first whole run of the slice, on the database whose ECO stage had extracted parasitics before writing it. Run at 6 cores, 25 minutes; verdict SIGNOFF FAIL.

.. code-block:: text

   FAIL  lvs          fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS
   FAIL  routing      Min_Area/M2 13487, Corner_Spacing/M3 5805, Corner_Spacing/M4 2122 and more
   FAIL  drc          V1.M2.EN.2 11771, M3.S.6 1613, M2.S.6 342 and more; stock blocks have none
   FAIL  gatesim      bist and bist_faults fail on both netlists: "BIST passed with a stuck cell";
                      bist from random start 1: "TAP: IR captured 0000"
   FAIL  ir           drop/VSS 0.819% (at most 0.6), 5.73 mV
   FAIL  electrical   nothing fails under the pending row vbc_slice:electrical: remove the row
   OPEN  slack        setup/func/SS -24.3 ps, 213 of 21,253 endpoints, at u_link.group_q[123]
   OPEN  clocks       slew/func/TT 99.1 ps (at most 60) at scan_lockup_0_out/CLK, 3 pins
   PASS  lock, design, size, structure, equiv, rtl, crossings, grid, placement, macros, bench,
         coverage, mutants, parasitics, corners, power (77.5 mW), exceptions, constrained, sdc, goals

The routing, drc and lvs failures have one cause. The ECO stage extracted parasitics on the routed database and then wrote it. Extraction turns the detailed router's patches into plain wires, so the final DEF had none of its 98,082 patch rectangles, the minimum-area and enclosure rules broke wherever a patch had stood, and seven of the new wires came out of the GDS writer differently from the database. The ECO stage now writes the database before it extracts, and the slice's ECO was run again.

The stuck cells of our memory models did not take hold on the netlists, because the models matched their instance path as text and the netlists name the macros differently (``u_u_mem.g_list[5]...`` in the flattened copy). The TAP failure from random start 1 is traced in runs/gatesim.rst.

The clock-slew miss is at the scan-output lockup latches, which this slice still has beside the output pins on a long leaf wire. The current scan script places them beside the last flop of their chain, which a later build of the slice will show.

The drop on VSS is 0.82% against the 0.6% that the slice's share allows. It was not traced in this pass.

signoff-slice-2: the slice of slice-route-3
-------------------------------------------

The same slice after its ECO stage was run again with the database written before extraction (105,840 patch rectangles in the final DEF), its GDS streamed again and its views written again, with the bench of commit 7d4a43b. Run at 6 cores, 21 minutes; verdict SIGNOFF FAIL.

.. code-block:: text

   FAIL  ir           drop/VSS 0.81857 % (at most 0.6), 5.73 mV at place10433 (23.895, 106.92)
   FAIL  electrical   nothing fails under the pending row vbc_slice:electrical: remove the row
   OPEN  slack        setup/func/SS -0.024296 ns, u_write.write_macro[0] to u_link.group_q[123]; 213 of 21253 endpoints
   OPEN  clocks       slew/func/TT 99.13 ps (at most 60), scan_lockup_0_out/CLK; 3 of 10368 pins over
   PASS  lock, design, placement, size, structure, grid, crossings, equiv, lvs, bench, macros,
         parasitics, corners, routing, coverage, power, rtl, gatesim (18 of 18), drc, mutants,
         exceptions, constrained, sdc, goals

Routing, drc and lvs now pass, and gatesim passes from every start on both netlists with the bench fixes of runs/gatesim.rst. The electrical row has been removed from the pending list since, and an IR row added, so the same database now reads SIGNOFF OPEN by the list; that was not run again. The figures are in runs/signoff.csv: power 77.5 mW at the full-rate workload, 49,128 cells at synthesis, 445,068 um of signal wire.

The drop on VSS was not traced. The slice's grid is fed at its M6 pins, and the worst point lies at (23.9, 106.9 um), in the macro row near the north edge, between the first two macro pairs.

signoff-slice-3: the slice of slice-route-3, current sources
------------------------------------------------------------

The same database as signoff-slice-2, run again with the sources of commit 7e9fd90 (the RTL of the freeze at cca3754, whose change since signoff-slice-2 is assertion code only, and the bench of 899c087), so that the top's run finds a current run of the slice. Run at 3 cores beside other work, 45 minutes; verdict SIGNOFF OPEN: everything that fails stands in signoff/pending.

.. code-block:: text

   OPEN  slack        setup/func/SS -0.024296 ns, u_write.write_macro[0] to u_link.group_q[123]; 213 of 21253 endpoints
   OPEN  ir           drop/VSS 0.81857 % (at most 0.6), 5.73 mV at place10433 (23.895, 106.92)
   OPEN  clocks       slew/func/TT 99.13 ps (at most 60), scan_lockup_0_out/CLK; 3 of 10368 pins over
   PASS  lock, design, size, structure, equiv, grid, crossings, lvs, placement, bench (12 of 12),
         routing, macros, coverage, parasitics, electrical, corners, power, rtl, gatesim (18 of 18),
         drc, mutants, exceptions, constrained, sdc, goals

The figures written to runs/signoff.csv are those of signoff-slice-2, unchanged.

signoff-top-1: the top of top-route
-----------------------------------

The first whole run of the top, on the database of run top-route (no ECO) with the views and GDS of slice-route-3, at commit a9689b9. Run at 10 cores, 62 minutes, of which drc took 50 (456 of the die's 2,278 windows); verdict SIGNOFF FAIL.

.. code-block:: text

   FAIL  gatesim      0 of 24: vbc_slice.sv:345: Assertion failed in vbc_tb.dut.u_gen_slice[0].u_slice, at time 0
   FAIL  crossings    unlisted/func: 32 crossings scan_in[35] (asynchronous) to gen_slice[7].u_slice.scan_in[3];
                      other/gen_slice[*].u_slice.scan_out matches no crossing
   FAIL  routing      rules/Metal_Spacing/M6: 1, gen_slice[1].u_slice and net29539 at (326.5, 224.7)
   ERROR power, ir    power.macro_mw: fakeram7_256x32 must be a macro of the layout
   FAIL  electrical   slew/func/SS: 251 pins over, _42981_/Y 2.123 ns (at most 0.32), 130.5 fF
   FAIL  clocks       port_skew/func/SS/core_clk 84.7 ps (at most 47.2), warp_tag[44]; slew/func/TT 175 ps at warp_flit[867]/CLK
   FAIL  constrained  crossings/func: core_clk to hclk: no bound on the paths to u_ahb_regs.u_acknowledge_sync.first_q/SI
   FAIL  levels       build/signoff/vbc_slice/report.json says FAIL
   OPEN  size         42,441 cells without buffers and ties (at most 36,000)
   OPEN  slack        setup/func/SS -238.6 ps, 1,810 of 30,808 endpoints, TNS -134.9 ns; output_setup/func/SS -362.4 ps
                      at warp_flit[786]; hold/func/SS -10.6 ps (1 endpoint); hold/shift/SS -532.9 ps, 113 endpoints
   PASS  lock, design, bench, structure, placement, coverage, grid, equiv, macros, parasitics, corners, rtl,
         lvs, mutants, exceptions, sdc, drc, goals

Layout and function mostly hold: drc and lvs pass on the merged GDS with the slices' layouts inside, and bench, coverage, mutants, equiv and rtl pass. The misses fall into four groups.

Configuration and constraints. The top's configuration still gave the SRAMs a power of their own, although they are macros of the slices and each slice counts at the top with its own run's power, so power and ir stopped before running. The scan-out crossing entry described a path that the functional false path on scan_out already removes, and the scan inputs that feed the slices' chains had no entry. Chain 0 begins at an hclk register, so its scan input is a core_clk-to-hclk crossing, which the false path on scan_in left unbounded. In shift mode, every clock runs in phase from its own port, and the kit's scan flop times its D pin whatever its scan enable, so the functional crossings between core_clk and hclk read as 113 hold misses of up to 533 ps. All four are mended in the configuration and the SDC (see below).

The RTL. The list-macro assertions in vbc_slice fire at time 0 when the slices run as RTL in the top's gate-level bench, which starts its registers from random or all-ones values. They are now held off until the core reset has been seen once. The assertion logic is not synthesized, so the slice's netlist is unchanged.

Electrical. The 251 slew misses sit on the BIST-select net (an INVx1 driving nine pins across the die, 130 fF) and on the TAP registers' set and reset pins. The flow repairs with bist_select and test_mode held by case analysis, so repair_design sees those nets as constant and leaves them alone.

Timing. Setup misses by 239 ps inside the top and 362 ps at the warp outputs, where an INVx1 drives the long wire to the pin (490 ps). The register tree spreads by 140 ps between launch and capture on the worst paths. The top's ECO, which would repair the slews and setup on the routed database, was started after this run and stopped, because its detailed route would not finish within this pass.

Checks of these fixes, each an ``signoff run --only`` with its own output folder, on the same databases:

.. code-block:: text

   crossings (top)                        PASS  12 of 12
   power (top)                            PASS  642.36 mW, each slice at the 77.49 mW of its own run
   ir (top)                               FAIL  drop/VDD 7.4447 % (at most 1.8), 52.1 mV at gen_slice[1].u_slice (248.1, 266.4)
                                                drop/VSS 6.015 % (at most 1.8), 42.1 mV at gen_slice[6].u_slice (411.9, 64.5)
   gatesim (top, after cca3754)           FAIL  20 of 24: reset_ahb and reset_all fail on both netlists from every start
   bench, gatesim (top, bench fix)        PASS  17 of 17, 24 of 24
   structure, bench, coverage, rtl        PASS  (slice, after cca3754)

An ``--only slack,constrained,exceptions,sdc`` run with the new SDC was stopped after 75 minutes: the shift mode's timing at each corner was still writing its path facts, about half of what signoff-top-1 wrote, whose whole run took 62 minutes. The shift exceptions name 14,583 data pins in each direction, which slows every path query there. The hold reports that it had written read −10.6 ps at SS (the same scan input that misses in func) and −0.2 ps at FF in shift, against −532.9 ps before. Its slack, constrained, exceptions and sdc verdicts were not reached, so the constrained fix and the new exceptions are not yet judged by sign-off, and a narrower form of the shift exceptions is still to be found.

The top's IR drop was not traced in this pass. Its worst points lie over slices, and power is 642 mW over 0.22 mm2.

The two gate-level reset runs failed because of the bench, not the netlist. The bench drove hresetn from its class tasks, and Verilator then left some gates behind hresetn one edge stale, so the AHB register block's state register, which synthesis recodes one-hot, took two states at once on the edge after the reset and then an empty code from which the netlist has no way back. In the RTL, hresetn is read only inside clocked blocks, so the RTL runs were not affected. The bench now drives the port through a non-blocking copy. The empty code is unreachable in hardware, where hresetn is released on an hclk edge.

Own checks on the final databases
---------------------------------

``make own-checks`` at commit a9689b9, on top-route and slice-route-3, beside signoff-top-1 (build/signoff/summary.txt):

.. code-block:: text

   flat_func_slow     FAIL  setup WNS -374.2 ps TNS -203196.7 ps, hold WNS -10.6 ps (8324 drivers without parasitics)
   flat_func_fast     FAIL  setup WNS -38.9 ps TNS -126.7 ps, hold WNS -5.6 ps
   flat_shift_slow    FAIL  setup WNS -1093.2 ps, hold WNS -532.9 ps
   flat_shift_fast    FAIL  setup WNS -317.3 ps, hold WNS -354.7 ps
   flat_bist_slow     FAIL  as func slow
   flat_bist_fast     FAIL  as func fast
   slvt_vbc_slice     PASS  0.0% of 52247 cells
   slvt_vbc_top       PASS  0.0% of 60109 cells
   chains_vbc_slice   PASS  2590, 2588, 2590, 2596, widest 0.19% from the mean
   chains_vbc_top     PASS  3652, 3638, 3655, 3638, widest 0.25% from the mean
   utilization        PASS  0.557 at the floorplan, 0.601 placed
   channels_vbc_top   PASS  widest 5.02 um, no standard cell in the 6 channels
   sim_scan_sim       FAIL  top chain 3: element 3639 is scan_lockup_3_out (DLLx3) in the netlist and (DLLx1) in the chain file
   sim_bist_sim       PASS  record: slice 5 macro 9 element 1 address 200 bits 000020000
   sim_reset_sim      FAIL  Icarus build: "Method getc is not a string method" in the SRAM models

The 8,324 drivers without parasitics are the clock trees' dummy loads, whose outputs are open; the flat script now leaves them out, and flat_func_slow then fails on slack alone (-374.2 ps). The shift figures come from the slews of the BIST-select net (2.1 ns, 834 ps into one slice input buffer) and from the functional crossings, which the shift exceptions now take out. The scan trace now accepts a resized element of the same function, and the memory models build in Icarus. Run again on the same netlists, all three simulations pass: 36 chains shifted over 7,838 cycles, the BIST located the stuck bit, and the reset check ran to 1,661 ns with no control output unknown. Run again after the shift exceptions, flat timing of shift at SS reads hold +22.7 ps and setup -1093.2 ps (the BIST-select slew); shift at FF and bist were not run again.

top-timing-3: the top's timing group with the new constraints
-------------------------------------------------------------

A ``signoff run --only timing`` on the layout of top-route, with the constraints of commit 2eadc65 (shift exceptions named by the capturing clock's scan-flop data pins, scan_in into hclk bounded by one hclk cycle). Run at 3 cores, 91 minutes; the shift mode's path facts took 28 minutes, against the 75 minutes after which the run with -through exceptions was stopped.

.. code-block:: text

   OPEN  slack        setup/func/SS -0.23859 ns, 1810 of 30809 endpoints; output_setup/func/SS -0.36243 ns at warp_flit[786];
                      hold/func/SS and hold/shift/SS -0.01055 ns at u_xbar.gen_input[3].u_input.entry_tag[163]/SI
   OPEN  electrical   slew/func/SS 251 pins over, _42981_/Y 2.123 ns
   OPEN  clocks       port_skew/func/SS 0.084736 ns at warp_tag[44]; slew/func/TT 174.97 ps at warp_flit[867]/CLK
   OPEN  constrained  crossings/shift: core_clk to hclk, no bound on the paths to ahb_hrdata[0]/D and 42 more;
                      hclk to core_clk, core_acknowledge/D, core_rdata[0]/D and 110 more
   PASS  parasitics, corners, exceptions, sdc

The scan-input bound now satisfies the crossing checks of func and bist, and shift hold is down from −532.9 ps to the same −10.6 ps scan input as in func. The shift exceptions were false paths, which leave a crossing without any bound, so the constrained check failed in shift. They are now a one-shift-cycle set_max_delay with hold cut (commit bbf0982); in our own session on the same layout shift setup reads +277.4 ps and hold +22.7 ps at SS, and the crossing endpoints are bounded.

top-timing-4: the constraints after the shift bounds
----------------------------------------------------

``signoff run --only constrained,exceptions,sdc`` on the layout of top-route with the constraints of commit bbf0982, at 6 cores, 59 minutes. constrained passes every item (26 of 27; the 27th says that nothing fails under the pending row, which has been removed since), and exceptions and sdc pass. The run's verdict line reads SIGNOFF FAIL for that stale pending row alone.

signoff-top-2: the top of top-eco-2
-----------------------------------

The second whole run of the top, on the database of run top-eco-2 (top-route after the ECO stage, with the new grid) and the views and GDS of slice-route-3, at commit c74be70, with ``--record``. Run at 14 cores, 51 minutes, nearly all of it in drc (3,053 s, 456 of the die's 2,278 windows, beside the other checks); verdict SIGNOFF OPEN, with 22 checks passing and every failing item under a pending row.

.. code-block:: text

   OPEN  slack        setup/func/SS -124.6 ps, u_xbar.gen_input[1].u_input.field[3] to warp_flit[1020], 1,401 of 30,809
                      endpoints, 67.45 ns in all; output_setup/func/SS -118.9 ps at warp_tag[85]; hold/func/FF -5.5 ps at
                      warp_flit[867]/SI, 3 endpoints; bist and shift alike
   OPEN  electrical   slew/func/SS 86 pins over, _73849_/A1 and _42981_/Y 2.132 ns; capacitance/shift _42981_/Y 131.1 fF
   OPEN  clocks       port_skew/func/SS/core_clk 116.5 ps (at most 47.2), warp_tag[44] at 863.5 ps, mean 747.0 ps
   OPEN  ir           drop/VSS 4.38%, 30.7 mV at gen_slice[4].u_slice; drop/VDD 4.12%, 28.8 mV at gen_slice[5].u_slice
   OPEN  routing      rules/Short/M6: 1, gen_slice[2].u_slice and net29537 at (333.7, 216.1)
   OPEN  size         42,441 cells without buffers and ties (at most 36,000)
   OPEN  levels       build/signoff/vbc_slice/report.json says OPEN
   PASS  lock, design, bench, structure, placement, crossings, coverage, equiv, grid, gatesim, parasitics, macros,
         power, corners, rtl, lvs, mutants, exceptions, constrained, sdc, drc, goals

Against signoff-top-1, the configuration and constraint faults are gone (power, crossings, constrained and gatesim pass), setup inside the top went from −238.6 to −124.6 ps and at the warp outputs from −362.4 to −118.9 ps, hold from −10.6 ps at SS to −5.5 ps at FF, the slew misses from 251 to 86 pins, and the clock-pin slew at warp_flit[867] passes. lvs passes with the 11 nets whose guides missed a pin (runs/top_eco.rst). Port skew rose from 84.7 to 116.5 ps at the same register, warp_tag[44], and this was not traced.

The ir check still loads each slice at its centre column. With the new grid it reads 4.12% and 4.38%, against 7.44% and 6.02% on top-route, and our own check with the slices' power spread reads 1.08% on VDD on the same database (runs/top_ir.rst).

signoff-slice-4: the slice of slice-route-4
-------------------------------------------

The whole run of the slice of run slice-route-4 (built by ``make`` from the sources of commit a6fc67e, runs/slice_route.rst), ``signoff run signoff/vbc_slice.toml -D level_build=build/slice_r4 -j 8`` at commit 75ca1bf, 20 minutes. Verdict SIGNOFF FAIL: 25 checks pass, slack and clocks are open under their pending rows, ir failed only because its pending row had nothing left under it (the row has gone since), and record failed only on the tile latency, which is now counted at the slice (9 cycles, recorded as 11). The bench figures of both levels were then recorded again (``--only bench --record``).

.. code-block:: text

   OPEN  slack        setup/func/SS -27.0 ps, s3_bank[5] to s2_state[2]; 136 of 21,253 endpoints, 0.79 ns in all (bist alike)
                      hold/func/FF -0.9 ps, list_wdata[234] to u_mem.g_list[6] wd_in[30]; 1 endpoint (shift alike)
   OPEN  clocks       slew/TT 72.9 ps (at most 60) at list_wdata[76]/CLK, 31 of 10,368 pins
                      port_skew/SS 50.1 ps (at most 47.15), draw-table wrapper bist_addr[6] at 351.8 ps, mean 301.7 ps
   PASS  ir           drop/VSS 0.21%, 1.47 mV; drop/VDD 0.22%, 1.51 mV (at most 0.6%)
   PASS  lock, design, placement, size, structure, grid, equiv, macros, crossings, lvs, bench, coverage, parasitics,
         electrical, corners, exceptions, constrained, sdc, rtl, routing, drc, gatesim, power, mutants, goals

Against signoff-slice-3 the static drop fell from 0.82% to 0.21% on VSS with the M5 straps every 2.7 um, the output lockup latches left the clock-slew list (they now sit beside the last flop of their chain), and setup went from −24.3 ps on 213 endpoints to −27.0 ps on 136. The worst setup paths moved to the bin-tail loop (s3_bank to s2_state) and link_row into the link-table entries, ahead of the write stage into the link table's group register (−23.1 ps). The 31 clock pins over the slew limit and the three port registers over the skew limit are new in this build and were not traced.

signoff-slice-5: the slice of slice-route-5
-------------------------------------------

The whole run of the slice of run slice-route-5 (runs/slice_route.rst), ``signoff run signoff/vbc_slice.toml -D level_build=build/slice_r5 -j 6`` at commit f73dbc7, 22 minutes beside the top's global route. Verdict SIGNOFF FAIL: 27 checks pass, slack is open under its pending row, and clocks failed only because its pending row had nothing left under it (the row has gone since).

.. code-block:: text

   OPEN  slack        setup/func/SS -41.4 ps, u_write.write_macro[6] to u_link.group_q[88]; 36 of 21,253 endpoints,
                      0.378 ns in all (bist alike); hold/func/FF +2.7 ps at list_wdata[159] to g_list[5] wd_in[23]
   FAIL  clocks       pending/*: nothing fails under the pending row vbc_slice:clocks (clock-pin slew 24.3 ps,
                      port skew 22.2 ps)
   PASS  ir           0.32%, 2.21 mV (at most 0.6%)
   PASS  lock, design, placement, size, structure, lvs, grid, equiv, crossings, bench, parasitics, electrical,
         corners, routing, coverage, rtl, power, macros, drc, gatesim, mutants, exceptions, constrained, sdc,
         goals, record

The SRAMs' own clock buffers took the clock-pin slew from 72.9 to 24.3 ps and the port skew from 50.1 to 22.2 ps, and the one hold miss at a list macro's data input is gone (+2.7 ps). Setup got worse, from −27.0 ps on 136 endpoints to −41.4 ps on 36, the worst at the link table's group register, for the reason given in runs/slice_route.rst. Workload power is 77.7 mW at TT. The bench's own lines, for the figures that the integration notes quote:

.. code-block:: text

   FIGURE tile_cycles 256
   FIGURE tile_latency_cycles 9
   credit loop d=1: 768 flits in 768 cycles (SE 0, the slowest), loop 6 cycles, at most 1 flits held
   credit loop d=3: 768 flits in 768 cycles (SE 0, the slowest), loop 8 cycles, at most 3 flits held
   credit loop d=4: 768 flits in 863 cycles (SE 0, the slowest), loop 9 cycles, at most 4 flits held
   BIST run: 2415 ns busy

signoff-slice-6 and signoff-slice-7: the slice of slice-route-6
---------------------------------------------------------------

signoff-slice-6 is the whole run of slice-route-6 as ``make`` left it, after the ECO's route (``signoff run signoff/vbc_slice.toml -j 6``, the slice's sources of commit 16ae5b8, 16 minutes). Verdict SIGNOFF OPEN: 28 checks pass, among them drc, lvs, ir, electrical, clocks, bench and gatesim, and slack is open at −35.2 ps (``u_write.write_macro[6]`` to ``u_link.group_q[54]``, 33 of 21,253 endpoints, 0.320 ns in all, func and bist alike), with hold at +1.1 ps.

signoff-slice-7 judged the same slice after a first threshold ECO (commit 64bdd18), which left the resizer's swaps in the database it wrote. Verdict SIGNOFF FAIL: routing and lvs found 325 nets open, and parasitics found the same 325 without parasitics. The resizer had taken the wires off every net of each of the 77 cells it swapped; ``odb`` alone keeps them, as a one-cell trial showed. The stage now chooses the swaps in one session and applies them in another (commit b0f7dfd), and it stops if any routed net loses its wire. signoff-slice-7's slack passed (+6.7 ps) and failed only under the pending row, which has been removed.

signoff-slice-8: the slice of slice-route-6, signed off
-------------------------------------------------------

The whole run of slice-route-6 after the threshold ECO in two sessions (commit b0f7dfd), ``signoff run signoff/vbc_slice.toml -j 6``, 19 minutes, with the ``vbc_slice:slack`` pending row removed. Verdict **SIGNOFF PASS**: 29 checks pass; frozen, antenna, rebuilt, levels and faults have nothing to judge.

.. code-block:: text

   PASS  slack        setup/func/SS +0.96 ps, u_write.write_macro[6] to u_link.group_q[54]; output setup +208.7 ps;
                      hold +1.1 ps (all modes and corners pass)
   PASS  clocks       clock-pin slew 24.4 ps at TT (at most 60); port skew 20.2 ps at SS (at most 47.15), 0 of 1,232
                      port registers over
   PASS  ir           VDD 0.315%, VSS 0.313% (at most 0.6%), 2.21 mV at macro_clkbuf_2
   PASS  power        77.7 mW on the workload at TT
   PASS  drc          0 violations; 0 wires, vias or pins of the database missing from the GDS
   PASS  lock, design, size, structure, equiv, crossings, lvs, placement, grid, bench, macros, coverage,
         parasitics, electrical, corners, routing, rtl, gatesim, mutants, constrained, exceptions, sdc, goals,
         record

Setup passes by less than a picosecond. The block's figure comes from the ECO route's extraction with no wire moved after it, so there is no routing step left that could move it, and sign-off's timing agreed with the flow's (+1.0 ps). The slice's database, GDS and views in the build are this run's; the top's trials below used slice-route-5's views, which have the same outline and pins.

signoff-slice-9: the slice built by ``make`` alone
--------------------------------------------------

The whole run of slice-route-7, the slice that ``make`` built from an empty build folder through every stage (runs/slice_route.rst), ``signoff run signoff/vbc_slice.toml -j 6`` at commit 58aaac8, whose slice files are those of slice-route-7's sources. 26.8 minutes, on a machine otherwise running one top trial. Verdict **SIGNOFF PASS**: 29 checks pass; frozen, antenna, rebuilt, levels and faults have nothing to judge.

.. code-block:: text

   PASS  slack        setup/func/SS +0.96 ps, u_write.write_macro[6] to u_link.group_q[54]; output setup +208.7 ps;
                      hold +1.1 ps at FF (list_wdata[159] into list macro 5), all modes and corners pass
   PASS  clocks       clock-pin slew 24.4 ps at TT; port skew 20.2 ps at SS (at most 47.15), 0 of 1,232 over
   PASS  ir           VDD 0.315%, VSS 0.313% (at most 0.6%), 2.21 mV at macro_clkbuf_2
   PASS  mutants      29 of 30, control 20 of 20; survivor rtl/vbc_slice_input.sv:116 (the one in runs/mutants.rst)
   PASS  coverage     lines 99.6%, branches 99.6%
   PASS  drc          0 violations (258 rules); lock, design, placement, size, structure, equiv, crossings, lvs,
                      grid, macros, parasitics, electrical, corners, routing, bench, exceptions, constrained, sdc,
                      power (77.7 mW), rtl, gatesim, goals, record

Every figure equals signoff-slice-8's, as the layout does. The signed-off slice no longer depends on a stage run by hand.

signoff-top-3: the top of top-r10, in part
-------------------------------------------

``signoff run signoff/vbc_top.toml -D level_build=build/top_r10 -j 8 --only lock,design,size,structure,crossings,placement,macros,grid,routing,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir,levels`` on top-r10 after its threshold ECO (runs/top_stages.rst), at commit b4883c5, beside the landing checks. drc and the function checks (bench, coverage, mutants, gatesim, equiv, rtl) were left out: the function checks passed on the RTL, and at the top drc is most of a run. top-r10 had no ECO repair after its detailed route, so hold and slew misses were expected.

.. code-block:: text

   OPEN  slack        setup/func/SS -66.3 ps, pix_data[410] to gen_pixel[3].u_skid.out_data[26]; 142 of 38,172
                      endpoints, 2.21 ns in all; hold -16.5 ps at SS, -26.9 ps at TT, -35.0 ps at FF (338
                      endpoints), spine registers into the warp port registers
   OPEN  electrical   300 pins over the slew limit at SS (161 at TT, 117 at FF), worst 506.9 ps at
                      gen_warp[7].u_port.gen_flit[127].flit_q/D
   OPEN  ir           VSS 4.41%, VDD 4.25% (at most 1.8%), at the slices' centres (the tool: row)
   FAIL  macros       lef/vbc_slice: 10 differences from the LEF that the layout was made with (threshold
                      obstructions and M1): top-r10 was built on slice-route-5's views, and the slice now in
                      the build is slice-route-6's
   FAIL  routing      passes on the layout; fails only because the pending row vbc_top:routing had nothing left
                      under it, and the row has been removed
   OPEN  clocks       port skew 85.0 ps at SS (at most 47.15): gen_pixel[2].u_skid.out_data[126] at 694.3 ps
                      against a mean of 779.3 ps, 3,129 of 3,496 port registers over (58.2 ps at TT, 53.8 ps at FF);
                      clock-pin slew 135.3 ps at TT on 29 pins, worst core_addr[9]
   PASS  lock, design, size, structure, crossings, placement, grid, power, lvs, parasitics, corners,
         constrained, exceptions, sdc, levels

Verdict SIGNOFF FAIL, 15 checks pass, in 34 minutes. levels now passes: the slice in the build passed its whole run (signoff-slice-8). The port skew confirms what the global route showed: the pixel skids, on the tree builder's tree, come some 85 ps ahead of the mean arrival, and with them most of the 3,496 port registers lie outside the limit, because the mean is pulled by the crossbar's and the strip's branches. The 29 clock pins over the slew limit are registers of ``core_addr`` and its neighbours on the tree builder's tree; they were not traced further.

signoff-top-4: top-r14 routed in detail, without any ECO, in part
-----------------------------------------------------------------

``signoff run signoff/vbc_top.toml -D level_build=build/top_r14e -j 6 --only design,size,structure,crossings,placement,macros,grid,routing,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir,levels`` on top-r14e (top-r14's detailed route taken straight to the final stage and GDS, runs/top_stages.rst), in top-r14's own checkout at commit ecf8de2, with the slice's build and signoff-slice-9's report linked in. drc and the function checks were left out (the function checks passed on the RTL, and drc is most of a top's run), and lock too, because the separate checkout has no lock folder beside it.

.. code-block:: text

   OPEN  slack        setup/func/SS -121.3 ps (bist the same), gen_input[0] entry_tag[141] to gen_output[0]
                      spine_tag[13]; 1,130 of 38,956 endpoints, 37.2 ns in all; hold -26.3 ps at SS
                      (336 endpoints, gen_slice[3] warp_flit[105] into its crossbar entry), -15.5 ps at TT,
                      -27.3 ps at FF (443 endpoints, a reset synchronizer into a crossbar entry's scan-in)
   OPEN  electrical   428 pins over the slew limit at SS (241 at TT, 176 at FF), worst 512 ps at _64697_/A
   OPEN  ir           VSS 4.41%, VDD 4.25% (at most 1.8%), at the slices' centres (the tool: row)
   FAIL  routing      one Metal_Spacing on M6: gen_slice[1].u_slice and net27879 at (326.5, 285.5 um)
   PASS  design, size, structure, placement, crossings, grid, macros, power, parasitics, corners, lvs

clocks, sdc, constrained, exceptions and levels had not reported when the run was stopped after 61 minutes, at the end of the pass: its timing audits of each mode at SS took about 20 minutes each, one after another. They have no figures from this run. The setup figure equals the final stage's report on the same layout (−121.3 ps), and the macros check passes on the final slice views. The routing violation is the one the detailed router kept; it now has a pending row.


signoff-top-5: top-r16's final layout, in groups side by side
-------------------------------------------------------------

``signoff run signoff/vbc_top.toml -D level_build=build/top_r16 -j 2 --only GROUP --out build/sf_r16_GROUP`` at commit 9805375, on top-r16's final database and GDS (runs/top_stages.rst), with signoff-slice-10's report as the slice's level run. The groups ran side by side, each in its own folder: layout (lock, design, size, structure, crossings, placement, macros, grid, routing, antenna, levels), timing (corners, parasitics, slack, electrical), power and ir, decks (drc, lvs), logic (equiv, rtl), gatesim, and the audits (clocks, sdc, constrained, exceptions). The audits first ran as three groups, which were stopped after about 3 minutes, since each group starts its own timing sessions of every mode and corner and memory ran short; they then ran as one group. bench, coverage and mutants judge the RTL, which CI judges at every commit, and were left out.

.. code-block:: text

   OPEN  slack        setup/func/SS -75.8 ps (bist the same), gen_input[1] head_request[7] to gen_output[7]
                      spine_flit[13]; 26 of 38,860 endpoints, 0.67 ns in all; hold -1.8 ps at SS (1 endpoint,
                      gen_output[6] spine_flit[110] into gen_input[2]'s entry_flit[516] scan-in), -7.5 ps at TT,
                      -20.2 ps at FF (146 endpoints, 0.82 ns in all, dtw_data[235] into gen_slice[7]'s dtw_data[11])
   OPEN  electrical   125 pins over the slew limit at SS (76 at TT, 72 at FF), worst 817 ps at _68401_/A
   OPEN  ir           VSS 4.41%, VDD 4.25% (at most 1.8%), at the slices' centres (the tool: row)
   FAIL  routing      only because the pending row vbc_top:routing had nothing left to hold: the row is removed
   PASS  lock, design, size, structure, crossings, placement, macros (551 s), grid, levels, equiv, rtl,
         gatesim (24 of 24, 717 s), power (652.6 mW), parasitics, corners, lvs (1,029 s)
   N/A   antenna      the kit has no antenna rules

drc and the audits (clocks, sdc, constrained, exceptions) had not reported when their runs were stopped at the end of the pass, 63 and 58 minutes in: the drc deck had finished 77 of its windows, and the audits had finished func at SS and were in shift at SS, one mode after another as in signoff-top-4. They have no figures from this run.

So top-r16's layout passes every layout, logic and netlist check that ran, and routing passes for the first time at the top (0 router violations after the ECO's route). Setup, hold at FF, slew and the ir row stay open. Our own IR check on the same layout and power (scripts/top_ir.tcl with signoff-top-5's instance power): VDD 10.00 mV (1.43%) and VSS 10.10 mV (1.44%) against 1.8% at 653.0 mW, PASS, so the tool row stands with our own check passing.


signoff-top-6: top-r16q's final layout, in groups side by side
--------------------------------------------------------------

``signoff run signoff/vbc_top.toml -D level_build=build/top_r16q -j J --only GROUP --out build/sf_r16q_GROUP`` at commit 031b4fc, on top-r16q's final database and GDS (runs/top_stages.rst), with signoff-slice-10's report as the slice's level run, started at 01:37 UTC. The groups ran side by side: decks (drc, lvs) at 8 jobs; timing (corners, parasitics, slack, electrical) and the audits (clocks, sdc, exceptions, constrained) at 2; layout (lock, design, size, structure, crossings, placement, macros, grid, routing, antenna, levels), power and ir, logic (equiv, rtl) and gatesim at 1. bench, coverage and mutants judge the RTL, which CI judges at every commit, and were left out.

.. code-block:: text

   OPEN  slack        setup/func/SS -35.5 ps (bist the same), gen_input[1] head_request[7] to gen_output[7]
                      spine_flit[67]; 17 of 38,860 endpoints, 0.18 ns in all; TT +90.1 ps, FF +136.7 ps;
                      hold -3.7 ps at SS (2 endpoints), -13.4 ps at TT (7), -21.7 ps at FF (30 endpoints,
                      0.21 ns in all), pix_data[788] into gen_pixel[6]'s held_data[20]; shift the same
   OPEN  electrical   87 pins over the slew limit at SS (45 at TT, 31 at FF), worst 511 ps at place30863/A
   OPEN  ir           VSS 4.41%, VDD 4.25% (at most 1.8%), at the slices' centres (the tool: row)
   PASS  drc          3 of 3 items, 4,483 s; the deck ran on 456 of the die's 2,278 windows; 0 violations,
                      476,075 markers in 18 rules that stock blocks break too, not judged
   PASS  lvs (1,111 s), routing (3,758 s), lock, design, size, structure, crossings, placement, macros,
         grid, levels, equiv, rtl, gatesim (24 of 24, 1,595 s), power (652.5 mW), parasitics, corners
   N/A   antenna      the kit has no antenna rules

So drc judged a top with the register stages for the first time, and passes; every layout, logic and netlist check that ran passes. Setup, hold, slew and the ir row stay open, with setup and the slew count about half of top-r16's and hold now only at the pixel skids. The audits (clocks, sdc, exceptions, constrained) had not reported when this record was written: they run one mode after another at SS, and func at SS alone took over 35 minutes. Our own IR check on the same layout and power: VDD 1.50% and VSS 1.46% against 1.8%, PASS (runs/top_ir.rst).

Flat timing (scripts/flat_timing.tcl at commit 031b4fc, with ``TOP_NETLIST`` and ``TOP_SPEF`` set to top-r16q's final netlist and SPEF, and the signed-off slice's final netlist and SPEF, 2 threads, beside the sign-off groups) ran on func and shift at FF and SS (911, 769, 832 and 735 s). All four fail:

.. code-block:: text

   FAIL flat timing func fast: setup WNS 109.4 ps TNS 0.0 ps, hold WNS -2.5 ps TNS -13.2 ps (negative hold slack)
   FAIL flat timing func slow: setup WNS -90.6 ps TNS -1273.4 ps, hold WNS 13.8 ps TNS 0.0 ps (negative setup slack)
   FAIL flat timing shift fast: setup WNS 205.1 ps TNS 0.0 ps, hold WNS -2.5 ps TNS -13.2 ps (negative hold slack)
   FAIL flat timing shift slow: setup WNS -130.4 ps TNS -75846.2 ps, hold WNS 21.3 ps TNS 0.0 ps (negative setup slack)

The worst setup path in flat timing crosses into a slice: from ``gen_input[7]``'s ``shift_pending`` in the crossbar to ``gen_slice[7]``'s ``u_emitter.credit_ok`` (−90.6 ps), a path that the top's sign-off times only to the slice's pin, against the slice's timing view. The top's own worst paths follow (−35.5 ps at ``spine_flit[67]``, the pixel skids at −33.9 ps). The hold misses at FF are small (−2.5 ps at most, a crossbar entry's scan-in and slice input registers). The pixel skids' hold misses that sign-off reads at FF (−21.7 ps) do not appear among flat timing's worst hold endpoints; the difference was not traced. In shift at SS the worst setup endpoints are the draw-table macros' write-data pins in the slices (``gen_slice[7]``'s ``g_draw_table[0]`` ``wd_in[8]``, −130.4 ps), not traced either; bist was not run. The audits group of signoff-top-6 was still in bist at SS, and the reset and BIST netlist simulations on top-r16q were still running (runs/netlist_sims.rst), when the work was stopped for the landing.


signoff-slice-10: the slice with the release bars
-------------------------------------------------

``signoff run signoff/vbc_slice.toml --release -j 4 --out build/signoff-slice-10r`` at commit 429d12f, on the slice in the build (slice-route-7's layout and views, which slice-route-8 repeated byte for byte, and which signoff-slice-9 judged). 32.8 minutes, beside a top flow and an ECO. Verdict **SIGNOFF PASS** with the release bars, where any open item would have failed: 29 checks pass; frozen, antenna, rebuilt, levels and faults have nothing to judge.

.. code-block:: text

   PASS  slack        setup +0.956 ps, hold +1.112 ps (64,453 timed endpoints, 10 exceptions on 8 endpoints)
   PASS  mutants      survivor rtl/vbc_slice_input.sv:116 ('~hold' stuck at 1), the one in runs/mutants.rst
   PASS  drc          3 of 3 items; the deck ran on 39 of the die's 192 windows (its own sampling)
   PASS  lock, design, placement, size, structure, lvs, equiv, grid, routing, coverage, crossings, macros,
         bench, rtl, power (77.7 mW), parasitics, electrical, corners, ir, gatesim, exceptions,
         constrained, clocks, sdc, goals, record

Every figure equals signoff-slice-9's. No release run has been made at the top. Its open items stand in signoff/pending, and with the release bars an open item fails.

signoff-slice-11: the slice of slice-route-10
---------------------------------------------

``signoff run signoff/vbc_slice.toml -j 3 --out build/signoff-slice-11`` at commit 04160e5, on slice-route-10 (runs/slice_route.rst), the slice that ``make`` rebuilt from an empty build folder on a slower machine. 72 minutes, beside the top's flow. Verdict **SIGNOFF PASS**: 29 checks pass; frozen, antenna, rebuilt, levels and faults have nothing to judge.

.. code-block:: text

   PASS  slack        setup/func/SS +0.956 ps, u_write.write_macro[6] to u_link.group_q[54]; output setup +208.7 ps;
                      hold/func/SS +23.1 ps (scan_in[0] into u_input.skid_data[5]); hold +1.1 ps at FF
   PASS  clocks       clock-pin slew 24.4 ps at TT; port skew 20.2 ps at SS (at most 47.15), 0 of 1,232 over
   PASS  ir           VDD 0.315%, VSS 0.313% (at most 0.6%), 2.21 mV at macro_clkbuf_2
   PASS  mutants      29 of 30, control 20 of 20; survivor rtl/vbc_slice_input.sv:116 ('~hold' stuck at 1)
   PASS  coverage     lines 99.61%, branches 99.62%
   PASS  drc          258 rules, no marker; lock, design, size, structure, equiv, lvs, crossings, placement,
                      grid, macros, parasitics, electrical, corners, routing, bench, rtl, power (77.7 mW),
                      constrained, exceptions, clocks, sdc, gatesim, goals, record

Every figure equals signoff-slice-9's. The bench changed during the run (commit 3ea4b57 added a case to the ``reset_ahb`` run, which does not touch the slice's logic): bench and coverage had built the bench of 04160e5 before that, and gatesim and mutants built theirs after it, so they ran the new case.

signoff-top-7: top-r17's final layout, the current RTL, in groups side by side
------------------------------------------------------------------------------

``signoff run signoff/vbc_top.toml -j J --only GROUP --out build/sf_r17_GROUP`` at commit 45e908f (whose flow and RTL are those that built top-r17's stages from 15 on; the commits after it change only records and the README), on top-r17's final database and GDS (runs/top_stages.rst), with signoff-slice-11's report as the slice's level run, started at 02:04 UTC. The groups ran side by side: timing (corners, parasitics, slack, electrical) at 3 jobs; power and ir at 1, written to build/signoff/vbc_top, where our own IR check reads them; layout (lock, design, size, structure, crossings, placement, macros, grid, levels, antenna), logic (equiv, rtl) and the audits (clocks, sdc, exceptions, constrained) at 1; lvs and gatesim at 2; routing at 4 and drc at 6 once the first groups had ended. bench, coverage and mutants judge the RTL, which is unchanged since commit 86fb35f and which CI judges at every commit, and were left out.

.. code-block:: text

   OPEN  slack        setup/func/SS -29.8 ps (bist the same), gen_input[1] head_request[7] to gen_output[7]
                      spine_flit[100]; 29 of 38,866 endpoints, 0.27 ns in all; TT and FF setup pass;
                      hold -5.0 ps at SS (4 endpoints), -16.6 ps at TT (14), -22.3 ps at FF (39 endpoints,
                      0.32 ns in all), pix_data[885] into gen_pixel[6]'s held_data[117]; shift the same
   OPEN  electrical   120 pins over the slew limit at SS (62 at TT, 56 at FF), worst 452 ps at place30483/A
   OPEN  ir           VSS 4.41%, VDD 4.25% (at most 1.8%), at the slices' centres (the tool: row), 2,169 s
   PASS  routing (1,531 s), lvs (1,204 s), gatesim (24 of 24, 1,000 s), equiv, rtl, lock, design, size,
         structure, crossings, placement, macros, grid, levels, power (652.5 mW), parasitics, corners
   N/A   antenna      the kit has no antenna rules

The figures are close to signoff-top-6's on top-r16q (setup −35.5 ps on 17 endpoints, hold −21.7 ps at FF on 30, 87 pins over the slew limit), and the misses are of the same two kinds. The worst setup path is again the crossbar's, from an input's ``head_request`` to an output's spine register; the ECO's repair had ended at +0.26 ps on stage 14's wires, its route read −83.6 ps, and the threshold ECO −29.8 ps. The FF hold report lists 20 paths, and the five of them below zero end at pixel skid registers (``gen_pixel[4]``, ``[6]`` and ``[7]``); the other 34 failing endpoints are not listed there and were not read. At FF the input's budget is measured from a crossbar entry register behind its clock gate (``gen_input[6]``'s ``entry_flit[827]``, clock at 421.2 ps), while the skid register's clock comes through the skid branch at 488.3 ps, 67 ps later; the data path from ``pix_data[885]`` is 60 ps (the input buffer, a wire buffer and an AO21). The ECO's hold repair had left these endpoints at −0.36 ps or better on stage 14's wires, so the ECO's route costs them about 22 ps. The ir row reads as on every top before, and our own check passes (below).

Our own checks on the same layout, each through its rule in mk/signoff.mk (``make THREADS=N build/signoff/own/CHECK.status``):

.. code-block:: text

   PASS top_ir    VDD 652.0 mW, worst drop 10.40 mV (1.49%), VSS 10.10 mV (1.44%), limit 1.80%
   PASS chains_vbc_top   4 chains of 4,645, 4,643, 4,646 and 4,646 flops, 0.04% from the mean; 32 pass to the slices
   PASS slvt_vbc_top     0.0% of 67,685 cells (LVT 38.3%, RVT 61.7%)
   PASS channels_vbc_top widest channel 5.02 um, no standard cell inside
   PASS sim_scan_sim     shift through all 36 chains (9,820 shift cycles, 357 s; the bench built in 1,492 s)
   PASS sim_reset_sim    four-state reset: core 16 cycles, AHB 2 cycles, TAP 10.0 ns (1,554 s; commit 8afd5cb)
   PASS sim_bist_sim     no fail on good memories; 2 stuck bits located over the TAP and AHB-Lite (982 s; 8afd5cb)
   FAIL flat func slow   setup -46.8 ps (TNS -4,344.1 ps), u_reset_sync gen_slice_reset[2].forward_q into gen_slice[2]'s
                         bist_done; hold -0.7 ps at u_xbar gen_input[2] entry_flit[315]
   FAIL flat func fast   hold -10.1 ps (TNS -15.6 ps), gen_slice_reset[0].forward_q into gen_pixel[0]'s in_ready;
                         setup +134.2 ps
   FAIL flat shift slow  setup -108.6 ps (TNS -37,821.2 ps), bist_select into gen_slice[3]'s draw-table macro
                         wd_in[8]; hold +20.8 ps
   FAIL flat shift fast  hold -10.1 ps (TNS -15.6 ps), as in func; setup +204.4 ps
   FAIL flat bist slow   as func slow: setup -46.8 ps (TNS -4,344.1 ps), hold -0.7 ps
   FAIL flat bist fast   as func fast: hold -10.1 ps (TNS -15.6 ps), setup +134.2 ps
   case top_ir_overload  every slice at four times its power: VDD 5.21%, VSS 5.70%, FAIL as it must

The reset and BIST simulations ran in the next session, at commit 8afd5cb, on the same netlists (runs/netlist_sims.rst). The top's IR check read the slice's view that ``make LEVEL=vbc_slice views`` writes (build/vbc_slice/vbc_slice_typical.lib) and the power of this run's power check, from the rule that ``make signoff`` runs. Flat timing reads the two final netlists and their SPEFs; its worst setup path runs from the top's reset forwarding register for slice 2 into the slice's BIST state register, which the top's sign-off times only to the slice's pin against the slice's view. It was not traced further. Flat timing in bist mode ran for the first time and reads as func.

drc and the audits group had not reported when the work stopped for that landing (drc had written 101 of 456 windows in 47 minutes at 6 jobs, and was stopped to free its cores for the CI run). Both were started again in the next session, at commit 8afd5cb (records and the README only after 45e908f), on the same final database and GDS:

.. code-block:: text

   signoff run signoff/vbc_top.toml -j 10 --only drc --out build/sf_r17_drc
   signoff run signoff/vbc_top.toml -j 4 --only clocks,sdc,exceptions,constrained --out build/sf_r17_audits

drc passes (SIGNOFF PARTIAL for the group left out, 5,104 s):

.. code-block:: text

   PASS  drc          3 of 3 items: gds/wires (0 missing), gds/cells (0 differ), deck (258 rules); 0 violations;
                      487,981 markers in the 18 rules that the stock blocks break too (not judged);
                      456 of 2,278 windows (its own sampling)

The audits ran one mode after another at SS, about 48 to 66 minutes each: func and shift had ended their timer sessions and bist was in its own when the machine was shut down, about 110 minutes after the start. No verdict or item was written before the shutdown, and the build folder, with top-r17's databases, was lost with the machine, so the audits have no result on top-r17. The audits last reported on top-r10 (signoff-top-3): clocks open (port skew 85.0 ps, clock-pin slew 135.3 ps on 29 pins; the row in signoff/pending), and sdc, exceptions and constrained pass; on top-r14e, top-r16 and top-r16q they were stopped before they reported. They need top-r17's layout again, which a rebuild through ``make LEVEL=vbc_top THREADS=14 final`` gives (about 8.6 hours on the machine of top-r17, after the slice's 3 to 5).
