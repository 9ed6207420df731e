Slice netlist simulation: stuck cells and the TAP reset
=======================================================

``signoff run signoff/vbc_slice.toml --only gatesim`` runs the top-level testbench with the slice's synthesized and final netlists in place of its RTL, from three random starts (``+verilator+rand+reset+2``, seeds 1 to 3) and from all ones. The first full run passed 14 of its 18 items. ``bist`` and ``bist_faults`` failed on both netlists, from every start in the case of the stuck cells and from seed 1 only in the case of the TAP.

Stuck cells missed on netlists
------------------------------

Every faulty-memory run ended with the same line, and the records read back as those of good memories::

    BENCH FAIL 38441.2 ns: BIST passed with a stuck cell
    BENCH FAIL 42980.0 ns: TAP BIST_RESULT 0000000000002 for the stuck cell, expected 1000000004b2e

Our memory models take the cell from plusargs (``+stuck_macro=gen_slice[0].u_slice.u_mem.g_list[5]``, or ``+stuck_cell0`` and so on) and looked for that text inside their own path. The netlist is flattened below ``vbc_slice``, so the macro's path becomes ``gen_slice[0].u_slice.u_u_mem.g_list[5].u_sram.u_macro`` once yosys has flattened the netlist for simulation (and ``\u_mem.g_list[5].u_sram.u_macro``, an escaped name, as OpenROAD writes it). The plain text never occurs there, so no model took a fault and BIST rightly passed.

The models now split both names at the dots and require every component of the plusarg to match a later component of the path, either exactly or as its end after a character other than a letter or digit. ``u_mem`` then matches ``u_u_mem`` and ``\u_mem``, while ``g_list[1]`` still does not match ``g_list[11]``. The plusargs are unchanged. A scratch bench with macros named in all three styles was used to confirm the rule, with one cell per pattern and none on the neighbouring index. On both netlists each run now prints the cell it applied, for example::

    vbc_tb.dut.gen_slice[0].u_slice.u_u_mem.g_list[5].u_sram.u_macro.add_cell: bit 33 of word 150 stuck at 0 from 36000 ns

TAP out of step after a random start
------------------------------------

With seed 1, ``bist`` failed at its first instruction scan on both netlists, and again on the RTL built the same way::

    BENCH FAIL 1820.0 ns: TAP: IR captured 0000
    BENCH FAIL 5066.2 ns: timed out waiting for BIST busy after the TAP start, STATUS 00000000

The TAP was never reset. The testbench asserted ``trst_n`` at time zero by writing 0 to it, and with seed 1 the random start had already made it 0, so the signal had no falling edge. In simulation a TAP flop with ``trst_n`` resets only on that edge or on a ``tck`` edge, and ``tck`` first rises at 20 ns while the pulse ends at 10 ns. The controller therefore kept its random start state, Capture-DR, and ``instruction_q`` kept ``1010``. The driver's ``tms`` held high at 20 ns and then low took it to Pause-DR, where it waited. The first instruction scan, which assumes Run-Test/Idle, passed through Exit2-DR, Update-DR and Run-Test/Idle and reached only Select-IR-Scan by the time the four IR bits were read. With seed 2 and from all ones, ``trst_n`` starts high, so it falls at time zero and the TAP resets. Seed 3 passed and was not traced.

The RTL is correct here, because a flop with an asynchronous reset is held by the level in silicon. The testbench now drives ``trst_n`` high at time zero and low 1 ns later, for the same 10 ns as before. The rest of the power-on reset starts 1 ns later. The gate-level top bench in ``tb/gate`` asserts ``trst_n`` the same way and was not changed or run here.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``gatesim``, 18 items
     - 14 passed (1,271 s)
     - 18 passed (504 s)
   * - ``bist``, synthesized and final netlists
     - failed from every start
     - passed from every start
   * - ``bist_faults``, synthesized and final netlists
     - failed from every start
     - passed from every start
   * - ``bist`` on RTL, seed 1 with random start
     - IR captured 0000
     - BENCH PASS (assertions off, see below)
   * - ``bench`` on RTL, slice and top configurations
     - 
     - 12 of 12 and 17 of 17 passed, figures unchanged

The RTL run with seed 1 and a random start stops at the first core edge on the assertion in ``vbc_slice`` that a write which met a read is still presented. ``write_met_read`` has no reset, and the slice's ``core_rst_n`` comes from a forwarding flop in ``vbc_reset_sync`` that also starts random, so the assertion can see a random pair before the reset reaches the slice (read from the RTL, not traced). The RTL bench in sign-off does not use random starts and the netlists carry no assertions, so neither check sees it. The TAP was traced with assertions turned off at run time (``+verilator+noassert``).
