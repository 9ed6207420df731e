Netlist simulations on a routed top
===================================

The scan, BIST and reset simulations of scripts/sim/ ran on the final netlist of top-r14e (top-r14's detailed route taken to the final stage, sources of commit ecf8de2, runs/top_stages.rst) with the final netlist of slice-route-7, the slice that signoff-slice-9 signed off. This is the first routed top with the register stages to be simulated; the last such runs were on top-eco-2, which predates them. It is not the release build: no release build exists yet (see the README).

Commands, run one after another with the scripts of commit b041743 (``SIM_BUILD`` kept the benches apart from other runs)::

    SIM_BUILD=build/sims_r14e THREADS=2 scripts/sim/scan_sim.sh  build/top_r14e/final.v build/vbc_slice/final.v
    SIM_BUILD=build/sims_r14e THREADS=2 scripts/sim/bist_sim.sh  build/top_r14e/final.v build/vbc_slice/final.v
    SIM_BUILD=build/sims_r14e THREADS=2 scripts/sim/reset_sim.sh build/top_r14e/final.v build/vbc_slice/final.v

The first scan attempt stopped at once because top-r14e's folder had no chain file (``FAIL: top chain file build/top_r14e/scan_chains.txt is missing or empty``): the final stage had been run by hand in a folder of its own. top-r14's chain file, from the same stitching, was linked in and the run repeated.

Scan shift through all 36 chains (PASS)
---------------------------------------

The Verilator bench took 843 s to build and the run 288 s. Four lockup latches had been resized by repair after stitching, and the script follows the netlist's cells::

    chain elements resized after stitching: 4
    resized: top chain 0: element 4667 scan_lockup_0_out is DLLx2_ASAP7_75t_L in the netlist, DLLx1_ASAP7_75t_L in the chain file
    scan run: 9904 shift cycles in 288 s
    chain     flops  latches inverted
    0          4665        2        1
    1          4650        1        0
    2          4688        1        0
    3          4654        1        0
    4          2593        1        1
    ...
    35         2594        1        0
    PASS

Chains 0 to 3 are the top's, 4 to 35 the slices' (four in each of the eight).

BIST on good memories and with two stuck bits (PASS)
----------------------------------------------------

385 s for the run on good memories and 369 s for the run with faults, on the same bench. The faults are in a draw-table macro of slice 2 and a list macro of slice 5; each is found at its slice, macro, address, bit and March element, over AHB-Lite (all 96 records) and over the TAP (the four records of the two macros in each of the two slices)::

    BIST done 2421 ns after the TAP start, STATUS 00000008
    summary AHB-Lite: 96 records read, 0 with the fail flag, 0 differ from the expectation
    summary TAP: 4 records read, 0 with the fail flag, 0 differ from the expectation
    fault: vbc_gate_tb.dut.gen_slice[2].u_slice.u_mem.g_draw_table[3].u_sram.u_macro address 57 bit 30 stuck at 0
    fault: vbc_gate_tb.dut.gen_slice[5].u_slice.u_mem.g_list[5].u_sram.u_macro address 200 bit 33 stuck at 1
    BIST done 2421 ns after the TAP start, STATUS 00000018
    record AHB-Lite slice 2 macro 3: fail address 57 bits 040000000 element 2, as expected
    record AHB-Lite slice 5 macro 9: fail address 200 bits 200000000 element 1, as expected
    summary AHB-Lite: 96 records read, 2 with the fail flag, 0 differ from the expectation
    record TAP slice 2 macro 3: fail address 57 bits 040000000 element 2, as expected
    record TAP slice 5 macro 9: fail address 200 bits 200000000 element 1, as expected
    summary TAP: 4 records read, 2 with the fail flag, 0 differ from the expectation
    PASS: no macro fails on good memories, and 2 stuck bits are located over the TAP and AHB-Lite

Reset in four states (PASS)
---------------------------

Icarus, 1,011 s::

    reset lengths: core 16 cycles, AHB 2 cycles, TAP 10.0 ns
    PASS

What these do not show
----------------------

The netlists are top-r14e's, whose timing is not closed (−121.3 ps at SS in signoff-top-4), and the simulations are zero-delay: they show the connectivity of the chains, the BIST and the resets, not timing. The top's sources have changed since commit ecf8de2 (the flit's bit 143, commit 27d5d85; the clock tree, commit 8616c4d), so the release build's netlists need these runs again.

On top-r16q
-----------

The same scripts, at commit 031b4fc, ran on top-r16q's final netlist (runs/top_stages.rst) with slice-route-7's, one after another beside signoff-top-6's last groups and flat timing::

    SIM_BUILD=build/sims_r16q THREADS=4 scripts/sim/scan_sim.sh  build/top_r16q/final.v build/vbc_slice/final.v
    SIM_BUILD=build/sims_r16q THREADS=4 scripts/sim/reset_sim.sh build/top_r16q/final.v build/vbc_slice/final.v
    SIM_BUILD=build/sims_r16q THREADS=4 scripts/sim/bist_sim.sh  build/top_r16q/final.v build/vbc_slice/final.v

Scan shift through all 36 chains passes: the bench built in 907 s and shifted 9,840 cycles in 378 s (1,386 s in all). Four lockup latches, one per top chain, had been resized after stitching (to DLLx2 and DLLx3), and the script followed the netlist's cells; the top's four chains hold 4,638, 4,637, 4,646 and 4,656 flops, and the slices' 32 chains between 2,587 and 2,594.

The reset simulation was still building its Icarus netlist, and the BIST simulation had not started, when the work was stopped for the landing; neither has a result on top-r16q.

On top-r17
----------

The scan simulation ran on top-r17's final netlist (the current RTL, runs/top_stages.rst) with slice-route-10's, at commit 45e908f, through its rule in mk/signoff.mk, beside signoff-top-7's groups::

    make THREADS=1 build/signoff/own/sim_scan_sim.status

which runs ``scripts/sim/scan_sim.sh build/vbc_top/final.v build/vbc_slice/final.v``. Scan shift through all 36 chains passes: the bench built in 1,492 s and shifted 9,820 cycles in 357 s. Five lockup latches had been resized after stitching (to DLLx2 and DLLx3), and the script followed the netlist's cells; the top's four chains hold 4,645, 4,643, 4,646 and 4,646 flops, and the slices' 32 chains between 2,587 and 2,594. The reset and BIST simulations followed, through their rules, at commit 8afd5cb (whose scripts and flow are those of commit 45e908f), beside signoff-top-7's drc and audits::

    make THREADS=1 build/signoff/own/sim_reset_sim.status
    make THREADS=1 build/signoff/own/sim_bist_sim.status

Reset in four states passes in Icarus (1,554 s for the build and run)::

    reset lengths: core 16 cycles, AHB 2 cycles, TAP 10.0 ns
    PASS

BIST passes on the scan simulation's Verilator bench: 494 s on good memories and 487 s with the two stuck bits (a draw-table macro of slice 2, a list macro of slice 5), each located at its slice, macro, address, bit and March element over AHB-Lite (96 records) and over the TAP (4 records)::

    BIST done 2421 ns after the TAP start, STATUS 00000018
    record AHB-Lite slice 2 macro 3: fail address 57 bits 040000000 element 2, as expected
    record AHB-Lite slice 5 macro 9: fail address 200 bits 200000000 element 1, as expected
    summary AHB-Lite: 96 records read, 2 with the fail flag, 0 differ from the expectation
    summary TAP: 4 records read, 2 with the fail flag, 0 differ from the expectation
    PASS: no macro fails on good memories, and 2 stuck bits are located over the TAP and AHB-Lite

As on the earlier tops, these simulations are zero-delay and show connectivity, not timing; top-r17's timing is not closed (signoff-top-7, runs/signoff_runs.rst).
