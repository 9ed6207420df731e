Link address during waits and link writes under an S3 hold
==========================================================

Two points of the specification were settled by reading the RTL of commit ebbb2ab (``vbc_emitter``, ``vbc_link_table``, ``vbc_bin_tail`` and ``vbc_slice_write``), and are now written in the specification, sections Emitter and List ring and link table. The RTL was not changed.

What the RTL does
-----------------

The walk's lookup is a priority select: the hand-over asks for bin 0's first row, a change of bin for the queued bin's first row, a fetch within a bin for the row the walk moves to, and every other cycle for ``walk_row``, the row the walk stands on. ``fetch`` is low while ``credit_ok`` is low, while neither ``walk_written`` nor ``marker_write`` is high, and during a BIST hold, so every wait falls into the last case and repeats the lookup of ``walk_row`` in each cycle. The link table registers its group entries in every cycle with no enable, so the walk moves on with the entry as it stood in the last waiting cycle. An idle walk also presents the row it last stood on.

The walk waits for its own read in one case only. A read that blocks the marker's write step in S4 was fetched in the cycle before, and the walk of the new part cannot have fetched then, so it is the old part's last row, fetched in a hand-over cycle. In the next cycle nothing is read and the marker is written, so the wait is one cycle. Half alignment keeps consecutive parts apart unless a part of more than 256 rows came first, a flush marker writes nothing, and a whole tile after such a part waits for the ring until the old part is released. The new part must therefore be the last part of a flushed tile, in a stream where a part of more than 256 rows came before, and its last write step must reach S4 at the edge after the hand-over. No run reached the case before.

``vbc_bin_tail`` loads ``link_write`` in every cycle with ``link_port_write & commit``, and ``commit`` needs ``s3_free``. A group's links are registered at the edge at which it enters S3 and land in the entries at the next edge, whatever holds S3 afterwards (bank-conflict steps, the ring check, a write step that waits for a read, a BIST hold). While S3 holds, ``commit`` is low and no link write starts or repeats.

Checks
------

The ``flush`` run now ends with the tile of the specification's example (section Emitter) in every slice, and the pixel driver holds the last beat back by 257 + s cycles in slice s. The bench measures at each SE the gap between the two parts' flits and the cycles from the last beat to the last part's first flit, and it requires exactly one slice with a one-cycle gap and one cycle more than the slices whose emitter was idle::

    own-read frame: slice 2 paused 259 cycles, last part's first flit 15 cycles after the last beat, 0 after the first part (emitter busy)
    own-read frame: slice 3 paused 260 cycles, last part's first flit 15 cycles after the last beat, 1 after the first part (own read)
    own-read frame: slice 4 paused 261 cycles, last part's first flit 14 cycles after the last beat, 1 after the first part (emitter idle)
    own-read frame: slices whose walk waited for its own read: 1

The frame starts from idle slices with the ring pointer on a half boundary and does not depend on the random stimulus before it. Slice 3 met the case in the RTL ``flush`` run with four other seeds from a random start as well (``+verilator+seed+2`` to ``5`` with ``+verilator+rand+reset+2``).

The lookup address and the link-write timing are not visible at the ports. A monitor bound into ``vbc_emitter`` checked them in a scratch copy of the bench: the row asked for in every cycle without a fetch or hand-over, each answer against the entry asked for one cycle earlier, every changed entry against the write ports of the cycle before, each landed link against the rows of the group in S3, and a wait for the emitter's own read only in the cycle after a release and hand-over. It could not stay in the bench, because sign-off's design check refuses a bench that reaches inside the design::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/vbc_tb.sv:270 bind vbc_emitter

Its counts over the thirteen runs of both configurations, all of which passed with it:

.. list-table::
   :header-rows: 1

   * - run
     - credit wait (cycles)
     - marker wait
     - own read
     - links landed (groups)
     - groups still in S3 at the landing (conflict, ring, read, BIST)
     - longest stay after a landing
   * - ``workload``
     - 0
     - 0
     - 0
     - 15,429
     - 0
     - 0
   * - ``random``
     - 48,833
     - 39
     - 0
     - 5,727
     - 4,713 (4,693, 13, 7, 0)
     - 1,228
   * - ``flush``
     - 13,829
     - 176
     - 1
     - 65,866
     - 16,238 (16,168, 9, 61, 0)
     - 96
   * - ``conflict``
     - 12,006
     - 30
     - 0
     - 6,946
     - 5,163 (5,066, 23, 74, 0)
     - 304
   * - ``credit``
     - 72,967
     - 20
     - 0
     - 23,664
     - 3,674 (3,652, 16, 6, 0)
     - 2,635
   * - ``dtwrite``
     - 49,070
     - 160
     - 0
     - 11,725
     - 4,942 (4,940, 0, 2, 0)
     - 3
   * - ``bist``
     - 17,375
     - 19
     - 0
     - 2,273
     - 216 (208, 0, 0, 8)
     - 2,564
   * - ``reset_all``
     - 11,201
     - 28
     - 0
     - 4,466
     - 3,731 (3,718, 6, 7, 0)
     - 160

``ahb``, ``reset_core``, ``reset_ahb`` and ``reset_tap`` gave similar figures with no own read, and ``bist_faults`` sends no pixels.

Faulty copies
-------------

Three copies of the RTL were changed in scratch folders and built with the bench of this change and with the monitor. The runs were the seven that send pixels through the slices in the slice configuration.

.. list-table::
   :header-rows: 1

   * - copy
     - bench
     - bench with the monitor
   * - the walk asks for its next row while it waits (``vbc_emitter``)
     - fails in 6 of 7 runs on wrong pixels, ``workload`` (which never waits) passes
     - fails in the same runs at the cause: ``the walk waits on row 0 and asks for entry 15``
   * - links land one edge after their group leaves S3 (``vbc_bin_tail``)
     - fails in ``flush`` only: ``32 pixels, expected 13``
     - fails in all 7 runs: ``link to row 2 landed, but the group in S3 has rows 3, 3, 3 and 3``
   * - the marker is written while its step waits for a read (``vbc_slice_write``)
     - ``flush`` stops on the ``read_met_write`` assertion, and with assertions off fails on a pixel and on ``0 slices waited for their own read, expected 1``
     - ``flush`` fails on the same pixel and on ``the walk never waited for its own read``

The bench of commit ebbb2ab passed all thirteen runs on the third copy, so the new tile is the first stimulus that reaches the case. On the RTL as committed, ``signoff run --only design,bench`` passes at both levels: ``vbc_slice`` design 14 of 14 and bench 12 of 12, ``vbc_top`` design 14 of 14 and bench 17 of 17, with the workload figures unchanged (256 cycles per tile, latency 9).

Not covered
-----------

The sign-off bench checks the lookup address and the link-write timing only through the pixels, and the monitor's counts above come from the scratch build. No run made the walk wait under a BIST hold. A repeated lookup saw a link that had landed during the wait eight times, all in the ``flush`` run's hand-over frame. Gate-level runs, coverage and mutants were not run on the new bench. The monitor and the faulty copies are not kept.
