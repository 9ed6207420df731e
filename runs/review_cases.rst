Second review cases: ring alignment and table writes to a held slice
=====================================================================

Two cases from a second review of the plan were turned into bench checks, run on the design at commit 0bb37dd, found to hold, fixed in commit a1e69f1, and run again. Both checks live in existing runs, so the bench still has twelve runs.

Ring alignment after padded tiles
---------------------------------

The ``flush`` run now starts with eight tiles of 264 rows (16 materials, each count 2 mod 4), which leave the ring pointer at row 64, and then eight full tiles whose beats alternate between two materials. A second segment sends one tile of 263 rows that flushes once, then eight more full tiles. Each full tile is measured as the workload measures it, and the run fails when a full tile from the third one on takes more than 256 cycles.

.. list-table::
   :header-rows: 1

   * - full tile after the last padded or flushed tile
     - 1
     - 2
     - 3 to 7
   * - 0bb37dd, after padded tiles
     - 288
     - 288
     - 288 (BENCH FAIL)
   * - 0bb37dd, after the flushed tile
     - 327
     - 291
     - 291 (BENCH FAIL)
   * - a1e69f1, after padded tiles
     - 448
     - 448
     - 256
   * - a1e69f1, after the flushed tile
     - 263
     - 256
     - 256

Before the fix, every full tile straddled the two macro halves, so the next tile's writes met the emitter's reads in the same macros, where the emitter goes first. The fix moves the pointer to the next half boundary when a part of at most 256 rows finishes. The first full tile after padded ones still straddles (the padded tile before it was too long to align after), and the second waits once for the first one's rows, which is the 448-cycle pair in the table. A stream with a padded tile before every second or third full tile is slower than before for that reason. The specification gives no throughput for such streams and now says so.

Draw-table writes to a held slice
---------------------------------

The ``dtwrite`` run ends by letting SE 3 withhold credits until slice 3 has held ``pix_ready`` low for 64 cycles with a beat offered, writing draws 5, 6 and 7 over AHB-Lite, and returning the credits 200 ``hclk`` cycles after the first write. Every table write in every run must finish its data phase within 40 ``hclk`` cycles of its address phase, and tiles that use the rewritten draws go to slice 3 after the writes and are checked by the scoreboard.

.. list-table::
   :header-rows: 1

   * - commit
     - write to draw 5
     - draw 6
     - draw 7
     - result
   * - 0bb37dd
     - 7
     - 7
     - 280
     - BENCH FAIL, "draw-table write to draw 7 took 280 hclk cycles, limit 40"
   * - a1e69f1
     - 7
     - 7
     - 7
     - pass

Before the fix no write was lost. The broadcast unit waited for slice 3, whose held re-read kept the write out, and the third write's data phase waited until the credits came back. The slice now gives the write priority and reads its held group again in a later cycle. Writes during a BIST run still wait for the run's end, which the interface states, and no run tests it.

Coverage and mutants
--------------------

The slice's bench now runs eight of the top's twelve runs (it ran only ``workload``), and the ``conflict`` and ``bist`` runs gained a link-table carry tile and a read of the BIST records after reset. Slice coverage went from 90.7% of lines and 80.1% of branches to 99.0% and 99.2%. The top stays at 98.1% and 97.5%. Mutants: top 28 of 30 and 20 of 20, slice 28 of 30 and 18 of 20 (``signoff run --only bench,coverage,mutants`` on both levels after commit 9aa094d). The slice's survivors are listed in the mutants record.
