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
   * - ``vbc_clock_gate.sv:17``, one link entry (one crossbar entry since commit 681eafd)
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

BIST records of every macro
---------------------------

The slice run on commit 681eafd caught 29 of 30 and 19 of 20 and left a new survivor in control logic, ``vbc_mbist.sv:157`` with the condition of a first-fail record stuck at 0 in the logic of ``u_mem.u_mbist.fail_address_q``. In the mutated netlist it holds only the address field of record 5 (list macro 1) at zero, while the fail flag, element and failing bits of that record still fill. ``bist`` makes a single macro faulty (list macro 9 of slice 0) and expects every other record to stay clear, so a record of another macro that never fills was not seen.

The new run ``bist_faults`` gives each of the twelve macros of slice 5 its own stuck cell. Our memory models take a list of cells for this (``+stuck_cell0`` to ``+stuck_cell11``, each as address, bit, value and instance) beside the single ``+stuck_macro`` cell, which still works as before. The cells sit at distinct addresses (0, 1, 254 and 255 among them) and bits (32 and 33 among them), six stuck at 0 and six at 1. After one BIST run the bench reads every record of all eight slices over AHB-Lite and compares it exactly with the expected fail flag, element, address and bit, and reads macros 1, 5 and 10 of slice 5 and macro 5 of slice 2 over the TAP. The run simulates 25 us in about 1.5 s.

To see the new check fail, we built the bench with the sign-off's Verilator command on a scratch copy of ``vbc_mbist.sv`` in the build folder, with the record condition of macro 5 forced to 0. ``bist`` still passed on it and ``bist_faults`` failed::

   BENCH FAIL 7471.2 ns: AHB read of 00000038 gave 00000000, expected 000008c5 under mask 00000fff
   BENCH FAIL 7508.8 ns: AHB read of 00000040 gave 00000000, expected 00000001 under mask 00000003
   BENCH FAIL 17300.0 ns: TAP BIST_RESULT 0000000000006 for slice 5 macro 5, expected 080000000462e
   BENCH FAIL 3 errors

The scratch copy was not kept. On the design every run passes, and the mutant itself now fails ``bist_faults`` with record 5 reading ``005`` (element 2, address 0) instead of ``8c5``.

.. list-table::
   :header-rows: 1

   * - slice run
     - all modules
     - control logic
     - survivors
   * - commit 681eafd
     - 29 of 30
     - 19 of 20
     - ``vbc_slice_input.sv:116``, ``vbc_mbist.sv:157``
   * - with ``bist_faults``, 198 s
     - 29 of 30
     - 20 of 20
     - ``vbc_slice_input.sv:116``

The top's own run on commit 681eafd, whose link-table entries hold by enable instead of clock gates, caught 28 of 30 and 20 of 20 in 773 s. Its clock-gate survivor now sits in a crossbar input entry (``u_xbar.gen_input[7].u_input.gen_entry[4]``), with the same effect as before: the entry takes its data half a cycle early, when the gate's enable latch opens, and no bench run shows a difference. Why no port shows it for a crossbar entry was not traced.

The top's bench already has twelve runs, the most that the sign-off's design check takes, so ``bist_faults`` is in the slice's list only. In a trial with it as a thirteenth run of the top, which the design check refuses (``fail bench/runs: 13 runs (at most 12)``), every top run passed and the top's mutants caught 28 of 30 and 20 of 20 in 791 s, with the two survivors listed above for the top.

Survivors after the register stages
-----------------------------------

