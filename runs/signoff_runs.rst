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
