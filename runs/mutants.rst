Mutants of the top-level testbench
==================================

``signoff run signoff/vbc_top.toml --only mutants`` draws 30 mutants over all modules and 20 in control logic. The first run (commit ce340bb, 718 s) caught 27 of 30 and 18 of 20. Each survivor was given a better test, and the second run (RTL of commit b9a790d with the bench of commit 270fb19, 688 s) caught 28 of 30 and 20 of 20.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - test added
     - now
   * - ``vbc_xbar_output.sv:86``, output 3
     - the round-robin priority never moves
     - a fairness monitor on every SE output, and a contention phase in ``credit`` with every slice sending to SEs 3 and 6
     - caught
   * - ``vbc_tap_fsm.sv:43``
     - Exit1-DR goes elsewhere with TMS low
     - IR and DR scans in ``reset_tap`` pass through Pause-IR and Pause-DR
     - caught
   * - ``vbc_mbist.sv:157``, slice 6
     - the element field of a record is written at every compare
     - ``bist`` reads the record of all 96 macros after a run on good memories, and one over the TAP
     - caught
   * - ``vbc_bist_ctrl.sv:73``
     - the core's copy of the TAP selection is loaded every cycle, not only on a new request
     - none found
     - survives
   * - ``vbc_clock_gate.sv:17``, one link entry
     - the entry's flops see the enable in place of the clock
     - none found
     - survives

Each new check was seen to fail on a scratch copy of the RTL with its mutant applied by hand, and to pass on the RTL. The two survivors are listed as weaknesses. The first changes when the core takes a word that is already held stable, about two core cycles earlier, while the earliest capture over the TAP comes about 11 ``tck`` cycles later. The second lets the entry take its data half a cycle early, and no entry is read in the cycle it is written or written two cycles in a row. A bench that only drives the ports cannot tell either apart.

Slice mutants
-------------

``signoff run signoff/vbc_slice.toml --only bench,mutants`` tests the slice where it stands, through the top's bench (eight of its twelve runs). The first run, after the slice's bench grew from one run to eight, caught 27 of 30 and 17 of 20. Better tests then caught all but one.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - test added
     - now
   * - ``vbc_link_table.sv:68``
     - the carry of a link entry is lost
     - a tile in ``conflict`` whose link writes set the carry on every port
     - caught
   * - ``vbc_mbist.sv:152``
     - a record register misses its reset
     - ``bist`` reads the records of slices 0 and 7 after reset, before any run (caught only from the mutant runs' all-ones start)
     - caught
   * - ``vbc_mbist.sv:157`` and ``:182``
     - the record of a failing read
     - ``bist`` ends with a run in which list macro 9 of slice 0 has bit 33 stuck at 0 at address 150 (a hook in our memory models, set by plusargs), and reads the record over AHB-Lite and the TAP
     - caught
   * - ``vbc_bin_tail.sv:464``
     - every finished part moves the ring pointer to a half boundary
     - ``flush`` bounds each padded tile of 264 rows at 528 cycles (475 on the design, 654 to 682 with the mutant on a scratch copy)
     - caught
   * - ``vbc_slice_input.sv:116``
     - a table write is applied during a BIST hold
     - none found
     - survives

The last run (after commit 9aa094d's bench with these tests) caught 29 of 30 and 20 of 20 at the slice and 28 of 30 and 20 of 20 at the top, with 99.6% of lines and branches covered at the slice and 98.5% and 97.7% at the top. The survivor needs a table write that arrives while the slice holds for BIST. The broadcast unit launches no write during a run and the first one after it reaches the slice two cycles after the hold has ended, so no port of the top can show it.

