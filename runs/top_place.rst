Top placement at 943 ps
=======================

The top is placed by ``make LEVEL=vbc_top place`` with the eight slices as macros, read through the slice's LEF abstract and its timing views (one session per corner). Timing is read at SS after detailed placement, as for the slice.

The floorplan is 636.1 x 318.6 um (2.00 : 1). The slices are 152.7 x 111.8 um, the channels between them 5.0 um and the spine 85.0 um between the slice rows, sized from the 1,424-wire cut of the crossbar at half the M4 and M6 tracks left by the power straps. The warp pins sit on M7 over the two middle north slices, each SE's bus in one piece, the pixel pins on the south edge at their slices' columns, and the AHB-Lite, TAP, scan, clock and reset pins on the west edge of the spine.

.. list-table::
   :header-rows: 1

   * - run
     - slice views
     - WNS / TNS placed
     - worst path
   * - first
     - first placed slice (combinational ``tile_take``, pixel cone into the stall)
     - -206 ps
     - ``pix_valid`` port to a slice pin: the slice's view asked for the pixel early because of its inner cone
   * - second
     - slice after the timing changes
     - -112 ps / -13.9 ns
     - pixel ports reaching north-row slices across the spine without a buffer; ``trst_n`` recovery at the falling-edge TDO register
   * - as committed
     - slice of commit b9a790d, port buffers in strips along the die edge
     - -25.3 ps / -0.34 ns
     - ``warp_flit`` output register in the spine to its north-edge pin over the middle slices (468 ps against 443)

The ``trst_n`` path was a constraint error: its input delay was taken against the wrong edge. It is now timed against a quarter period of ``tck`` and meets recovery with 9.9 ns to spare. The remaining misses are the crossbar's output registers to the warp pins and a few crossbar input-buffer paths (-22 ps), all within the 47 ps allowed at placement. The placer gathers the crossbar at the middle of the spine instead of keeping each input buffer at its slice's column (the layout picture shows it), so the output paths to the middle of the north edge are short but the slice-to-buffer wires are long.

The top's synthesized netlist has 42,449 cells without buffers and ties (46,441 in all), against a ceiling of 36,000 in the ``size`` check. The crossbar's input buffers, eight inputs of eight entries of 176 bits, are 11,264 of its 14,640 flops. That miss is open.

What was not run: global routing (so the spine's track count is not yet checked against overflow), clock-tree synthesis, hold at FF, and the ``shift`` and ``bist`` modes.
