Top ECO
=======

The ECO stage (flow/eco.tcl) was run on the routed top of run top-route to repair its setup, slews, hold and the clock pin of one register, and then route the block again. The repairs worked, but the new global route ended with congestion, so the top stays at top-route in this pass.

What the stage does
-------------------

It extracts the routed database, writes the SPEF, takes the extracted network out of the database, and reads the SPEF over placement estimates, so that the resizer times every untouched net from the extraction and estimates the nets that it changes. It then runs repair_design with the test controls free, setup repair (20% of the failing endpoints, three passes) and hold repair in func and in shift. After the repairs it edits the tree and the tie cells:

- A register hung on an inner clock buffer more than 40 um away takes the nearest leaf buffer, or a clock buffer of its own beside it. On top-route this found one register, warp_flit[867], 132 um from its buffer (175 ps clock slew at TT in signoff-top-1), which got clkbuf_eco_0.
- repair_tie_fanout gives each load of a tie cell a tie of its own. The TAP registers' 53 unused set and reset pins shared one (2.1 ns slew), and 52 TIEHI and 12 TIELO cells were added.

New and resized cells are legalized with every other cell locked, every signal wire is removed, and the block is routed globally and in detail.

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

With this, `make LEVEL=vbc_top final` stops in the ECO stage. The top's figures in the README remain those of top-route.
