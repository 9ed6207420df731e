Slice size at the first synthesis and the choice of bins per tile
=================================================================

The first synthesis of the complete slice (Yosys with read_slang, flat, ASAP7 LVT and RVT at SS, ABC mapped for 943 ps) came out at about twice the planned 24,000 cells. We ran it again with the bins-per-tile parameter ``BINS`` at 16, the low end of the accepted range, on the same RTL (commit d616178) and the same flow scripts.

.. list-table::
   :header-rows: 1

   * - ``BINS``
     - cells
     - cells without buffers and ties
     - flip-flops
     - clock gates
     - area with macros (um2)
   * - 32
     - 47,629
     - 41,523
     - 10,904
     - 545
     - 11,247
   * - 16
     - 40,683
     - 35,540
     - 9,448
     - 529
     - 10,218

``BINS`` = 16 comes nearest the 24,000 cells of the plan, so the slice is built with 16 bins. It is still about 1.5 times the estimate (35,540 logic cells, 40,683 in all). The difference lies in parts that do not depend on ``BINS``: the 512-entry link table with its four write ports was about 24,600 cells of the 16:00 RTL on its own (a hierarchical run), the emitter about 5,200, and BIST with the memory wrappers about 5,000. Nothing was padded or cut to move the count. The size check's ceiling is 48,000 cells (1.5 times the locked 32,000), which both settings meet.

Note that 16 bins flush every tile with more than 16 materials, where 32 bins flushed only above 32. The bench's random run reports the flushes.

The timing changes that followed (commit b9a790d) took the slice to 37,209 cells (33,530 without buffers and ties) at 16 bins, mostly by decoding the link table's write ports once per port.

What was not checked here: timing (the placed runs are recorded separately) and the cell count after scan insertion and repair.
