Top ECO
=======

The ECO stage (flow/eco.tcl, then flow/eco_route.tcl) was run on the routed top of run top-route to repair its setup, slews, hold and the clock pin of one register, and then route the block again. In run top-eco-1 the repairs worked but a global route of the whole block from scratch ended with congestion. In run top-eco-2 only the changed nets were routed again, and the block was routed to GDS.

What the stage does
-------------------

It extracts the routed database, writes the SPEF, takes the extracted network out of the database, and reads the SPEF over placement estimates, so that the resizer times every untouched net from the extraction and estimates the nets that it changes. It then runs repair_design with the test controls free, setup repair (20% of the failing endpoints, three passes) and hold repair in func and in shift. After the repairs it edits the tree and the tie cells:

- A register hung on an inner clock buffer more than 40 um away takes the nearest leaf buffer, or a clock buffer of its own beside it. On top-route this found one register, warp_flit[867], 132 um from its buffer (175 ps clock slew at TT in signoff-top-1), which got clkbuf_eco_0.
- repair_tie_fanout gives each load of a tie cell a tie of its own. The TAP registers' 53 unused set and reset pins shared one (2.1 ns slew), and 52 TIEHI and 12 TIELO cells were added.

New and resized cells are legalized with every other cell locked, and the result is written as 15_eco_placed.odb. The route step then routes the changed nets globally (see below), removes every signal wire and routes the block in detail.

Run top-eco-1
-------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - repair_design
     - 235 nets, 167 buffers, 8 resized
   * - setup repair
     - WNS −238.6 to −92.7 ps, endpoint TNS −137.2 to −28.8 ns, 935 endpoints left of 1,906 (the resizer's mix of extracted and estimated parasitics)
   * - hold repair
     - 9 endpoints, 8 buffers, −1.9 ps left against the 2 ps margin
   * - tree and ties
     - warp_flit[867] buffered, 64 tie cells added
   * - legalization
     - 1,273 cells, largest move 64 um
   * - global route
     - GRT-0116 after the router's extra passes: 2,258 gcells with horizontal overflow, all at y above 250 um and x 165 to 495 um

The overflow lies along the north edge strip and in the top of slices 1 and 2, where the warp registers and their port buffers sit. Over a slice the horizontal layers belong to the slice and M8 is closed, so horizontal capacity there is zero, and in the 5 um edge strip it is small. Stage 13 had routed the same region after its own repair; which of the ECO's new and resized cells tip it over was not traced. Detailed routing was therefore not started, and no new GDS or sign-off run of the top was made.

Earlier attempts
----------------

- With the SPEF alone the resizer took the nets it changed as wire-load models. The placement estimates under the SPEF fixed this; a trial session on top-route moved WNS from −238.6 to −141.5 ps in 300 passes.
- With an incremental global route around the repairs, setup repair stopped on GRT-0703 (no route segment at a pin position) for guides read back from the database, and tie-fanout repair before the other repairs left the estimator inconsistent (EST-0104). The stage now routes globally from scratch and edits the tree and ties after the repairs.
- Setup repair without -verbose prints only its first and last pass, and its log is written in blocks. Two runs that showed nothing past their first pass for several minutes were stopped as stalled. They were most likely still working, and the changes made for them (the extracted network taken out of the database, and the repairs run without a decision on the misses first) are kept but were not what made the later run go. This cost about an hour.

Global route from scratch
-------------------------

To find which of the ECO's cells tip the north edge over, the same global route (same layers and adjustments, every signal wire removed) was run on top-route's own database with no ECO edit at all (run top-groute-base). It also ended in GRT-0116, after all 50 extra passes, with 636 overflowing edges on M2, M4 and M6 and the same pattern: nets from the spine up to the warp registers in the north edge strip are pushed sideways into the 5 um channels between the north slices, and from there over the slices, where no horizontal layer is open. Stage 13 had routed the block before its repair's 330 buffers, with its 2,112 clock nets known, in 15 extra passes, and then routed the repaired nets incrementally. The base run read no constraints, so it found no clock nets, and it routed the repaired netlist in one go. Which of these differences matters was not traced, but the overflow is not the ECO's doing.

The route step therefore keeps the routed block's guides and sends only the changed nets through the router again:

- The router is started after all edits, since started before the repairs it stopped setup repair with GRT-0703 (run top-eco-2's first attempt).
- Started after the edits, it takes as changed only a net whose pins lie elsewhere than when it started. The cells of every net whose pins or cells changed are therefore set 3 um aside while the router starts, and put back before it ends (tried on single cells first: a cell moved before the start kept its old guides, one set aside and put back got new ones).
- Every pin of every net must then lie inside its net's guides. The check passes on top-route as routed and fails on a copy with one buffer moved 20 um (2 nets). On the second attempt of top-eco-2, 11 nets failed it, so nets that fail are routed again with their cells, at most twice, before the stage stops.
- The repairs and legalization write 15_eco_placed.odb first, so a failure in routing no longer costs the hour of repairs.

In a dry run on top-route (electrical and hold repair, tree and tie edits, no setup repair), 416 nets changed, 706 cells were set aside, and every pin came out inside its guides.

Run top-eco-2
-------------

The same repairs on top-route as in top-eco-1 (commit 345cfcd), with the incremental route step. After it the top's grid was rebuilt to the M8/M9 mesh of commit 1a84ee5 by scripts/regrid_top.tcl (runs/top_ir.rst), which leaves signals and the grid below M8 as they were, and the final stage and the GDS were run on the result.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - repairs and legalization
     - as in top-eco-1: 167 buffers for 235 slew misses, setup −238.6 to −92.7 ps by the resizer's estimate, 8 hold buffers, warp_flit[867] buffered, 64 tie cells; 1,273 cells new or resized, largest move 64 um
   * - incremental global route
     - 729 changed nets, 2,477 cells set aside; 11 nets left with a pin one gcell outside their guides, unchanged by two more rounds
   * - detailed route
     - 16 passes, 1 violation (an M6 short between gen_slice[2].u_slice and net29537 at 333.6, 216.1 um); the 11 nets routed with no warning
   * - extracted, flow's own timing (func)
     - setup −124.6 ps at SS, TNS −72.1 ns; hold −5.5 ps; shift hold +0.3 ps; 83 slew or capacitance misses

The detailed route spent most of its time in the spine's centre (x 320 to 340 um, y 160 to 180 um), where the crossbar's output multiplexers and the buffers that repair added to them sit: one pass there took 19 minutes, and at pass 10 it held 48 of the 52 violations left. The repair step took 20 minutes at 10 threads and the route step 1 h 45 min at 14 threads.

Setup came out 32 ps worse than the resizer's estimate, and its worst paths are still the crossbar's outputs to the warp registers at the north edge.
