Top IR drop
===========

Sign-off's ir check on the top of run top-route (``signoff run --only power,ir``, after the configuration fix) read a static drop of 7.44% on VDD (52.1 mV) and 6.02% on VSS (42.1 mV) at 642.4 mW, against the top's 1.8% share. This record traces the figure and measures the top's grid again with the slices' current spread over their pins.

How sign-off loads the slices
-----------------------------

The power run gives each slice instance its 77.5 mW, and the grid solver then feeds that current into the slice's supply straps at the slice's centre column. In the solver's current file the M6 straps of slice 3 each carry 5 to 10 mA into a 0.42 um segment at x = 575.70 um, the slice's centre, and the voltage file reports each slice at its centre (slice 1 at 248.148, 266.421 um). The drop map follows the slices rather than the 50 um bump grid: along the north edge of the die it peaks above each slice's centre, and the slices differ by how close their centre falls to a bump of the rail.

.. list-table:: Drop at each slice's centre node, sign-off's run on top-route
   :header-rows: 1

   * - slice
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - VDD (mV)
     - 50.7
     - 52.1
     - 43.1
     - 36.4
     - 47.4
     - 48.5
     - 40.1
     - 33.8
   * - VSS (mV)
     - 37.2
     - 35.5
     - 37.9
     - 30.6
     - 41.5
     - 39.6
     - 42.1
     - 34.3

In the slice itself the current reaches its M6 straps at every M5 crossing, so it enters the top's M7 straps through the V6 cuts along the whole strap.

The drop with the current spread
--------------------------------

scripts/top_ir.tcl measures the top from bump to slice pin in OpenROAD's grid solver on a scratch copy of the final database. It takes each slice out and puts 5,104 small loads on the slices' M6 straps, one for each crossing top M7 strap, with the slice's power shared by strap length. The top's own cells keep the power of sign-off's power run (its per-instance table), and the bumps are the feed points of the sign-off configuration. The largest V6 current is then 1.2 mA, against 10 mA with the load at the centre, and each slice's cuts carry its 110.7 mA.

.. list-table:: Top of run top-route, own check
   :header-rows: 1

   * - rail
     - worst drop
     - where
     - limit
   * - VDD
     - 27.1 mV (3.87%)
     - slice 3's top strap, 650.2, 323.1 um
     - 1.8%, missed
   * - VSS
     - 28.1 mV (4.01%)
     - slice 4, 12.7, 7.8 um
     - 1.8%, missed

So the top misses its share with either way of loading the slices, and the sign-off figure is about twice the spread one. The rest has two causes:

- The VDD and VSS bump grids are offset by half a pitch, so each rail has no bump in a strip of 40 to 47 um along two edges of the die (VDD at the top and right, VSS at the bottom and left). Both worst points lie in these strips.
- Inside the bump arrays the slices' pins still reach about 17 mV (2.5%) through the M8 and M9 mesh, 1.6 um straps at a 12.5 um pitch.

The fix is a grid change at the top: bumps of both rails out to the die's edges, and a wider or denser M8 and M9 mesh.

The new grid
------------

The grid was changed in two ways (commit 1a84ee5). The bump sites stay the 156 of the staggered 50 um array, but a site now takes VDD or VSS so that the rails alternate along every row and column, and each rail has bumps 18 um from the left and right edges and 28 um from the top and bottom. M8 and M9 have 2.0 um straps, the largest width that the kit's LEF allows, with 1.0 um between them and a VDD/VSS pair every 8 um, so that every 16 um pad covers two straps of its rail. Sign-off's feed points were generated again from it (78 bumps and 468 points a rail).

Each variant below was built on a scratch copy of top-route's final database, with the top's own supply wiring removed and the grid script run on the routed cells, the steps that scripts/regrid_top.tcl now takes, and measured by scripts/top_ir.tcl with the power of sign-off's power run on top-route (642.0 mW, each slice 77.5 mW).

