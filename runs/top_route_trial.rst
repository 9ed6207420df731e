Top trial global route
======================

The top is meant to route only M7 over the slices, north and south, and to run every horizontal wire in the spine. The pixel buses climb M7 over the south row from the south edge, and the eight warp buses leave the crossbar on M7 over the two middle north slices. The trial routes the placed top (``flow/top_groute_trial.tcl`` on ``9_detail_place.odb``) with the routing stage's layers and adjustments, and reads timing on the router's parasitics.

What the router saw
-------------------

With the committed floorplan, pins and layer settings (M2 to M7), the trial overflowed everywhere over the slices, and M7 stayed almost empty. On the detailed placement, with 5 congestion iterations:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             3217446        608329           18.91%             0 /  6 / 63770
   M5             2366612        346212           14.63%             0 /  7 / 89696
   M6             1673199        165881            9.91%            22 /  0 / 5032
   M7             1640785         72959            4.45%             0 /  3 / 13814
   Total         13973019       2278505           16.31%            27 / 16 / 172332

The congestion report placed nearly every overflowing edge over a slice, as vertical congestion with a capacity of 0 (``capacity:0 usage:1``), on the warp and pixel nets. The router's guides showed why M7 was empty. A warp net climbed over slice 1 on M5, inside the slice's obstruction, and a pixel net of slice 3 went round slice 7 in the margin at the east edge of the die to reach the spine.

Cause
-----

The M7 resource of 1,640,785 is about the share of the die outside the slices, so the router had taken M7 away over the slices although the slice's abstract obstructs only M1 to M6. We measured M7's resource on the same placement with the slices and the grid added or removed, and with a higher top routing layer:

.. list-table::
   :header-rows: 1

   * - slices
     - power grid
     - top routing layer
     - M7 resource
   * - removed
     - yes
     - M7
     - 4,901,713
   * - yes
     - removed
     - M7
     - 1,864,875
   * - yes
     - removed
     - M9
     - 3,514,263
   * - yes
     - yes
     - M8, with no capacity
     - 3,051,553

An abstract cut down to M5 behaved the same one layer lower: M6 lost all of its resource over the slices when it was the top layer, and about half of it when M7 was above. So the global router takes the top routing layer as blocked over a block whose obstructions reach the layer just below it, and keeps about half of that layer over the block when there is a layer above. With M7 as the top layer, the top had no vertical capacity at all over the slices. Every bus that must cross a slice overflowed, and the layer assignment spread the overflowing runs over M3 and M5, which carried the fewest vias. That is where the overflow showed.

Fix
---

The top's settings now give the global router M8 as well, with all of its capacity taken away (``global_route_layers`` and ``global_route_closed_layers``). M7 then keeps about half of its tracks over the slices, and the trial counts the guides on M8, which must stay at zero. The signal layers of placement, the tree and detailed routing still end at M7. M7 is left out of the 25% adjustment of the lower layers, because over the slices it carries only straight runs and the router already halves it there.

The pixel pins moved as well. Each one now sits straight below the slice pin that it feeds, one M7 track west of it for the south row and one track east for the north row, because a slice and its mirrored partner have their pins at the same x. The committed pins were spread evenly over each column, so most pixel nets needed a sideways jog, which can only be made in the edge strip or the spine. With M8 closed both pin placements route without overflow, and the new one saves 37,000 um of wire and a quarter of the M6 used, which the jogs took in the spine.

Results
-------

.. list-table::
   :header-rows: 1

   * - trial
     - pins
     - layers
     - congestion iterations
     - overflow
     - M7 use
   * - committed settings, global placement
     - committed
     - M2 to M7
     - 5
     - 179,962
     - 3.6%
   * - committed settings, detailed placement
     - committed
     - M2 to M7
     - 5
     - 172,332
     - 4.5%
   * - M8 closed, M2 to M7 adjusted by 25%
     - committed
     - M2 to M8
     - 20
     - 8,824 (M6 5,164, M5 2,656, M7 906)
     - 12.9%
   * - M8 closed, M7 not adjusted
     - committed
     - M2 to M8
     - 50 (clean after 7)
     - 0 (1,357,383 um of wire, M6 17.6% used)
     - 14.9%
   * - as now
     - pixel pins at their slice pins
     - M2 to M8, M7 not adjusted
     - 50 (clean after 5)
     - 0 (1,320,434 um of wire, M6 13.5% used)
     - 13.0%

The first three rows come from a placement made with a provisional slice view (an unrepaired slice, same outline, pins and obstructions), the last two from the two placements that the timing below refers to. With the router stopped after two iterations, the last row still had 453 overflows, all on warp nets: two gcell columns over slices 1 and 2 held five warp nets against four tracks, and a few nets jogged sideways over a slice beside the channel between them. No guide used M8 in either clean trial.

Placed timing
-------------

Timing is read at SS after detailed placement, with ideal clocks, as in the other placement records. Both runs below use the same netlist, settings and slice views (written from the placed slice, as the committed views step did), and differ only in the pixel pins.

.. list-table::
   :header-rows: 1

   * - run
     - pixel pins
     - WNS / TNS placed
     - worst path
   * - committed pins
     - spread evenly over each column
     - -25.3 ps / -0.34 ns
     - ``warp_flit[1082]`` output register to its pin
   * - as now
     - at their slice pins
     - -72.9 ps / -0.56 ns
     - ``warp_flit[923]`` output register to its pin
   * - committed pins, on the trial's parasitics
     - spread evenly over each column
     - -124.1 ps / -13.0 ns
     - crossbar read pointer of input 1 to the ``warp_tag[29]`` register
   * - as now, on the trial's parasitics
     - at their slice pins
     - -225.6 ps / -15.8 ns
     - crossbar read pointer of input 0 to the ``warp_tag[47]`` register

Every failing path in both runs is a warp output or a crossbar path, which the pixel pins do not touch, and the pixel paths pass (``pix_valid`` into the north-row slices with 3.9 ps to spare, ``pix_data`` with 155 ps). The difference between the two runs comes from where detailed placement moved a few cells, so one sample of each says nothing about the pins.

Those moves are the cause of the misses. Global placement and repair leave cells over the slices, where no row exists, and detailed placement then moves them into the edge strips, up to 118 um away. After detailed placement the north strip held about 1,000 logic cells besides the 1,420 warp port buffers, in both runs. The worst path at placement runs from a warp output register in the spine to its inverter, which was moved into the north strip (a 27.8 fF wire on the register's own output, 183 ps from clock to output). On the router's parasitics the worst path ends at ``warp_tag[47]``, a register that was moved into the north strip, so its input wire from the crossbar crosses slice 1 (58 fF, 816 ps of slew).

A second repair on the detailed placement, in a scratch session, took WNS from -72.9 ps to -22.9 ps with ``repair_design`` and to -4.7 ps with ``repair_timing``. A second legalization then moved the new buffers by up to 57 um and left -36.8 ps and -50 ps of TNS, on three endpoints.

Not run or not checked
----------------------

Detailed routing, clock trees, hold, the ``shift`` and ``bist`` modes, and the static drop were not run. The drop needs the final layout and the power of the ``workload`` run. The routing stage and the routability pass of global placement still set their layers from the signal layers, so they do not use the M8 setting yet. Global placement's pass, for one, still saw 41% of its tiles overflowed and stopped without reaching its target.
