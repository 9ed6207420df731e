Review of the slice's architecture changes
==========================================

The slice's architecture changed after the plan was reviewed: a held register for the draw-table data, the ring check at the S3-to-S4 hand-off, a link table that stores the row two places on, table-write priority over the held re-read, and half alignment of the ring. These were reviewed from the specification and the interface alone, without the RTL, the testbench or the run records, by working cases cycle by cycle. Three faults came back with failing cases, and they are findings 15 to 17 of the review table.

In all three the RTL already followed the safe rule and the documents did not. The documents now give one rule each. For finding 17 a new assertion (``read_met_write`` in ``vbc_slice``) checks that the emitter never reads a row while S4 holds a write to that row. On a scratch copy whose walk fetches without waiting for the end-of-part marker, it failed in the ``flush`` run::

    %Error: vbc_slice.sv:364: Assertion failed in vbc_tb.dut.gen_slice[0].u_slice: 'assert' failed.

On the design, all twelve runs pass with it.

The review also listed places where two designers could read the documents differently. Three are now settled in the specification: an aligned pointer that already stands on a boundary stays put, the pointer distances are taken modulo 1,024 (the gap reaches at most 771 rows), and S1 is empty after a write cycle in which its group went into the held register. Two more were later traced in the RTL and written into the specification. The walk asks the link table for the row it stands on in every cycle of a wait, for a credit, the marker or its own read (section Emitter), and a link write lands one edge after its group enters S3, however long S3 then holds the group (section List ring and link table). The run record *Link address during waits and link writes under an S3 hold* gives the trace, the ``flush`` run's tile that makes the walk wait for its own read, and what the bench can and cannot check of both.