.. list-table:: Own check on top-route with the grid rebuilt
   :header-rows: 1

   * - M8 and M9 straps
     - bump rails
     - VDD
     - VSS
   * - 1.6 um, 0.8 um apart, 12.5 um pitch (old)
     - old offset grids
     - 27.1 mV (3.87%)
     - 28.1 mV (4.01%)
   * - same
     - alternating
     - 21.5 mV (3.07%)
     - 20.5 mV (2.93%)
   * - 2.0 um, 1.0 um apart, 12.5 um pitch
     - alternating
     - 16.6 mV (2.37%)
     - 16.6 mV (2.37%)
   * - 2.0 um, 10 um pitch
     - alternating
     - 10.6 mV (1.51%)
     - 12.1 mV (1.73%)
   * - 2.0 um, 8 um pitch
     - old offset grids
     - 10.3 mV (1.48%)
     - 12.7 mV (1.82%)
   * - 2.0 um, 8 um pitch (new)
     - alternating
     - 7.6 mV (1.08%)
     - 9.5 mV (1.36%)
   * - 2.0 um, 6 um pitch
     - alternating
     - 5.8 mV (0.82%)
     - 6.5 mV (0.93%)

Both changes are needed: the new rails alone leave 3.07%, and the new mesh with the old rails leaves 1.82% on VSS at the bare south-west corner. With the new grid the worst points lie at the die's edges (VDD at 156.1, 18.2 um on slice 4's south edge, VSS at a filler in the south-east corner), and more than 50 um inside the edges the drop is at most 6.7 mV. With one feed point a bump instead of three on each strap under the pad, the same grid reads 2.24% and 2.17%, so the pad model carries the result.

The kit's deck was run on three windows of 60 to 100 um of the new grid, M6 to M9 (the centre, the north-east corner and a spot at the spine's edge). It found only V6.M7.AUX.2 and V7.M8.AUX.2, which the routed top already has. The old grid's 0.8 um gap breaks M8.S.8 and M9.S.8, which want 1 um beside straps this wide, and the new 1.0 um gap does not. The whole die was not run through the deck in this check, and pads and V9 are not drawn.

Checks on the check
-------------------

The bad case tests/cases/top_ir_overload.args gives every slice four times its power, and the check fails with 108.2 mV on VDD and 111.4 mV on VSS. With the old grid the check failed on the real design as well, so the case did not tell the two apart; with the new grid the real design reads 1.08% and 1.36%. In a scratch run with the slices' power put back on the slice instances, the same setup read 50.6 mV on VDD and 41.8 mV on VSS, within 3% of sign-off's figures; that mode is not kept in the script. The M8 and M9 sheet resistance, which the kit's RC table does not give, is taken from M7 (0.401 ohm per square), as in sign-off's run, and is the assumption that weighs most on the result. The slice's power is taken as even over its area, which it is not.

On top-r10 (signoff-top-3)
--------------------------

The ``tool:`` row was tried again on the first top with the register stages routed in detail. Sign-off's ir check still loads each slice at its centre column and reads VSS 4.41% (30.9 mV at ``gen_slice[4].u_slice``) and VDD 4.25% (29.8 mV at ``gen_slice[5].u_slice``) against 1.8%, so the row stands. scripts/top_ir.tcl, run on top-r10's final database with signoff-top-3's power table (657.0 mW in all, each slice at 77.70 mW spread over 5,104 loads on its straps), reads VDD 10.21 mV (1.46%) and VSS 10.10 mV (1.44%), and passes against 1.8%. The drop grew from top-eco-2's 1.08% and 1.36% with the top's new logic; the worst VDD terminal is a filler cell in the north strip at (387.6, 328.6 um).

top-r16 (signoff-top-5)
-----------------------

On top-r16's final layout, sign-off's ir check read 4.25% on VDD (29.8 mV at slice 5) and 4.41% on VSS (30.8 mV at slice 4) at 652.6 mW, as on top-r10 and top-r14e. ``scripts/top_ir.tcl`` with ``TOP_IR_ODB=build/top_r16/final.odb``, signoff-top-5's instance power and the slice's typical view read VDD 10.00 mV (1.43%) at a north-strip clock buffer and VSS 10.10 mV (1.44%), both within 1.8%, PASS (10 minutes at 2 threads).

top-r16q (signoff-top-6)
------------------------

On top-r16q's final layout, sign-off's ir check read 4.25% on VDD (29.8 mV at slice 5) and 4.41% on VSS (30.8 mV at slice 4) at 652.5 mW, the same as on the earlier tops, so the ``tool:`` row stands. ``scripts/top_ir.tcl`` with ``TOP_IR_ODB=build/top_r16q/final.odb``, signoff-top-6's instance power and the slice's typical view read VDD 10.50 mV (1.50%) at a north-strip clock buffer (``strip_clkbuf_2_66``) and VSS 10.20 mV (1.46%), both within 1.8%, PASS.
