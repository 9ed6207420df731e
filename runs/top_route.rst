Top to GDS, first pass (run top-route)
======================================

The first run of the top through every stage to detailed routing and GDS. It used the views of the slice of run slice-route-3 (LEF and Liberty of the routed slice, one corner per session) and was built with ``make LEVEL=vbc_top`` at 6 threads up to global routing, from the scripts of commit d6b013f. Commit 71ec124 later made the SDC's scan exceptions apply only to stitched netlists, which changes nothing from the scan stage on, and fixed the west-edge pins (below). Detailed routing, the final stage and the GDS were run by their scripts directly, as described below. The slices' clock branch is described in top_clock.rst.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - detailed placement, ideal clocks
     - setup −41.2 ps, TNS −0.06 ns (run top-place-2: −99.9 ps), with setup repaired again after legalization
   * - clock tree
     - slices' branch at 513 to 515 ps, 5 delay buffers at the register tree's root to meet the slices' insertion of 255.9 ps; registers 772.3 ps against the slices' 768.9 ps on placement parasitics
   * - scan stitching
     - 3,652 / 3,638 / 3,655 / 3,638 flops (0.25% from the mean), five lockup latches
   * - repair after the tree
     - setup −68.4 ps, TNS −13.4 ns (no setup repair, see below); hold +7.4 ps after 1,005 hold buffers
   * - global route
     - no overflow; setup −308.6 ps before and −176.6 ps after electrical repair, TNS −75.8 ns; hold +9.3 ps after 501 more hold buffers
   * - detailed route
     - 37,168 violations after the first iteration, 1 left at the end (about 60 minutes at 14 threads); no antenna violation
   * - final, extracted
     - setup −359.7 ps, TNS −140.2 ns, hold −10.6 ps (flow/final.tcl on extracted parasitics, all corners); GDS of 217 MB with the slices' GDS merged

What went wrong
---------------

Setup repair on the built tree did not finish. With the tree propagated, every pass of ``repair_timing`` over the 885 failing endpoints (most of them between the slices' warp outputs and the crossbar) was followed by more than ten minutes of full arrival updates, at every effort tried: the full repair made no headway in 20 minutes, and a second pass over the worst tenth none in 15. The first pass over the worst tenth took −68.2 ps to −42.8 ps. ``flow/cts_repair.tcl`` therefore skips setup repair at a level with hardened blocks, and the top's setup misses stand as the tree and global routing left them. The cause of the stalls was not traced beyond a stack sample, which showed OpenSTA propagating arrivals.

Timing falls by about 110 ps from the tree's placement parasitics to global routing. The paths were not read at global route in this pass.

The detailed router first stopped with no access point for all 195 pins of the west edge (``DRT-0074``). ``flow/place_pins.tcl`` had drawn them 24 nm wide and 300 nm tall on M4, a horizontal layer, so each lay across three tracks. The script now draws side pins along their track. For this pass, the pins were redrawn on the global-routed database by a one-off script, which replaced each west-edge M4 pin box by one of the same length running into the die along the track through its centre (0 to 300 nm in x, 24 nm wide). Nothing else in that database was changed.

Detailed routing was started with setup still missed by 176.6 ps at global route, to reach GDS in this pass. The ECO stage was not run at the top in this pass, so its final database is the routed one.

Not checked
-----------

The unused set and reset pins of the TAP's registers share one tie net, whose slew reached 2.9 ns at global route. No whole sign-off run of the top was made in this pass, and the router's one remaining violation was not looked at. The slices' clock buffers were named with the backslash of the slice instance's escaped name, which the SPEF reader refused; they were renamed on the routed database before the final stage, and flow/cts.tcl no longer keeps the backslash.
