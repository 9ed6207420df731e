AHB reset behind a late acknowledge, and Test-Logic-Reset
=========================================================

Two defects of the top's RTL were found by probing the block against its interface, and both were mended in the RTL with tests in the top-level bench. A third, in the flow's own IR check, is recorded at the end.

An access after ``hresetn`` overtook the one the reset cut off
--------------------------------------------------------------

With ``SCREEN`` at 0x011, a write of 1 to ``FRAME_CTRL`` raised its request to the core, and ``hresetn`` was then low for two ``hclk`` edges before the core side had acknowledged the frame start. A write of 0x022 to ``SCREEN`` on the release edge ended OKAY, and ``SCREEN`` still read 0x011. The same happened behind a draw-table write that waited in its data phase for a BIST run, and there the table write that the core side handed to the broadcast unit after the run carried ``SCREEN``'s word address and data: entry 5 took the bus data and entry 9, the write that had been handed over, was never written.

The cause was in the handshake. After ``hresetn`` the hclk side had forgotten its request and raised the next one as soon as it saw the acknowledge low, which also meant "not acknowledged yet" while the core side waited for the tile distributor (``STATE_WAIT_FRAME``) or the broadcast unit (``STATE_WAIT_TABLE``). The core side then acknowledged the old access while the new request was up, the hclk side took that acknowledge for the new one, and the table write's words had meanwhile changed under the waiting core side.

The first mend (commit 250858f) stayed in the core side: it copied the table write's words when it started a request, finished a request that fell before its acknowledge without acknowledging it, and took a request that rose meanwhile once it was idle. The function checks passed on it (below), with one new mutant survivor, ``u_core_regs.request_pending inverted``, which only delays that late start by a core cycle. Reading it again showed a weakness as well. A request that rose while the core side still finished a cut-off access, and that a second ``hresetn`` cut off in turn before the core side was idle, was dropped although it had been raised.

Commit 86fb35f replaces it. The core side drives a busy flag from a flop of its own, high from the start of a request until its acknowledge falls, and the hclk side raises a request only while the synchronized acknowledge and the synchronized busy flag are both low. Every request that rises is then executed whole, the table words stay put until the core side is idle, and the flag is one more ``vbc_sync`` crossing. The timing argument, that the core side raises busy for a cut-off request before the hclk side can decide on the next one, is in *Specification of lautoka-vbc*, section AHB reset.

Test-Logic-Reset left scan and BIST mode on
--------------------------------------------

``test_mode`` and ``bist_select`` were cleared by ``trst_n`` only. After SCAN_CFG had been loaded with 0b10, five ``tck`` cycles with ``tap_tms`` high took the TAP to Test-Logic-Reset, and a draw-table write then still ended with the two-cycle ERROR, ``STATUS.abort`` set and SCAN_CFG capturing 0b10, with the memory wrappers on their BIST path. IEEE 1149.1 has the test logic disabled in Test-Logic-Reset. Both bits now clear on the falling edge of ``tck`` in Test-Logic-Reset, as the instruction register already did (commit 250858f, unchanged by 86fb35f).

Tests
-----

The bench's ``reset_ahb`` run gained the two ``hresetn`` cases, each twice (``hresetn`` low from 2 and from 3 edges after the ``FRAME_CTRL`` address phase, and from 4 and from 8 edges after the address phase of the waiting table write), and ``reset_tap`` the Test-Logic-Reset case from SCAN_CFG 0b10 and 0b11 (commit fa95844). The bench has twelve runs at most, so the cases went into existing runs. Each was run with a Verilator build of the bench (``--binary --timing``), the run alone:

.. list-table::
   :header-rows: 1

   * - case
     - RTL of commit ae96985 (before the mends)
     - commits 250858f and 86fb35f
   * - ``SCREEN`` write behind a cut-off frame start
     - ``BENCH FAIL 2791.2 ns: SCREEN write 00000022 on the release of hresetn behind FRAME_CTRL (hresetn low 2 edges after its address phase) ended OKAY, but SCREEN reads 00000011``, and the same at 3 edges
     - OKAY, ``SCREEN`` reads 0x022 (5 and 6 wait cycles on 250858f, 9 and 9 on 86fb35f), and the frame completes
   * - ``SCREEN`` write behind a cut-off table write in a BIST run
     - ``BENCH FAIL 9226.2 ns: SCREEN write 00000022 on the release of hresetn behind draw-table write in a BIST run (hresetn low 4 edges after its address phase) ended OKAY, but SCREEN reads 00000011``, then pixels of draw 5 in a bin of their own (entry 5 overwritten); offsets 5 to 8 alone fail the same way
     - OKAY after the run (232 to 240 wait cycles), ``SCREEN`` reads 0x022, and the pixels of draws 5 to 9 match the model
   * - draw-table write after Test-Logic-Reset
     - ``BENCH FAIL 23848.8 ns: draw-table write after Test-Logic-Reset from SCAN_CFG 10 ended with ERROR``, ``STATUS 0000000a``, ``SCAN_CFG captured 10 after Test-Logic-Reset through tap_tms``, and the same from 0b11
     - OKAY, ``STATUS.abort`` clear, SCAN_CFG captures 0b00

The bench's own AHB-Lite driver gives up after 400 wait cycles, so the table-write case puts its second write about 600 ns before the end of the run. A real access behind a write held early in a run waits up to about 2,600 core cycles.

Sign-off's function checks (``signoff run signoff/vbc_top.toml --only lock,design,bench,coverage,mutants``, and the same for the slice, whose bench is the top bench), each with an --out folder of its own:

.. list-table::
   :header-rows: 1

   * - check
     - top, RTL of commit 27d5d85 (earlier record)
     - top, commits 250858f and fa95844
     - top, commit 86fb35f
     - slice, commit 86fb35f
   * - bench
     - 12 runs, 17 of 17 items
     - 17 of 17, 114 s
     - 17 of 17, 109 s
     - pass, 259 s with coverage
   * - coverage, lines and branches
     - 98.91%, 98.40%
     - 98.93% (1,381 of 1,396), 98.42% (562 of 571)
     - 98.84% (1,367 of 1,383), 98.40% (554 of 563)
     - 99.61%, 99.62%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20 (new survivor ``u_core_regs.request_pending inverted``)
     - 28 of 30, 20 of 20, 845 s
     - 29 of 30, 20 of 20

The top's two survivors on 86fb35f are the two already explained in *Mutants of the top-level testbench* (``select_rise`` stuck at 1, and the clock gate of crossbar input 7's entry 4), and the slice's is its known one (``~hold`` stuck at 1 in ``vbc_slice_input``).

A second ``hresetn`` in the wait
--------------------------------

The ``reset_ahb`` run now also puts a second ``hresetn`` into the wait behind a cut-off access (commit 3ea4b57, written from the specification and the interface). A BIST run holds a write to draw 7, and a write to draw 9 behind it is cut off two edges after its address phase, after its request has risen. On each release a new write starts at once (draw 6, then ``SCREEN``, then draw 8), waits in its data phase for draw 9, and is cut off by the next ``hresetn`` 2, 3 and 6 edges after its address phase. A ``SCREEN`` read on the last release must end OKAY after the run with ``SCREEN`` unchanged, ``STATUS`` must show the run done and no abort, and pixels of draws 5 to 9 must match the model, with only draws 7 and 9 changed. The run passes on commit 3ea4b57's RTL (``reset_ahb`` alone 2.4 to 2.9 s, before 2.0 to 2.2 s; all twelve runs 33.2 s). On two scratch copies of the RTL that were not kept, the case alone failed:

.. list-table::
   :header-rows: 1

   * - scratch change
     - first failure
   * - the hclk side ignores the busy flag
     - ``BENCH FAIL 3418.8 ns: SCREEN reads 00000000 after a write to it was cut off before its request rose, expected 00000011``, then pixel mismatches
   * - the held words are loaded without waiting for a free request
     - ``BENCH FAIL 3941.3 ns: SE 0 slice 3 tile 0 tag 00000300: pixel 1 is 0962eb801 (offset 1), expected 0962eb803 (offset 3)``

Sign-off's function checks of the top on commit d2bde09 (the same RTL, in a clean clone, ``--only lock,design,bench,coverage,mutants``): bench 17 of 17 in 263 s, coverage 98.84% of lines and 98.40% of branches, mutants 28 of 30 and 20 of 20 with the same two survivors. signoff-slice-11's gatesim and mutants ran the new case at the slice (runs/signoff_runs.rst).

Other core clock periods
------------------------

