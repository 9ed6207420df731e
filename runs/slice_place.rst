Slice placement at 943 ps
=========================

The slice is placed by ``make LEVEL=vbc_slice place`` (synthesis, floorplan, macro row, pins, taps, grid, timing-driven global placement, repair at SS, detailed placement). Timing is read at SS after detailed placement with ideal clocks, the SDC's uncertainty and 5% derates (10% on the fakeram macros), and the platform's wire RC from placement.

First run
---------

The first placed run of the complete slice (32 bins) gave WNS -209.7 ps and TNS -183.3 ns, about 1,900 failing endpoints. The worst paths, in the report's terms:

.. code-block:: text

   bin_row 288 -210 | s3_order 5 -195 | u_emitter.walk_row 24 -194 | bin_head 288 -191
   u_input.* 304 -179 | tile_take (port) -178 | draw-table macro addr_in 40 -162

Four causes stood out: the flush and discard gating at the head of the S3 bin-tail loop (28 cells, 1,104 ps against 894 ps), a ring-full compare that fed every pipeline enable and the draw-table address hold mux, the emitter's chain walk through a 512:1 read mux in one cycle, and ``tile_take`` built combinationally from ``pix_valid``. Global placement also took 703 s, because its timing-driven pass removed about 9,300 synthesis buffers one net at a time. The floorplan stage now removes them first, which brought global placement to about 2 minutes.

RTL changes
-----------

Each cause was fixed in the RTL (commit b9a790d). A held register takes the draw-table output when S2 cannot take a group, the ring check moved to the write stage, the first free bin became a one-hot register, link entries hold the row two places on and are read over two cycles, and ``tile_take`` leaves a flop. The runs with 16 bins, in a scratch copy of the flow with 4 threads:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - synthesized cells
     - WNS / TNS after global placement
     - WNS / TNS placed
   * - 0
     - before the changes
     - 40,683
     - -389 ps / -314 ns
     - -189.2 ps / -26.29 ns
   * - 1
     - stall, ``tile_take``, draw-table hold
     - 41,731
     - -272 ps / -55.7 ns
     - -81.0 ps / -0.53 ns
   * - 2
     - and the two-cycle link walk
     - 42,876
     - -154 ps / -61.5 ns
     - +3.8 ps / 0
   * - 3
     - and the S3 loop, link read as AND-OR
     - 37,189
     - -241 ps / -94.3 ns
     - +5.8 ps / 0
   * - 6
     - as committed
     - 37,209
     - -247 ps / -122 ns
     - +2.2 ps / 0

Global-placement slack moves by about 100 ps between runs of nearly the same RTL, so decisions were taken on the placed figures. The margin after repair is a few picoseconds, and the clock tree and routing may still take it away.

What was not run: clock-tree synthesis, routing, hold at FF, and any mode but ``func``.
