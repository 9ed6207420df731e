Assertion: a list macro never loses a write to a read
======================================================

The slice checks, in ``vbc_slice``, that a write which meets the emitter's read in one list macro is still presented, with the same address and data, in the next cycle (design-review finding 1). To see it fail once, we built the bench on a scratch copy of the RTL in which the write stage ignores the read (``blocked`` tied to 0 in ``vbc_slice_write``) and ran four runs with Verilator (assertions are on by default, as in the sign-off bench build):

.. list-table::
   :header-rows: 1

   * - run
     - faulty copy
     - RTL as committed
   * - ``workload``
     - BENCH PASS (full tiles never meet the emitter)
     - BENCH PASS
   * - ``random``
     - assertion failed in slice 3 at 989 ns
     - BENCH PASS
   * - ``credit``
     - assertion failed in slice 5 at 1,439 ns
     - BENCH PASS
   * - ``conflict``
     - assertion failed in slice 4 at 1,383 ns
     - BENCH PASS

The committed RTL passed all twelve runs of ``signoff run --only design,bench`` with the assertion in place. The scratch copy is not kept.