The busy flag must reach the hclk side before the earliest new request is decided, 5 ns after the cut-off request rose, and the core side raises it within three core cycles. The hand-off therefore holds for core periods up to about 1.6 ns at the nominal ``hclk``, and the interface fixes ``core_clk`` at 943 ps outside scan shift. The ``reset_ahb`` run of commit 3ea4b57 was run alone at other core periods (``+period_ns``, ``hclk`` fixed at 2.5 ns, one clock phase each):

.. list-table::
   :header-rows: 1

   * - core period
     - result
   * - 0.943 ns
     - BENCH PASS
   * - 1.25 to 2.0 ns
     - BENCH FAIL, from the bench: the existing table-write case places its cut 1,800 ns after the run starts, and the run lasts 2,600 core cycles, so the ``SCREEN`` write behind it waits over the driver's 400 cycles (``AHB transfer to 00000014 never completed``). With the limit raised to 4,000 in a scratch copy of the bench, the run passes at 1.25, 1.5 and 2.0 ns and fails at 1.75 ns in the new case's pixel check
   * - 2.25 and 2.5 ns
     - BENCH FAIL from the design, as the margin above predicts: pixel mismatches in the new case, and a frame start cut by ``hresetn`` that runs with the new ``SCREEN`` (also at 2.49 and 2.51 ns)

So the busy flag is correct only at core periods below about 1.6 ns, and passes at 2.0 ns came from a favourable phase. This is a limit of the design, stated in the specification's AHB reset section. The bench's AHB-Lite driver says nothing when it gives up in an address phase and goes on to the data phase, and the 1,800 ns placement of the table-write case holds only at the nominal core clock. Both are left as they are and listed here.

Not run
-------

The gate-level benches (gatesim), the netlist simulations and every check past the function group need the layouts of the new RTL, which are recorded in runs.rst as they are built. The netlist simulations' scripts also take the RTL, and two were run that way on commit 86fb35f: ``scripts/sim/reset_sim.sh rtl`` (the four-state reset check, PASS in 16 s) and ``scripts/sim/bist_sim.sh rtl rtl`` (PASS: no macro fails on good memories, and both stuck bits are located over the TAP and AHB-Lite, 3.5 minutes). On the synthesized netlists of both levels (``build/vbc_top/1_synth.v`` of that RTL and the slice's ``1_synth.v``, before scan), the reset check passed in 20 minutes and the BIST simulation in 15. No run has put ``hclk`` at another period.

The top's own IR check
----------------------

scripts/top_ir.tcl read the slice's typical view from a folder of earlier hand runs (``build/views_r3``), which nothing in the repository writes. In a clean checkout ``make signoff`` would have ended the check with ``top_ir: FAIL cannot read``, and the bad-input case ``top_ir_overload`` would have failed for the missing file rather than the overload. It now reads ``build/vbc_slice/vbc_slice_typical.lib``, which ``make LEVEL=vbc_slice views`` writes (commit dda953b). The case's pass condition already asks for the overload's own FAIL line.

Both ran on top-r17, the layout of the current RTL, at commit 45e908f, in its build folder, after signoff-top-7's power and ir checks had written their results to build/signoff/vbc_top, the folder that ``make signoff`` gives the top's sign-off run. The check ran through its rule in mk/signoff.mk, ``make THREADS=4 build/signoff/own/ir_vbc_top.status``, and read the slice's view from build/vbc_slice; the case ran as the last command of the ``own-check-cases`` rule, by hand with ``CASES_DIR`` at build/signoff/cases:

.. code-block:: text

   check  top_ir: VDD power 652.0 mW, worst drop 10.40 mV (1.49%), limit 1.80% PASS
          top_ir: VSS power 652.0 mW, worst drop 10.10 mV (1.44%), limit 1.80% PASS
          top_ir: PASS  (exit 0)
   case   top_ir: VDD power 2520.0 mW, worst drop 36.50 mV (5.21%), limit 1.80% FAIL
          top_ir: VSS power 2520.0 mW, worst drop 39.92 mV (5.70%), limit 1.80% FAIL
          top_ir: FAIL  (exit 1; the rule's grep for the overload's FAIL line matches)

So the check passes on the files that make writes, and its bad-input case fails for the overload (every slice at four times its power), not for a missing file. The rest of ``make signoff`` was not run as one command: the top's flow, its sign-off and our other checks ran stage by stage and group by group (runs/top_stages.rst, runs/signoff_runs.rst).
