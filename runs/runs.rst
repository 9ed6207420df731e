Runs
====

Each run that decided something, with the figures it gave. WNS and TNS are setup at SS after detailed placement with ideal clocks, unless the stage says otherwise. No run has reached the clock tree, so hold, global-route overflow and DRC counts are not available yet.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - record
   * - slice-bins
     - d616178
     - slice
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 47,629 (32 bins), 40,683 (16 bins)
     - slice_bins.rst
   * - slice-place-first
     - uncommitted RTL before d616178
     - slice
     - detailed placement
     - -209.7 ps
     - -183.3 ns
     - not run
     - not run
     - not run
     - 57,127 (32 bins)
     - slice_place.rst
   * - slice-place-timing
     - b9a790d
     - slice
     - detailed placement
     - +2.2 ps
     - 0
     - not run
     - not run
     - not run
     - 37,209
     - slice_place.rst
   * - slice-place
     - 270fb19
     - slice
     - detailed placement
     - +4.8 ps
     - 0
     - not run
     - not run
     - not run
     - 37,307
     - slice_place.rst
   * - top-place-first
     - uncommitted RTL before d616178
     - top
     - detailed placement
     - -206 ps
     - 
     - not run
     - not run
     - not run
     - 46,329
     - top_place.rst
   * - top-place
     - 270fb19
     - top
     - detailed placement
     - -25.3 ps
     - -0.34 ns
     - not run
     - not run
     - not run
     - 46,441
     - top_place.rst
   * - mutants
     - 270fb19
     - top
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants.rst

Other records: assertion_write_waits.rst (the list-macro assertion seen to fail), floorplan_check.rst (the floorplan target check seen to fail). The pictures vbc_top_placed.png and vbc_slice_placed.png are from the runs top-place and slice-place, drawn by scripts/layout_picture.py.
