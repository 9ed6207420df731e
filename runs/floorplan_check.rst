Floorplan target check on a bad database
========================================

``scripts/check_floorplan.tcl`` holds a level's databases to the floorplan and scan targets. To see it fail, ``tests/cases/bad_floorplan.tcl`` takes the slice's global-placement database, turns list macro ``u_mem.g_list[1]`` from MY to R0 and moves ``pix_data[5]`` to the north edge. The check then reported:

.. code-block:: text

   FAIL pin edges (1 wrong: {pix_data[5] (north)})
   FAIL macro pairs back to back (R0 MY R0 R0 R0 MY R0 MY R0 MY R0 MY)
   FAIL rows stop 1.0 um short of every macro (160 rows inside)
   Error: check_floorplan.tcl, 187 3 floorplan target(s) missed

and exited with status 1. On the databases of the flow it passes at both levels. ``make check`` repeats this case at every landing and fails if the check accepts the bad database. The flow's own stage checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) were each seen to fail once in a scratch session on a damaged copy of the slice database: an unknown port in an SDC gave STA-0366, an SDC with only the clock left 11,179 unconstrained endpoints, a macro moved 5 um up lay outside the core, and one disconnected VDD pin was reported.