The mutant runs on the RTL with the top's register stages and the crossbar's deferred shift (CI on commit 7946b80's parent, and ``signoff run signoff/vbc_top.toml --only coverage,mutants`` on commit c27af8e's RTL: 28 of 30 and 20 of 20 at the top, lines 98.9% and branches 98.4%) leave the same three survivors. Each was read against the RTL and the specification, and each is equivalent at the ports for every input the block can receive. No test was added, because none can tell them apart, and the design was not changed.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port can show it
   * - ``vbc_bist_ctrl.sv:73``, ``select_rise`` stuck at 1: the core's copy of the TAP's BIST selection loads every cycle instead of on the rise of the request
     - The TAP holds the selection word stable from its Update-DR until after the core has acknowledged it, so every load takes the same word, at most two core cycles earlier than the rise would. The first capture of the selected record is 8 ``tck`` cycles after Update-DR (320 ns), and the core refreshes the held record every four cycles, so a capture sees the same record either way. A word that changes while the core loads it is loaded again in the next cycle, long before any capture.
   * - ``vbc_clock_gate.sv:17`` in ``u_xbar.gen_input[7].u_input.gen_entry[4]``: the gated clock is the enable latch's output instead of the clock ANDed with it
     - The entry's flops then take ``in_flit`` and ``in_tag`` when the latch opens, in the low half of the write cycle, instead of at the next rising edge. The slice launches both from its E3 port register at the rising edge, so they are stable over that whole cycle and the entry holds the same word after the edge. An entry is never written in two cycles running (the write pointer moves on after each write) and never read in the cycle it is written (the head reads the entry from the cycle after), so the half-cycle-early write is never seen.
   * - ``vbc_slice_input.sv:116``, ``~hold`` stuck at 1: a pending table write is applied during a BIST hold
     - The broadcast unit launches a write or a BIST start, never both, and launches the next only when every slice has reported the last one done. A write that meets a run is held in the broadcast unit and launched after the run, when the slices' hold has already ended. So ``dtw_pending`` is never high while a slice holds for BIST, and the mutated term equals the original in every cycle the top can produce.

Faults from outside the draw
----------------------------

One fault given from outside the sign-off's draw passed every run of the bench at commit f0ca21f: in ``vbc_ahb_regs.sv``, line 142, the ``||`` between the two states of ``core_cut_off`` turned into ``&&``, which holds the term at 0. The slave then never cuts off a core access when a core reset reaches it. The access waits through the reset, and after the release the core side answers the request that is still up with its error flag (the rule for a request left up through a core reset, *Interface of lautoka-vbc*, section AHB-Lite registers), so the access ends with the same two-cycle ERROR and sets ``STATUS.abort`` as on the design. Only the time at which it ends differs. The ``reset_core`` run swept a core reset of the minimum length (16 core cycles) over every core cycle of a core-register access and accepted either end.

Commit 6e6fe5c runs the sweep again with a core reset of 128 core cycles (120.7 ns at the nominal core clock), and an access that ends after the release fails the run: the AHB side answers only local registers while the core domain is in reset, and a core access that a core reset cuts off ends with ERROR (*Interface of lautoka-vbc*, sections Clocks and resets and AHB-Lite registers). The run also fails when no access of the long sweep ends with ERROR, so that the check cannot pass by missing every access. A scratch copy of the bench whose long sweep starts only after the access has ended failed on that::

   BENCH FAIL 16141.2 ns: no access of the long core reset sweep was cut off

On the RTL, 6 accesses of the long sweep end with ERROR, the latest 14.869 ns after ``core_rst_n`` falls, and every run passes. On a scratch copy of the RTL with the fault, ``reset_core`` failed with 7 accesses that end about 15 ns after the release, the first of them::

   BENCH FAIL 15406.2 ns: read cut by a core reset of 128 core cycles at 0 ended ERROR at 15406.250 ns, after the release at 15391.174 ns

and the other eleven runs passed. The scratch copies were not kept. With the bench of commit 6e6fe5c, ``signoff run signoff/vbc_top.toml --only lock,design,bench,coverage,mutants`` on the RTL of commit 86fb35f passed 17 of 17 bench items, covered 98.84% of lines and 98.40% of branches, and caught 28 of 30 and 20 of 20 mutants, with the two survivors listed above; the slice's run is given in the README.

The fault removes both arms of ``core_cut_off``, and the new check catches it through the arm for an access waiting for its acknowledge. The arm for an access that has not yet raised its request (``STATE_CORE_START``, line 198) is reached by no run: coverage lists it as unreached. An access waits there only while the core side is still busy with the access before it, a few cycles, or after ``hresetn`` behind a held draw-table write. By reasoning, not by simulation: if a core reset came then, the core side's busy flag would fall with its reset at about the time the reset reaches the slave, and the other arm would end the access a cycle or two later, so a fault on this arm alone would show only as that delay, which no bench check bounds. This is listed as a weakness of the bench.
