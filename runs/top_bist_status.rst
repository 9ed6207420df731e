BIST returns registered at the slices
=====================================

In run top-r12 (global route, after repair) the worst setup path of the top at SS in func ended at ``reg_bist_record[35]`` with −140.0 ps. Slice 7's ``bist_record`` leaves the slice 580 ps after its clock pin (the slice's timing view), and 453 ps of top wire and the record multiplexer across the slices follow. The BIST returns were not alone in this, but they were many: of the 300 worst endpoints, 35 were ``reg_bist_record`` and 31 the TAP's ``tap_result``, and the last 8 were the slices' BIST start, busy, done and fail (run record *Top with register stages*, section One reference for every branch).

We now register every slice's ``bist_busy``, ``bist_done``, ``bist_fail`` and ``bist_record`` in the top (``gen_bist_return`` in ``vbc_top``) before the OR of the flags and the record multiplexer, and both readers, the draw-table broadcast and the test controller, take the registered copy. The slice and the ports of ``vbc_top`` are unchanged. The extra cycle moves three timing relations, each set again in the RTL and in the specification (*Specification of lautoka-vbc*, section Top units):

* The test controller no longer drops a start while a slice is busy, because busy now reaches the top four cycles after the launch. The broadcast unit drops every start that arrives while it holds one or while a run is in flight, so two starts that meet give exactly one run.
* The broadcast unit ignores ``bist_busy`` for five cycles after a start (``START_GUARD_CYCLES``) and ``dtw_pending`` for four after a write, as before.
* A record reaches the top three cycles after ``bist_macro`` instead of two, so the AHB holding register now takes it in phase 0 and the TAP's in phase 2 (phases 3 and 1 before). The run flags in the TAP's word pass the same return register, so a capture that shows done holds the final record.

The ``bist`` run of the top bench has three new parts, after the stuck cell appears. Each was seen to fail on a scratch copy of the RTL with one planted fault (the bench built with ``verilator --binary --timing`` and the ``bist`` run alone):

.. list-table::
   :header-rows: 1

   * - new check
     - planted fault
     - first failing lines
   * - a TAP start and a ``BIST_CTRL`` write that reach the broadcast unit −3 to +3 core cycles apart give exactly one run. The bench aims each pair from the arrival edges in the specification, and a probe in a scratch copy showed the starts 0.943, 1.886 and 2.829 ns apart as aimed
     - the broadcast unit takes a start while the returned busy is low, instead of while no run is in flight
     - ``BIST starts -3 core cycles apart (AHB-Lite first) gave two runs: 2408 ns busy, STATUS 00000024``, and the same at −2, +2 and +3 (``4830 ns busy`` at +3); −1, 0 and +1 pass, as the fault predicts
   * - AHB-Lite on the stuck cell's macro and the TAP on another: ``BIST_REC0`` to ``BIST_REC2`` read at once after ``STATUS`` shows done. Then the other way round: the BIST_RESULT capture that first shows done, and the next, hold the stuck cell's record
     - records taken one phase early (AHB in phase 3, TAP in phase 1), so each reader gets the other's selection
     - ``AHB read of 00000038 gave 00000000, expected 00000965 under mask 00000fff`` and ``TAP BIST_RESULT 0000000000006 when done was first captured (2 captures, busy seen 1) and 0000000000006 after it, expected 1000000004b2e``. The older record checks of the same run fail on this fault as well
   * - after a good run, ``BIST_REC1`` and ``BIST_REC2`` are read once in every slice, not only in slices 0 and 7 (added for mutant survivor 3 below)
     - bit 40 of slice 1's record return stuck at 1
     - ``AHB read of 0000003c gave 10000000, expected 00000000 under mask ffffffff``

The TAP driver of the bench can now lengthen one low phase of ``tck``. ``tck`` runs at exactly 16 ``hclk`` periods, so without it an AHB-Lite start can never reach the unit one cycle after a TAP start, or two before it. The planted copies stay outside the repository, and the RTL as it stands passes every run.

Sign-off
--------

``signoff run signoff/vbc_top.toml --only lock,design,bench,coverage,mutants -j 3`` ran twice on the working tree, each with an --out folder of its own: first with the start and record checks, then with the third as well.

.. list-table::
   :header-rows: 1

   * - check
     - RTL of commit c27af8e (run record *Mutants of the top-level testbench*)
     - first run
     - second run
   * - lock, design
     - 
     - pass (2 and 14 items)
     - pass (2 and 14 items)
   * - bench
     - 
     - 12 of 12 runs pass, 147 s
     - 12 of 12 runs pass, 151 s
   * - coverage, lines and branches
     - 98.9%, 98.4%
     - 98.91% (1,361 of 1,376), 98.40% (553 of 562)
     - 98.91%, 98.40% (the same points)
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20, 1,003 s
     - 28 of 30, 20 of 20, 920 s

The first run's new survivor was ``rtl/vbc_top.sv:155: slice_bist_record_q[86] stuck at 1``, bit 40 of slice 1's record return, which no run read. The other two are the survivors already explained in *Mutants of the top-level testbench*, section Survivors after the register stages (``select_rise`` stuck at 1, and the clock gate of crossbar input 7's entry 4). The second run's ``bist`` run catches it, and the two explained survivors remain. No test was written for them, for the reasons given there.

In the second run the ``bist`` run's own line reads ``BIST run: 2423 ns busy`` (from a start over AHB-Lite to ``STATUS`` busy low). The bench's ``bist`` run now takes about 8.6 s of the twelve runs' 24 s on this machine (5.6 s before). The ``workload`` figures are unchanged (``tile_cycles`` 256, ``tile_latency_cycles`` 9). The slice's own ``signoff run signoff/vbc_slice.toml --only lock,design,bench -j 3``, whose bench is the top bench with slice 0 as its instance, passes lock, design and all nine of its runs, ``bist_faults`` among them.

Not run
-------

The top was not synthesized or placed with the change, so its timing gain is not measured, and the sign-off checks past the function group (gatesim, timing and the rest) were not run. The netlist BIST simulation needs the final netlists of both levels, and neither exists now, so it was not run on netlists. Its bench has no cycle count or record timing that the extra cycle moves (it waits 8 ``tck`` cycles after BIST_SEL and allows 20 us for a run), and it was left as it is. Its script also takes the RTL in place of a netlist, and we ran it twice that way with the default stuck bits (slice 5 macro 9, slice 2 macro 3): on the RTL of both levels, and on the RTL top over the slice's synthesized netlist (``1_synth.v`` of the current slice build, not the final one). Both passed: ``BIST done 2421 ns after the TAP start``, 96 records read over AHB-Lite and 4 over the TAP, 0 differing from the expectation, in the good and the faulty run.
