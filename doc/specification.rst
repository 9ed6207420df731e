Specification of lautoka-vbc
============================

lautoka-vbc sorts visibility-buffer pixels by material for the eight shader engines (SEs) of a deferred-rendering GPU. It is built as eight identical classifier slices (``vbc_slice``), hardened once and placed eight times, around a shared top (``vbc_top``). Each slice takes one stream of four pixels per cycle, collects the pixels of each 32x32 tile into one list per material, and sends the lists out as warps of up to 32 pixels. The top hands out tile coordinates, broadcasts draw-table writes, switches warps to the SEs through an 8x8 crossbar, and holds the AHB-Lite registers and the test controller.

What is seen at the ports and registers is specified in *Interface of lautoka-vbc*. This document explains how the block does it, and derives its sizes, budgets and floorplan.

Data flow
---------

A pixel is a 32-bit ID made of an 8-bit draw ID and a 24-bit primitive ID. Slice ``s`` takes a beat of four pixels from ``pix_data[128*s +: 128]``, looks up each lane's draw ID in its copy of the draw table, and gets a material code, a target SE and a state index. The material code is the key of a bin. A tile can have up to ``B`` bins (``BINS`` in ``vbc_pkg``, 16 in this build). Each pixel is written, as its in-tile offset and primitive ID, into the list of its bin in the slice's list macros. When the tile is complete, the emitter walks its bins in order and sends each bin's list as warps of at most eight flits of four pixels. The flits go to the crossbar input buffer of the slice, and the crossbar switches each warp whole to the output of its target SE.

.. code-block:: text

   pix_*[s] (south)
      |
      v
   top:      pixel skid s (spine)
      |
      v
   slice s:  S0 -> S1 -> S2 -> S3 -> S4 -> list macros -> E0 -> E1 -> E2 -> E3
                    |                                                       |
              draw-table copies                                             v
   top:                                     crossbar input buffer s -> allocator of SE n -> spine register n
                                                                                             |
                                                                                             v
                                                                                    port register n (north strip)
                                                                                             |
                                                                                             v
                                                                                    warp_*[n] (north)

Levels and size
---------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - planned cells
     - macros
     - synthesized cell limit
   * - ``vbc_slice``
     - 8, one hardened block
     - 34,000 (first estimate 24,000)
     - 12
     - 67,500
   * - ``vbc_top``
     - 1
     - 48,000 of its own (first estimate 18,000)
     - none of its own
     - 96,000

The whole block is about 210,000 cells in the first estimate and 96 macros. The cell limit is about twice the plan, because the ``size`` check allows 1.5 times the specification's ``cells`` figure (45,000 for the slice and 64,000 for the top). The plan was corrected at the RTL freeze to what the first synthesis built, as the next paragraphs explain. The number of bins moves the slice size most. It was planned at 32, and 16 to 48 are acceptable.

The first synthesis of the slice with ``B`` = 32 gave 57,127 cells, 48,421 of them without buffers and ties, which was twice the plan and over the limit. The link table took almost half of them (24,614 cells), because each of its 512 entries compared its row with four write ports, and it does not depend on ``B``. Its entries now hold a base row and an offset, and each write port is decoded once (see List ring and link table). The revised RTL gave 47,629 cells at ``B`` = 32 and 40,683 at ``B`` = 16, and the slice is built with ``B`` = 16, the setting nearest the plan (run record *Slice size at the first synthesis and the choice of bins per tile*). The timing changes that followed (held draw-table register, ring check at the write stage, two-cycle link read) brought it to 37,209 cells. That is still about 1.5 times the estimate, in parts that do not depend on ``B``: the link table, the emitter, and BIST with the memory wrappers. With 16 bins, a tile with more than 16 materials flushes.

The top's first synthesis gave 42,449 cells without buffers and ties, against a first estimate of 18,000 that had left out the crossbar input buffers. These are 11,264 flops on their own (eight slices, eight entries of 176 bits), and their depth is set by the credit round trip (see Input buffer depth). The register stages of the pixel and warp paths (see Pixel skid buffers and Warp port registers) add 2,072 flops in the skids, 1,424 in the port registers and about 2,000 cells of select and hold multiplexers, because the kit has no flop with an enable. The top's plan is therefore 48,000 cells. The synthesis with the stages gave 53,536 cells without buffers and ties, 11,078 more than before them: the 3,496 flops, about 5,100 cells for the skids' select and hold (2,048 bits), and about 2,500 inverters, because the kit's flops have only an inverted output and the new registers drive ports and slice pins. The crossbar input buffers' one-hot read select (see Crossbar) then brought it to 49,751, which is near the plan and well under the ceiling of 96,000.

Clocks, modes and corners
-------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func and bist
     - shift
     - contents
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - slices, tile distributor, draw-table broadcast, crossbar, BIST engines, core side of the register handshake
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB-Lite slave and its local registers
   * - ``tck``
     - 40 ns (25 MHz)
     - 40 ns
     - TAP controller and its data registers

The three clocks are asynchronous to each other, and none is divided or forwarded inside the block. Every SDC clock takes the name of its port.

.. list-table::
   :header-rows: 1

   * - mode
     - set by
     - timed as
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0, ``bist_select`` = 0
     - each clock at its functional period
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - every scanned clock at 100 MHz from its own port
   * - ``bist``
     - ``bist_select`` = 1, by case analysis on the TAP configuration register
     - ``core_clk`` at speed, the memory wrappers on their BIST path

.. list-table::
   :header-rows: 1

   * - corner
     - process, supply, temperature
     - used for
   * - slow
     - SS, 0.63 V, 100 C
     - setup
   * - fast
     - FF, 0.77 V, 0 C
     - hold
   * - typical
     - TT, 0.70 V, 25 C
     - power and static drop

Uncertainty is 30 ps for setup and 8 ps for hold on all clocks in all modes. Cells and nets get 5% on-chip variation, early and late. The fakeram macros get 10%, because the kit gives them only a typical Liberty view and the slow and fast corners reuse it. Their clock-to-output is 218 ps in that view, which we budget as 240 ps for an SRAM read. The macro setup and hold at its inputs are both 50 ps in that view, or 55 ps after the derate. A path out of a macro therefore has about 943 − 30 − 240 = 673 ps for logic, wire and the setup of the next flop, and a path into a macro must arrive 55 ps before the edge. After a read we do no more than S2's compare of the draw-table data before the next register, and the emitter registers the list data as they come. All SRAM timing and power figures in this document and in the run records are estimates for this reason.

Slice
-----

Pipeline
~~~~~~~~

The slice takes one beat per cycle through five stages and writes the list macros at the edge after S4. Edges are counted from the rising edge at which a beat is accepted (edge 0).

.. list-table::
   :header-rows: 1

   * - stage
     - registered at edge
     - work
   * - S0
     - 0
     - two-entry skid buffer and beat count (0 to 255 within the tile), ``pix_ready`` straight from a flop
   * - S1
     - 1
     - draw IDs and primitive IDs registered, and lane ``l`` reads draw-table copy ``l`` at the same edge. A held register takes the read data when S2 cannot take the group
   * - S2
     - 2
     - material, target SE and state index from the read data, hits against the ``B`` registered bins, matches with the other lanes of the group and with the group one stage ahead
   * - S3
     - 3
     - the bin-tail loop: join or open bins, row and column of each lane, new rows from the ring, bank of each lane, flush, bin table updated, link-table writes registered
   * - S4
     - 4
     - ring check, order of each lane within its bank, one write step in which each bank takes one lane, registered macro inputs
   * - write
     - 5
     - the list macros take the write

S2 compares the draw-table data as they leave the macros, or from the held register while it is full, and registers everything S3 needs as one-hot hits and small per-lane counts (rank within the group, count of equal lanes, leading lane). The registered bin table that S2 compares against lacks the bins that the group one stage ahead is opening in S3 in the same cycle. S2 therefore also compares each lane with the materials of that group, and S3 takes the row and fill of those new bins from registers beside the table. The bin count, tails and rows then feed the next group's S3 in the following cycle, which is the one-cycle loop of the design. The four candidate new rows (the allocation pointer plus 0 to 3) are added in parallel with the loop, which only selects among them. S3 ends in flops, and S4 picks one lane per bank from registers, which keeps the fan-out to the macro pins out of the loop. The ring check is made at S4 for the same reason (see List ring and link table). The link table is written one cycle after S3, from registers.

Draw table
~~~~~~~~~~

Each slice holds four copies of the 256-entry draw table, one ``fakeram7_256x32`` per lane. The entry layout is given in *Interface of lautoka-vbc*, section Draw table. Eight bits of material code are enough for a table of 256 draws.

A broadcast write arrives from the top as a one-cycle ``dtw_valid`` and waits in a pending register (``dtw_pending`` is high meanwhile). It is applied to all four copies in the cycle after it arrives, unless the pipe is held for BIST, and it goes ahead of S1's own read and of the re-read of a held group. S1 takes no new group in that cycle. Because the macro outputs of the next cycle then belong to the write, S1 marks its group's data stale, reads the group again, and offers it to S2 only from the cycle after that read. A write therefore costs the stream up to two beats. The skid buffer takes the beat offered in the write cycle, and ``pix_ready`` is low in the next. The top sends no new write while any slice still has one pending.

A bin takes its target SE and state index from the pixel that opened it. Software must keep these equal for entries with equal material codes, and where it does not, the opening pixel's values are used for the whole bin.

Bins and the early flush
~~~~~~~~~~~~~~~~~~~~~~~~

Bins are numbered in the order they open, lane 0 first within a group. Each bin holds its material code, target SE, state index, first and second rows, current row, the row before the current one, a row count (1, 2, 3, or 4 and more) and its fill. The extra rows and the count serve the two-cycle link read (see List ring and link table). The material, SE, state and first row are written once per bin and part, and so is the second row. They hold by enable on the common clock tree: the enables come from the one-cycle bin-tail loop, and a clock gate would be clocked ahead of the loop's registers and take that time from the loop. The first free bin is kept in a one-hot register. A group that opens ``n`` bins flushes when that bit lies above bin ``B − n``, so the test needs no count and no adder. The register points at bin 0 while the table is finished, because the group that waits then opens its bins in the fresh table.

There are two bin tables. S3 fills one, and the emitter holds a copy of the other, taken at the hand-over. When a part is finished, either by its tile's last group or by a flush, the filling table is marked finished, and the emitter copies it in the first cycle in which it is free (the hand-over). The fresh table then starts empty.

A tile is flushed early only when a group's new materials would take the bin count past ``B``. The flushing group does not enter the old table. S3 sends an end-of-part marker down the write stage instead, clears the group's hits in the S2 register and holds it there until the hand-over. The group is then placed in the fresh table as if it were a tile's first. The group behind it was also matched against the old table, and its hits are cleared as it enters S2, because the table is marked finished by then. S3 matches it only against the bins that the flushing group has just opened. The first group of a tile takes the same path at each hand-over, and a tile boundary and a flush share one mechanism.

Example with ``B`` = 16. Bins 0 to 15 hold materials M0 to M15. Group g is [M16, M0, M0, M1] and group g+1 is [M2, M2, M2, M2]. M16 is new and would make 17 bins, and g flushes. After the hand-over g opens bin 0 = M16, bin 1 = M0 and bin 2 = M1 in the fresh table, and its lanes 1 and 2 share bin 1. Group g+1 matched M2 in S2 against the old table as bin 2. Bin 2 is now M1, and keeping that hit would send four M2 pixels under M1's state. Its hits are cleared instead, S3 finds no M2 among the bins that g opened, and g+1 opens bin 3 = M2.

A flush costs at least one cycle, and more while the emitter still holds the other table. A tile with at most ``B`` materials is never flushed, whatever its material counts. While a flushing group waits for the hand-over, the pipe holds and ``pix_ready`` falls once the held register and the skid buffer are full.

List ring and link table
~~~~~~~~~~~~~~~~~~~~~~~~

List storage is eight single-port ``fakeram7_256x34`` macros. They form four banks of 512 rows, bank ``b`` being two macros stacked by address (rows 0 to 255 and rows 256 to 511). Row ``r`` across the four banks holds exactly one flit, four slots of 34 bits (10-bit in-tile offset and 24-bit primitive ID).

Rows are handed out in order from a 512-row ring, and a tile takes as many rows as its bins need. A bin's last row may be padded by up to three empty slots, which bounds a part at 256 + 3B/4 rows (268 for ``B`` = 16), and only the bin limit flushes a tile. The allocation pointer and the free pointer are 10 bits wide, and every distance between them is their difference modulo 1,024. With the half alignment below, the allocation pointer can run up to 771 rows ahead of the free pointer (512 rows in use, 255 skipped and one group of four), so the difference never wraps. A part always holds at least one row. A part's rows are freed in the cycle in which the emitter fetches its last row.

S3 places groups without looking at the ring, and the check is made as a group leaves the S3 register for S4. The S3 register holds the newest group, so the end of that group's rows (``rows_end``, the allocation pointer before any alignment below) is the end of the rows in use, and the group goes on only while ``rows_end`` is no more than 512 rows ahead of the free pointer. The check is exact and works from registers. A part never waits for its own rows, and freed rows are written at the earliest two edges after the free pointer moves, one edge after the emitter's read of the part's last row. This is the only way the ring stalls the writer.

A bin keeps its current row and its fill. A new bin counts as a full row, and its first pixel takes a new row as a pixel after slot 3 does. A bin gets at most one new row per group, because a group has four pixels.

The emitter follows the link table to walk a bin's rows. Entry ``r`` holds the row two places after ``r`` in its bin's chain rather than the next one, because a 512-way read and the walk's own select do not fit in one cycle. When a bin takes a new row ``n``, S3 writes ``n`` into the entry of the row before the bin's current one, one cycle later. A bin that had a single row takes ``n`` as its second row instead and writes no link. The walk starts each bin from its first and second rows, which it takes from the bin table.

The table holds 512 entries in flops, each holding by enable, since at most four change per cycle. They sit on the common clock tree rather than behind clock gates of their own, whose enables would arrive late: a gate is clocked ahead of the write registers that drive it. The rows that one group takes are consecutive from the allocation pointer, so write port ``p`` carries the new row whose two low bits are ``p``. Each port writes the entry of a different bin's row, and no two ports meet in one entry. An entry stores the upper bits of that base row, a carry flag and the port number (10 bits in all), and the read adds them up. This costs one incrementer at the read port instead of a nine-bit select in every entry. Each port's target row is decoded once, into 64 lines from its low six bits and 8 from its high three, and an entry takes the AND of one line from each.

The read takes two cycles. In the first, the low five bits of the row asked for pick one entry in each of the 16 groups of 32 rows, and the 16 entries are registered. In the second, the high four bits pick the group and the carry is added. The emitter keeps the row it stands on and the next one, and in each cycle it asks for the link of the row it will stand on in the next cycle. The answer is the row after its next one, which is what the walk needs then.

Link writes are registered with their group as it enters the S3 register (edge 3 in the pipeline table), and the entries take them at the next edge (edge 4). Their enables are a one-cycle pulse from the placing of the group, and a group is placed once, when the S3 register is free to take it. The writes do not wait for the group to leave the S3 register, so nothing that holds it there moves them: the extra steps of a bank conflict, a full ring, a write step that waits for the emitter's read, or a BIST hold. A held S3 register therefore delays no link write and repeats none, and no new one starts until the next group is placed. A flushing group writes no link, because it is not placed in the old table, and when it is placed in the fresh table after the hand-over it only opens bins. A draw-table write holds only S1 and reaches S3 as a cycle without a group.

Example. Group g gives bin A (rows 40 and 45, current row 45) its third row 52, and two of its other lanes meet lane 0 in one bank, so its stall count is 2. It enters the S3 register at edge e and leaves it for S4 at edge e + 3, after three write steps. Entry 40 takes 52 at edge e + 1 all the same, and the next group enters the S3 register at edge e + 3.

A lookup sees every write that landed at the edge that began its cycle or earlier. The hand-over comes at the earliest in the cycle after the part's last group is placed, so every link of the part has landed by the edge that ends the hand-over cycle, and every lookup from the next cycle on sees them all. The tightest case is a bin 0 that takes its fourth row in the last group. The link written into the entry of its second row lands at the edge that begins the cycle after the hand-over, which is the first cycle in which the walk can ask for it. The writer never writes the entry of a row that the emitted part still holds, because the row before a bin's current row was taken by a group that has already passed the ring check.

One case goes around the table. The lookup of bin 0's first row is made in the hand-over cycle, before the link written by the part's last group has landed. That link matters only when it joins bin 0's first row to its third, so when bin 0 has exactly three rows the walk takes the third from the bin's last row instead. The ``flush`` run ends with tiles that are handed over to an idle emitter and give bin 0 its third or fourth row in the last group, once with a bank conflict in that group, and its third row in the group ahead of a flush.

Example. Bin A opens at row 40 and fills columns 0 to 3. Its fifth pixel gets row 45, which becomes A's second row, and no link is written. Its ninth pixel gets row 52, and S3 writes 52 into entry 40, the row before A's current row 45. Its thirteenth pixel gets row 60, and S3 writes 60 into entry 45. When the emitter reaches bin A it loads rows 40 and 45 and asks for entry 40. It reads row 40 and moves to 45, with 52 from entry 40 as its next row, while it asks for entry 45. It reads row 45 and moves to 52 with 60 next, then reads 52 and 60. Row 60 is A's last row, and the walk moves to the first row of the next bin without using the entries it asked for on the way.

Example. A tile of 1,023 pixels of material A and one pixel of M needs 256 rows for A (the last holds three pixels) and one row for M, 257 rows in all. With a fixed 256 rows per tile, any tile with a material count that is not a multiple of four ran out of rows at its last group and flushed, and the stream fell to about 514 cycles per tile. With the ring, this tile takes rows 0 to 256 and the next tile starts at row 257.

Half alignment
~~~~~~~~~~~~~~

Full tiles reach 256 cycles only when each one fills one half of the ring (rows 0 to 255 or 256 to 511) while the emitter reads the other. A tile that straddles the boundary is read from both halves, and the next tile's writes then meet the emitter's reads in the same macros, where the emitter wins. So a part that used no more than 256 rows moves the allocation pointer on to the next multiple of 256 when it finishes (at its last group or at a flush), leaving it unchanged when it already stands on one, and the rows it skips are freed together with its own. A part that used more than 256 rows leaves the pointer where it ended. Aligning after such a part would make the next part wait for the whole of its emission, which would roughly double the time of every tile in a stream of tiles with padded rows.

Example. After reset, eight tiles of 264 rows each (16 materials, each count 2 mod 4) leave the pointer at 8 x 264 mod 512 = 64. Full tiles with beats alternating between materials X and Y follow. The first, F1, takes rows 64 to 319, because the tile before it was longer than a half. Without alignment every later tile would straddle the boundary in the same way, and with X on every other row the emitter reads the upper macros for part of each tile while the writer is there, which cost a tile about 64 cycles for good. With alignment, F1 ends at 320 and moves the pointer to 512, so F2 starts at row 0. F2 writes rows 0 to 63 and then waits for F1's rows to be freed, so F2 is slow once. F3 starts at row 256, the upper half, while F2 is read from the lower half, and from F3 on every full tile takes 256 cycles. In the ``flush`` run, which sends exactly this stream, F1 and F2 take 448 cycles each by the workload's measure and F3 to F7 take 256. Without alignment every full tile took 288 cycles.

The cost of an alignment is the wait for the previous part's rows in the new half, up to one tile's emission, paid once. A stream in which a padded tile comes before every second or third full tile is therefore slower than it was without alignment, and the specification gives no throughput for such streams. A stream of padded tiles alone is never aligned and is not affected. Two parts of 264 rows do not fit in the 512-row ring, so the last rows of each such tile wait for the release of the tile before it, at the end of that tile's emission. Without bank conflicts a tile of 264 rows in a stream of them therefore takes at most 528 cycles, two emissions. With bank conflicts the wait grows from tile to tile, and the specification gives no throughput for tiles with bank conflicts or partial flits.

Bank skew and the stall count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pixel in column ``c`` of row ``r`` goes to bank (c + r) mod 4, and the emitter rotates each row back when it reads it. New bins start at column 0 of consecutive rows, which puts the bins that one group opens in different banks.

Example. A group opens four new bins and gets rows 40 to 43. The four pixels go to column 0 of those rows, which are banks 0, 1, 2 and 3. Without the skew all four would land in bank 0.

Lanes of one group can still meet in one bank. S3 registers each lane's bank, and S4 gives each lane its order, the number of earlier lanes of the group in the same bank. The stall count is the largest order (0 to 3), and S4 writes the group in that many extra steps. In step ``k`` each bank takes the lane whose order is ``k``, and no bank sees two writes at once. The stages before S4 hold meanwhile (see Holding the pipe).

The skew separates only bins that open together. Pixels of many materials in random order meet in one bank often, and full rate needs materials that arrive in runs, as the ``workload`` tiles do.

Example. Bin A is at row 20 with fill 1 and bin C at row 27 with fill 2. Group [A, A, C, C] puts its lanes in row 20 columns 1 and 2 (banks 1 and 2) and row 27 columns 2 and 3 (banks 1 and 2). Lanes 2 and 3 have order 1 in their banks. The stall count is 1, and the group is written in two steps. The worst case is four lanes in one bank. Three bins at rows 20, 21 and 22 with fills 3, 2 and 1, and a fourth whose next pixel starts a new row 27, all put their pixel in bank 3, and that group takes four steps.

Holding the pipe
~~~~~~~~~~~~~~~~

A macro's read data is valid only in the cycle after the read. When S2 cannot take the group offered by S1, that group's table data go into a held register at the same edge, and S2 later takes the group from there. S1 meanwhile loads the next group and reads it. While the held register is full, S1 reads its own group again in every cycle, so its data are on the macro outputs in the cycle after the held group leaves. A draw-table write takes one of these cycles, and S1 then holds a stale flag until its next read, during which it offers nothing to S2. If the write cycle is also the cycle in which S2 declines S1's group, the group goes into the held register as usual, because its data were read in the cycle before, and S1 is then empty. The enables of S0 and S1 and the table address depend on registers only (held flag, S1 valid, S1 stale, BIST hold, pending write) and never on the S3 loop, and the pipe takes one more group before ``pix_ready`` falls. The kit's model drives X on the outputs of a macro that was not enabled, and no stage samples a macro output in the cycle after it dropped ``ce_in``. After a BIST run the pipe holds one cycle longer, to keep S2 from sampling a read that the BIST path made.

Example. A bank conflict stops S2 at cycle t while group g+2's table data are on the macro outputs. They go into the held register, and S1 takes g+3 and reads it. While the conflict lasts, S1 reads g+3 again in every cycle. When S2 takes g+2 from the held register, g+3's data are on the outputs in the next cycle. Without the held register, g+2's data would be gone at the next edge, when the macros take g+3's address.

The emitter avoids the same loss differently. It reserves a credit for a row before it starts the read, and once a row is read nothing downstream of the macros can stall. While it waits for a credit, it fetches nothing and keeps asking the link table for the row it stands on (see Emitter).

Emitter
~~~~~~~

The emitter walks the bins of the finished part in bin order and follows each bin's row chain, one row per cycle, moving to the next bin without a gap. It closes a warp after eight rows or at the bin's last row, which may be partial.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - walk
     - current and next row, link lookup for the row after, next bin queued in a register, credit check, fetch
   * - E0
     - row address register, which drives the macros of one half
   * - read
     - the four macros of that half read the row
   * - E1
     - read data register
   * - E2
     - flit register, with the row rotated back from the bank skew and head, tail, count and source slice added
   * - E3
     - port register (``warp_valid``, ``warp_flit``, ``warp_tag``)

The hand-over copies the finished table into the emit table and loads bin 0 into the walk in the same cycle. It happens while the part's last group is in the S3 register, and the walk can fetch the first row in the next cycle, when the last group is in S4. The first row address is registered at the same edge as the part's last write, and the macro reads it one edge later. The walk fetches a row only once the part's end-of-part marker has been written, or in the cycle whose edge writes it, which means a cycle in which the marker's write step is in the S4 register and no emitter read meets it. A marker write that waits for a read therefore also holds the walk, and the walk cannot read a row before the row's last write. An assertion in ``vbc_slice`` (``read_met_write``) checks that the emitter never reads a row while S4 holds a write to that same row. The next bin waits in a queue register, loaded with bin 1 at the hand-over and refilled from the emit table at each change of bin, so the walk goes from one bin's last row to the next bin's first row without a gap.

The walk waits while it has no credit, while the part's end-of-part marker has not been written, and while a BIST run holds the pipe. Whatever it waits for, it asks the link table for the row it stands on (``walk_row``), so the lookup is made again in every cycle of the wait. The answer is the row after its next one, which is the link that the walk needs when it moves on, and the walk takes it as the entry stood in the last cycle of the wait. A link that landed at the edge which began that cycle is therefore used. The row asked for in each cycle is:

.. list-table::
   :header-rows: 1

   * - cycle
     - row asked for
   * - hand-over
     - first row of the new part's bin 0
   * - fetch within a bin
     - the row the walk moves to
   * - fetch of a bin's last row, with a bin queued
     - first row of the queued bin
   * - fetch of the part's last row, with no part to hand over
     - the row fetched
   * - wait for a credit, for the marker or for a BIST hold
     - the row the walk stands on
   * - walk idle
     - the row it last stood on

A wait at bin 0's first row after the hand-over thus replaces the hand-over cycle's lookup. A wait at a bin's last row asks for that row's own entry, which the walk never uses, because it moves on to the queued bin and asks for that bin's first row in the cycle of the fetch. The walk also ignores the answer for the first row of any bin of exactly three rows and takes the third row from the bin's last row, although only bin 0 needs that (see List ring and link table).

Example. Bin A is as in the example in List ring and link table. The walk stands on row 45 with 52 next, and has no credit for three cycles. It asks for entry 45 in each of them and gets 60. In the cycle in which a credit is back, it fetches row 45, moves to 52 with 60 next, and asks for entry 52.

The marker's write step waits for the emitter's read like every other write step, so the walk can wait for its own read. The emitter fetches the old part's last row in the hand-over cycle, and the new part's last write step moves into S4 at the edge that ends that cycle, with a write into the half of that row. The step then waits one cycle for the read, and the walk, which waits for the marker, waits with it and asks for the first row of bin 0 again. In the next cycle nothing is read, the marker is written and the walk fetches, so the wait for the read lasts exactly one cycle. The new part's first flit leaves one cycle later than it would from an idle emitter.

The case needs the old part's last row and the new part's last write in one half, which half alignment allows only after a part of more than 256 rows. The new part must also be the last part of a flushed tile. A flush marker writes nothing, and a whole tile needs more rows than the ring has free before the old part is released, so its last group would come after the release.

Example. A tile's 16 bins each leave two slots of their last row empty, so its first 251 beats take 259 rows, 0 to 258, and the first part ends on [14, 14, 15, 15], which puts bin 15's last row at 258. The next beat brings a 17th material and flushes, and the last part, five groups of that material, takes rows 259 to 263. When the last beat is accepted three edges before the cycle in which the emitter fetches row 258, the last group enters the S3 register at the edge that begins that cycle, which is then also the hand-over cycle, and its write step into row 263 meets the read of row 258 in the upper half at the next edge. The walk asks for entry 259 in the hand-over cycle and again in the waiting cycle, and fetches row 259 one cycle later. The ``flush`` run ends with this tile in every slice, with the last beat held back by 257 to 264 cycles, and exactly one slice (260 cycles) meets the case. At the ports it shows as a one-cycle gap between the two parts' flits together with one more cycle from the last beat to the last part's first flit than the slices whose emitter was idle.

Latency
~~~~~~~

The latency of a tile counts from the edge at which the slice accepts its last beat to the first cycle in which its first flit is valid at the slice's port. The limit is 11 cycles without contention. The count below holds when the tile's last group has no bank conflict and does not flush, a credit is free, and the emitter has released the previous part by the hand-over. In a stream of full tiles it releases it in exactly that cycle.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - last beat accepted into S0
   * - 1
     - S1, draw-table read
   * - 2
     - S2
   * - 3
     - S3, part finished, hand-over in the cycle after this edge
   * - 4
     - S4, emit table and bin 0 loaded
   * - 5
     - last write of the tile, first row address in E0, credit taken
   * - 6
     - first row read
   * - 7
     - E1 read data register
   * - 8
     - E2 flit register
   * - 9
     - E3 port register, ``warp_valid`` at the slice boundary

Nine cycles are spent in the slice. At the block's ports the same tile takes four more, when the slice takes each beat from its skid in the cycle after the skid took it: the beat spends one cycle in the pixel skid before edge 0, and the flit goes through the crossbar input buffer (edge 10), the spine register (edge 11) and the port register (edge 12, ``warp_valid`` at the block's port). The testbench sees only the block's ports, so the ``workload`` run measures the worst tile from the block's pixel handshake to its ``warp_valid`` and subtracts these four cycles, and prints the result as ``FIGURE tile_latency_cycles``. In the workload the slices never stall, so every skid holds one beat and the four cycles are exact.

A stall in a tile's last few groups changes the count. Because the held register takes one more group, the last beat can be accepted up to two cycles earlier while the first flit still leaves in the same cycle, and the latency counted from that beat then reads up to two more. A smoke run with the ring full measured 13. A bank conflict in a group ahead of the last beat adds its extra write steps on top (up to three for each of the five groups that can be ahead of it in S3, S2, the held register, S1 and the skid buffer), and so does a draw-table write applied meanwhile (up to two). For example, a stall count of three in the second-last group gives 14. The 11 cycles of the specification hold only without such stalls.

List macro occupancy
~~~~~~~~~~~~~~~~~~~~

Throughput is one beat per cycle through S0 to S4 and one row per cycle out of the emitter. A full tile with no bank conflict and no partial row takes 256 cycles in and 256 out. Each list macro is single-ported, and this holds only if a macro is never asked for a read and a write in the same cycle, and never idles between two tiles.

Take a stream of full tiles of 256 rows each. Tile k uses the low half of the ring (rows 0 to 255, the even list macros) and tile k+1 the high half. In a cycle without a conflict the four lanes go to four different banks, and each macro of the half being written takes one write. The emitter reads one row per cycle across the four banks of a half, and each macro of the half being read takes one read. Let W be the edge of tile k's last write (edge 5 in the latency table).

.. list-table::
   :header-rows: 1

   * - edges
     - low-half macros
     - high-half macros
   * - W − 255 to W
     - 256 writes of tile k
     - 256 reads of tile k − 1
   * - W + 1 to W + 256
     - 256 reads of tile k
     - 256 writes of tile k + 1
   * - W + 257 to W + 512
     - 256 writes of tile k + 2
     - 256 reads of tile k + 1

Each low-half macro is written at W − 255 to W and read at W + 1 to W + 256, which is one access in each of 512 consecutive edges per two tiles. Tile k + 2's first write comes at W + 257, one edge after tile k's last read, and the high half follows the same pattern 256 edges later. No macro sees a read and a write in one cycle, and no cycle is lost at the hand-over.

The hand-over and the ring meet the same deadline. Tile k's last row is fetched in the cycle that ends at edge W + 255, and the free pointer moves at that edge. In that same cycle tile k + 1's table is finished and handed over, and tile k + 2's first group enters the S3 register at W + 255 without a ring check. It needs rows that tile k frees, and the check at S4 lets it on at W + 256 because the free pointer has moved. Its first write comes at W + 257, one edge after tile k's last read.

This is why the first row read must come at W + 1. An emitter that started only after a separate hand-over cycle would read from W + 3 to W + 258 and meet tile k + 2's writes at W + 257 and W + 258. The input would then stall for two cycles, and a tile would take 258 cycles.

When a part's rows run past one half, or when the emitter waits for a credit, the writer and the emitter can meet in one half. The emitter then goes first and the write step waits for that cycle with its address and data unchanged. This costs throughput but never data. An assertion in ``vbc_slice`` (``write_met_read``) checks that such a write is still presented, with the same address and data, in the next cycle (run record *Assertion: a list macro never loses a write to a read*).

Warp flits and tags
-------------------

A flit is 144 bits, four 34-bit slots and an 8-bit control field, and every flit of a warp carries a 32-bit ``warp_tag`` beside it. The layouts are given in *Interface of lautoka-vbc*, section Warp output. The tag travels on its own wires because four full slots leave no room for it, and a separate header flit would cost one cycle in nine. The source slice field comes from ``cfg_slice_id``, which the top ties to the slice's number. The tile coordinates in the tag are those that the tile distributor offered when the tile's first beat was accepted, and all parts of a flushed tile carry them. The slice registers the offered coordinates in every cycle and raises ``tile_take`` from a flop in the cycle after that beat's handshake, which keeps ``pix_valid`` off the path to the port. The pulse then loads the coordinates of the handshake cycle from that register.

Crossbar
--------

Each slice sends at most one flit per cycle into its crossbar input buffer and gets one credit back for each entry freed. The crossbar has one round-robin allocator per output. A free output grants the next requesting input after the last winner whose head flit is a warp head for that output, and then stays with that input until the warp's tail flit has gone. Warps therefore never interleave on one output. An output register drives each SE port, and an output sends only while it holds a credit from its SE. The data multiplexer is steered by the grant alone, which keeps the credit check off the 176-bit path.

The input buffer keeps the fields that the allocators need (valid, SE, head and tail) in a small shift queue beside its flit entries. A dequeue is registered and the queue shifts in the next cycle. Until then the allocators see the second entry as the head, so the allocator loop ends at a flop. This needs no extra entry, because the credit of a dequeued flit reaches the slice a cycle after the dequeue and no flit can arrive in the cycle in which a full buffer is dequeued. A credit returned in the dequeue cycle itself would need a ninth entry.

From slice ``warp_valid`` to the block's ``warp_valid`` takes exactly three cycles without contention: one in the input buffer, one in the spine register behind the output multiplexer, and one in the port register at the north edge.

Input buffer depth
~~~~~~~~~~~~~~~~~~

The slice reserves a credit when the walk fetches a row, and the credit loop runs through the whole emitter. Counting from the cycle c in which a row is fetched:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - c + 1
     - credit counter decremented, E0
   * - c + 2 to c + 4
     - read, E1, E2
   * - c + 5
     - E3, flit at the slice boundary
   * - c + 6
     - flit in the input buffer, dequeued in the same cycle when uncontended
   * - c + 7
     - crossbar credit register, ``warp_credit`` high at the slice
   * - c + 8
     - slice credit counter incremented, and the credit can be used in cycle c + 8

A credit is out for eight cycles. One row per cycle therefore needs eight credits, and ``XBAR_IN_DEPTH`` is 8. The buffer never overflows because it has as many entries as the slice has credits. Note that the depth has no margin. A register added anywhere in this loop (for instance a repeater flop across the spine) drops a slice to eight rows in nine cycles, and must come with a ninth entry. Eight entries also hold a whole warp, and a slice whose output is held by another slice's warp can finish reading its own warp.

SE credits
~~~~~~~~~~

Each output starts with ``SE_CREDITS`` = 8, the SE's input buffer depth, and counts a returned credit in the same cycle as its spine credit register. A flit sent in cycle t is in the spine register at edge t + 1, in the port register at edge t + 2, and reaches the SE at edge t + 3. If the SE raises its credit ``d`` edges after it took the flit, the north-edge credit register takes it at edge t + 4 + d and the spine credit register at edge t + 5 + d, and the output can send on it in that cycle.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - t
     - flit sent, credit counter decremented
   * - t + 1
     - spine register
   * - t + 2
     - port register, ``warp_valid`` at the block's port
   * - t + 3
     - flit taken by the SE
   * - t + 3 + d
     - ``warp_credit`` high at the port
   * - t + 4 + d
     - north-edge credit register
   * - t + 5 + d
     - spine credit register, credit counted and usable

The loop is 5 + d cycles, two more than before the register stages, and eight credits keep an output busy in every cycle for an SE with ``d`` up to 3. The SE needs 5 + d entries for full rate in general, so an SE with ``d`` = 4 needs nine. The bench's SE model frees an entry at the earliest one edge after it arrives (``d`` = 1), which gives a loop of six cycles, and its ``credit`` run measures the rate at that depth. The SEs reset their side of the link with ``core_rst_n``, and a core reset returns each counter to 8 (see Resets).

Register stages of the top
--------------------------

Both long data paths of the top cross a row of slices on M7 and then the spine. The first routed top showed that neither crossing fits into one cycle together with the other. The warp path from a crossbar input entry through an output multiplexer and across a north slice to the port register took about 930 ps and missed by 124.6 ps, and a pixel from the south pin over the south row and across the spine into a north slice's input flop missed by 242.5 ps in flat timing. Each path therefore gets a register where its wire over a slice row ends.

Pixel skid buffers
~~~~~~~~~~~~~~~~~~

Each stream has a two-entry skid buffer (``vbc_pix_skid``) in the spine at its slice's column. One cycle then holds the 425 ps input budget and the M7 wire over the south row, and the next the hop from the skid into the slice. For a south slice the skid sits beside the slice's port edge. For a north slice the spine crossing (85 um) falls into one of the two cycles, and timing-driven placement puts the skid where the two cycles' slacks balance, anywhere from the south side of the spine to the north slice's port edge. The slice's pixel budget therefore covers a hop across the whole spine (see Slice port budgets). No pixel register sits in the south strip, because a register there would leave the south row and the spine crossing in one cycle for the north slices.

The skid's ``pix_ready`` comes straight from a flop. It is high when the skid will have room at the next edge and the slice's own ``pix_ready`` was high in the cycle before, so ``pix_ready`` at the port follows the slice's one cycle later and every condition that holds the slice (reset, BIST run, draw-table write, conflict, flush, full ring) shows at the port one cycle later. The skid can take one beat in the cycle in which the slice's ``pix_ready`` falls. Entry 0 drives the slice's ``pix_valid`` and ``pix_data`` from flops, and entry 1 takes a beat only when the slice did not take entry 0.

.. list-table::
   :header-rows: 1

   * - beats held
     - slice takes entry 0
     - beat arrives
     - next state
   * - 0
     - no
     - yes
     - entry 0 takes the beat
   * - 1
     - yes
     - yes
     - entry 0 takes the beat
   * - 1
     - no
     - yes
     - entry 1 takes the beat, ``pix_ready`` falls
   * - 2
     - yes
     - no
     - entry 0 takes entry 1, ``pix_ready`` rises

The flop of ``pix_ready`` takes "fewer than two beats held after this edge, and the slice ready now", so a beat is never offered without room. At full rate the skid holds one beat, entry 0 takes a new beat at every edge, and the stream keeps four pixels per cycle. When the slice stalls, the skid fills in one or two cycles and ``pix_ready`` at the port falls up to one cycle after the slice's own. It rises again in the cycle after the slice takes entry 0 of a full skid.

Each skid is reset with its slice (the slice's forwarded core reset, see Core reset). The reset empties both entries and holds ``pix_ready`` low, so no beat is taken while the core reset is in effect in the core domain, and a beat that the skid held when the reset came is dropped with the rest of the tile. Beats taken between the fall of ``core_rst_n`` at the pin and that point (up to four edges) are dropped as well, because the pin is synchronized first. The pixel port registers in the sense of the port-skew limit are the skid's two entries and its ``pix_ready`` flop.

Warp port registers
~~~~~~~~~~~~~~~~~~~

The output multiplexer of each SE ends in a spine register in ``vbc_xbar``, beside the crossbar. The port register (``vbc_warp_port``) sits in the north strip beside the SE's pins and takes the spine register in the next cycle, so the wire over the north row runs from register to register with only repeaters on it. ``warp_credit`` is registered at the north edge in ``vbc_warp_port`` and again in the spine, where the credit counter counts it. The credit protocol is unchanged, and the loop grows by two cycles (see SE credits). The valid and credit flops are reset by the spine's core reset, and the flit and tag registers have no reset.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - work
   * - ``vbc_ahb_regs``
     - ``hclk``
     - AHB-Lite slave, local registers (``ID``, ``STATUS``), hclk side of the register handshake
   * - ``vbc_core_regs``
     - ``core_clk``
     - core side of the handshake, frame and BIST control, draw-table hand-off
   * - ``vbc_tile_dist``
     - ``core_clk``
     - next tile coordinates of each slice, frame counters
   * - ``vbc_dt_bcast``
     - ``core_clk``
     - draw-table writes and BIST starts to all eight slices, one register per slice placed near its slice
   * - ``vbc_pix_skid``
     - ``core_clk``
     - two-entry pixel skid buffer of one slice, in the spine at its slice's port edge
   * - ``vbc_xbar``
     - ``core_clk``
     - input buffers, eight allocators, spine registers, spine credit registers and SE credit counters
   * - ``vbc_warp_port``
     - ``core_clk``
     - port register of one SE's warp link and its north-edge credit register, in the north strip
   * - ``vbc_test_ctrl``
     - ``tck`` and ``core_clk``
     - TAP, scan configuration, BIST start and result readout
   * - ``vbc_reset_sync``
     - ``core_clk``
     - core reset synchronizer and its forwarding flops

A register held in the core domain is reached through one four-phase request and acknowledge handshake. The hclk side holds the address, write flag and write data steady beside the request, and the core side executes a request once, on its synchronized rising edge, and holds the acknowledge with the read data until the request falls. The AHB data phase waits with ``ahb_hreadyout`` low in the meantime, for the number of ``hclk`` cycles given in *Interface of lautoka-vbc*, section AHB-Lite registers. A draw-table write is acknowledged only when the broadcast unit has taken it, and a frame start only when all slices' first tile coordinates are in place.

The tile distributor gives slice ``s`` runs of 2\ :sup:`k` neighbouring tiles, starting at tile s·2\ :sup:`k` and 8·2\ :sup:`k` tiles apart. After each ``tile_take`` it advances the slice's tile number and divides it by the screen width with a 9-step restoring division, and the next coordinates reach the slice 12 cycles after the edge that samples ``tile_take``. A slice takes at least 256 cycles per tile, and the division never delays one.

The draw-table broadcast holds one write or BIST start at a time and launches it through one register per slice, placed near that slice. It launches the next only when all slices have reported the previous one finished (``dtw_pending`` or ``bist_busy`` low). ``dtw_pending`` returns through one register, so the round trip from a write's launch to its first report is three cycles, and the unit ignores the report for four cycles after the launch. ``bist_busy`` is first registered at its slice (see below) and takes four cycles, and the unit ignores it for five after a start. A BIST start that meets a held write goes first, and the write is applied after the run.

A slice applies a broadcast write in the cycle after it arrives, whatever its pipe is doing, except during a BIST run. The write takes the draw-table copies ahead of S1's own read and ahead of the re-read of a held group. S1 then reads its group again in a later cycle and offers it to S2 only after that read, so the held group never sees the written word as its own data. A slice that is held by its SE's credits, a full ring or a bank conflict therefore takes every write in fixed time, the broadcast finishes each write within six cycles of its launch, and an AHB-Lite draw-table write never waits on a shader engine. Each write costs the stream up to two cycles (the write and the re-read).

A slice applies a write through memory wrappers that follow ``bist_select`` straight from the TAP, so with ``bist_select`` high the write would go nowhere and the slice would still report it done. The core side therefore hands a draw-table write to the broadcast unit only while ``bist_select`` is low. It takes ``bist_select`` through a ``vbc_sync`` of its own (``u_bist_select_sync``) and checks it in every cycle in which the write waits for the unit. While it is high, the write is acknowledged with the error flag and never reaches the unit, and the AHB side ends it with ERROR and sets ``STATUS.abort``. The check cannot cover a write that is already past it. The synchronizer sees a rise at the second or third core edge after it, and a write reaches the macros three core cycles after the hand-off when the unit is free, or up to seven behind another write. A write handed over within about ten core cycles around the rise may therefore be applied in some slices and dropped in others. The interface states this window in terms of the data phase and leaves the outcome in it free.

The core side of the test controller passes a pulse from ``BIST_CTRL`` or a request from the TAP to the broadcast unit through one start register. The unit holds one start and drops every start that arrives while it holds one or while a run is in flight, from the launch until it sees the slices' busy flags low again. The busy flags themselves cannot serve for this check, because they reach the unit four cycles after the launch, and a start in those cycles would otherwise be held and run again after the first run. A TAP start reaches the unit at the third core edge after the falling edge of ``tck`` in Update-DR (two synchronizer flops and the start register). A ``BIST_CTRL`` write reaches it at the fourth core edge after its request rises (two synchronizer flops, the core register and the start register), and the request rises at the ``hclk`` edge after the one that samples the write's address phase. Two starts that reach the unit 0 to 3 cycles apart, in either order, therefore give exactly one run, and so does any later start before the run has ended.

Every slice's ``bist_busy``, ``bist_done``, ``bist_fail`` and ``bist_record`` is registered at the top before any logic across the slices, that is, before the OR of the flags and the record multiplexer. A slice drives these outputs late in its cycle, 580 ps after its clock pin in its timing view. In run top-r12 the top wire and the record multiplexer after them took another 453 ps and set the worst setup path of the top at global route (run record *BIST returns registered at the slices*). Every reader of these outputs at the top, the broadcast unit and the test controller, takes the registered copy.

The test controller serves the two readers of the records by alternating ``bist_macro`` between the AHB selection, in phases 1 and 2 of a four-cycle count, and the TAP selection, in phases 3 and 0. A record reaches the top three cycles after ``bist_macro``, two in the slice and one in the return register, so the AHB holding register takes it in phase 0 and the TAP's in phase 2. A new ``BIST_SEL`` value is in the AHB holding register at most seven core cycles after its write is acknowledged. A read behind that write cannot reach the core side sooner than 15 core cycles after the acknowledge at the nominal clocks, because the hclk side must first see the acknowledge fall. After a run the AHB holding register has the final record two cycles after ``STATUS`` done is set in the core domain, and ``STATUS`` takes two more flops into ``hclk``. The run flags in the TAP's word pass the same return register and one flop more, so a capture that shows done holds the final record of its selection in the same word.

Resets
------

There are three resets, all active low: ``core_rst_n``, ``hresetn`` and ``trst_n``. Every scanned flop has a synchronous reset, because the kit's scan flops have none. Datapath registers that need no reset have none, and the valid flags beside them are cleared instead. The minimum lengths are tabled in *Interface of lautoka-vbc*, section Clocks and resets, and are derived here.

Core reset
~~~~~~~~~~

``core_rst_n`` goes through a two-flop synchronizer and then through one forwarding flop per slice and one for the spine (``vbc_reset_sync``). The synchronizer flops have no reset and follow the pin whatever their state. A change at the pin reaches the slices and the spine at the third ``core_clk`` edge, and the port flops (the pixel skids' ``pix_ready`` and the valid flops of the warp port registers) take it at the fourth. So ``pix_ready`` and every ``warp_valid`` are low from the fourth edge after ``core_rst_n`` falls, or the fifth when the fall comes too close to the first edge for the synchronizer, and ``pix_ready`` rises at the fifth edge after it rises, one edge after the slice's own, because the skid's ready flop follows the slice's. The interface states the sixth edge, which leaves a margin.

Inside the core domain a low time of two cycles would do. The synchronizer then catches the pulse whatever its phase, and each flop that needs a reset sees it for at least one edge. The length is set by the handshake with the AHB side. The AHB slave samples the spine's core reset through a two-flop synchronizer, and it must see the reset in order to end a waiting core access with ERROR. The core side lets its previous-request flop follow the request synchronizer through the reset. A request that was raised before the reset ended is thereby absorbed and never executed. An AHB side that missed the reset would wait for that acknowledge forever, and the bus would hang. A low time of 4 ``hclk`` cycles gives the hclk synchronizer at least two clean samples whatever the phase. The 16 ``core_clk`` cycles (15.1 ns) cover 4 ``hclk`` cycles at the nominal clocks with margin, and the 4 ``hclk`` cycles are stated as well for a system that runs ``hclk`` slower.

A core reset alone does the following:

* Every slice, the pixel skids, the crossbar with its spine and port registers, the tile distributor, the draw-table broadcast and the BIST engines return to idle. Beats, tiles and warps in flight are dropped, and the BIST records are cleared.
* Each slice's credit counter returns to ``XBAR_IN_DEPTH`` while the crossbar input buffers empty, and each output's counter returns to 8. The SEs reset their side of the warp links with ``core_rst_n`` and empty their buffers as well. Without that, an SE that still held flits would be overrun after the reset. A warp cut by the reset is dropped on both sides of the link, and no side reports it.
* An AHB access to a core register, new or waiting, ends with ERROR and sets ``STATUS.abort``, and ``STATUS`` bit 0 shows the reset. The local registers keep working.
* The TAP keeps its state. A BIST start that the TAP requests during the reset is acknowledged and absorbed, and it is lost. ``BIST_RESULT`` captures zeros. The TAP's BIST selection is kept.

In test mode the forwarding flops take the pin directly, without the synchronizer, and the tester controls each core reset.

AHB reset
~~~~~~~~~

``hresetn`` is released on an ``hclk`` edge by the AHB system, and the slave uses it directly as its synchronous reset and leaves reset on the same edge as the master. A second synchronizer would keep the slave in reset for two more edges, and a NONSEQ transfer in that window would be answered OKAY and lost. Two ``hclk`` cycles clear the slave's state machine, its request and ``STATUS.abort``, and during them ``ahb_hreadyout`` is high and no transfer is taken.

The synchronizers from the core domain (core reset, acknowledge and ``STATUS`` bits 2 to 6) are not reset by ``hresetn``. They show the core domain's real state in the first cycle after the release. An AHB reset alone leaves the core domain running. A request that was raised before the reset was high for at least one ``hclk`` cycle, which the core synchronizer always sees, and the core side completes it whole. A draw-table write in it reaches every slice. An access that had not raised its request is dropped whole. The held address and data words change only when a request rises, which keeps the core side from seeing a torn word. After the reset the hclk side no longer knows whether its last request has been served, and a low acknowledge can also mean that the core side has not finished it yet (a frame start, or a draw-table write that waits for the broadcast unit). The core side therefore drives a busy flag, high from the start of a request until its acknowledge falls, and the hclk side raises a new request only when both the synchronized acknowledge and the synchronized busy flag are low. A new core access after the reset thus waits in its data phase until the one that the reset cut off has been carried out, for example up to the end of a BIST run behind a held draw-table write. The cut-off request stayed high for at least one ``hclk`` cycle, so the core side starts it and raises busy within three core cycles (2.8 ns) of its rise. The earliest new request rises four ``hclk`` edges after the old one (the cut, the second reset cycle, the release with its address phase, then the request), and it is decided on busy as sampled two edges earlier, 5 ns after the old request rose, which leaves about 2 ns at the nominal clocks. A slower ``hclk`` only adds to that, but a slower core clock does not: the hand-off needs a core period below about 1.6 ns, and ``core_clk`` must run at its nominal 943 ps whenever ``hresetn`` can be asserted outside scan shift.

TAP reset
~~~~~~~~~

``trst_n`` resets the TAP controller and its instruction and configuration registers asynchronously, as IEEE 1149.1 requires, because ``tck`` may be stopped at power-up. These registers are unscanned flops with an asynchronous reset (the kit's ``DFFASRHQNx1``), and the release of ``trst_n`` is timed by recovery and removal against ``tck``. The SDC takes the release within a quarter period of a rising edge (10 ns), which leaves the falling-edge registers (TDO and the update registers, see Test access port) their recovery time. ``test_mode`` and ``bist_select`` are therefore low from power-up without any ``tck`` edge. A 10 ns pulse is far above the cell's minimum pulse width.

A TAP reset alone drops ``test_mode`` and ``bist_select`` at once and clears the TAP's BIST requests. A BIST run that has started goes on to its end, because the engines run in the core domain and keep their busy flag. The TAP's selection request comes out of reset pending, and the core side also learns the cleared selection.

Clocking
--------

Crossings
~~~~~~~~~

Every crossing between the three clocks goes through a wrapper: ``vbc_sync`` (two flops) for a single bit, or a four-phase request and acknowledge handshake built from ``vbc_sync`` for a word. A word crosses beside its request, is loaded at the same edge as the request rises, and is held until the acknowledge has been seen.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - register request, with address, write flag and write data held
     - ``hclk``
     - ``core_clk``
     - four-phase handshake
   * - register acknowledge, with read data held
     - ``core_clk``
     - ``hclk``
     - four-phase handshake
   * - core reset, register busy flag, ``STATUS`` bits 2 to 6
     - ``core_clk``
     - ``hclk``
     - ``vbc_sync`` for each bit
   * - TAP BIST start
     - ``tck``
     - ``core_clk``
     - four-phase handshake
   * - TAP BIST selection, with the 7-bit word held
     - ``tck``
     - ``core_clk``
     - four-phase handshake
   * - ``BIST_RESULT`` word
     - ``core_clk``
     - ``tck``
     - holding register, captured at Capture-DR
   * - ``test_mode``, and ``bist_select`` at the memory wrappers
     - ``tck``
     - ``core_clk``
     - static, set by case analysis in every mode
   * - ``bist_select`` at the draw-table hand-off
     - ``tck``
     - ``core_clk``
     - ``vbc_sync``

The ``BIST_RESULT`` word is held in a core register that changes only when the run status or the selected record changes, and the TAP captures it without a synchronizer. A capture in the cycle of a change can mix old and new bits, and software uses a result only when two captures in a row agree (*Integration of lautoka-vbc*, section Memory BIST). ``test_mode`` and ``bist_select`` change only while the core is idle.

Each crossing is bounded in the SDC by ``set_max_delay -ignore_clock_latency`` between the two clocks, with ``set_false_path -hold`` beside it. The bound is one core period (943 ps) in both directions, which keeps a held word within one core cycle of the synchronized request or acknowledge that qualifies it. We use no clock groups, because they would remove the bound as well.

Clock trees
~~~~~~~~~~~

Each clock has one tree from its port. The SRAM clock pins hang on the register tree of the core clock, not on a branch of their own. The macros and the flops that drive and sample them then see the same latency. Hold at the macro inputs (50 ps in the typical view) is then met with buffers in the channels beside the pins.

The port registers sit in three places: the north strip (warp links), the spine at each slice's column (pixel skids) and the west end of the spine (AHB-Lite, TAP and scan). The core tree gives the north strip a branch of its own, fed on M7 over the slices, and balances it with the spine's branches, so that every port register arrives within the port-skew limit (47.2 ps) of the mean arrival. The port budgets are counted from that mean. On the first routed top the north registers hung at the ends of the spine's tree and arrived at 863.5 ps against a mean of 747.0 ps, which alone took 116 ps from the warp outputs' budget.

Clock gates are kit ICG cells behind the ``vbc_clock_gate`` wrapper, with their test enable on ``scan_en``, and each gated flop shifts in scan. They gate registers that change rarely, have no reset and take their enable early in the cycle: the crossbar input buffer entries and the emit table. The per-bin registers and the link-table entries hold by enable instead, because their enables come late from the bin-tail loop.

TDO timing
~~~~~~~~~~

TDO leaves on the falling edge of TCK, as IEEE 1149.1 requires, so its 20 ns output budget is set against that edge (``set_output_delay -clock_fall``). TDO then has to settle within 20 ns of the falling edge that launched it, and the downstream device has the half period before its rising-edge sample. Against the rising edge, TDO would have had to settle at the launching edge itself, and it failed by about 0.15 ns in every mode.

Floorplan
---------

Top
~~~

The top is about 2:1, with the slices in two rows of four and the shared logic in a central spine between the rows. The north row is placed in R0 and the south row mirrored (MX), which turns the port edge of each slice to the spine. Channels between slices are plain (no logic) and 5 um wide, against a limit of 10 um.

.. code-block:: text

                   warp pins (north, middle)
   +----------+----------+----------+----------+
   | slice 0  | slice 1  | slice 2  | slice 3  |   R0
   +----------+----------+----------+----------+
   | regs, TAP   buffers  crossbar  buffers    |   spine
   +----------+----------+----------+----------+
   | slice 4  | slice 5  | slice 6  | slice 7  |   MX
   +----------+----------+----------+----------+
       pixel pins (south, at each slice's column)

AHB-Lite, TAP, scan, clocks and resets enter on the west edge, where the register block and the test controller sit at the west end of the spine. Pixel streams enter on the south edge at their slices' columns and reach the spine-facing port edge on M7 over the south row. The crossbar sits at the centre of the spine, with each slice's input buffer at that slice's column. The warp pins are in the middle of the north edge with each SE's bus contiguous, and the eight output buses leave the crossbar northward on M7 over the two middle north slices.

With slices ``w`` wide and ``h`` tall, 5 um channels, a 5 um margin round the top and a spine ``s`` tall, the top is 4w + 25 um wide and 2h + s + 10 um tall. It is 2:1 when w − h = (2s + 10 − 15) / 4, which is 41.25 um for the 85 um spine below. The slice outline is chosen to meet this.

Spine height
~~~~~~~~~~~~

Above the slices the top has only M7, which runs north and south, and all horizontal top wires run in the spine. Any output can take any input, and a vertical cut through the crossbar is crossed by all eight input buses. Each carries 144 flit bits, 32 tag bits, a valid and a credit, 178 wires, and the cut carries 8 × 178 = 1,424 wires.

The horizontal layers of the spine are M4 (48 nm pitch, 20.8 tracks per um) and M6 (64 nm pitch, 15.6 tracks per um), 36.5 tracks per um of height. At no more than 50% use the cut needs 1,424 / (0.5 × 36.5) = 78 um. The spine's M6 power straps (two of 0.288 um in every 5.4 um) take about 14% of the M6 tracks, which leaves 34.2 tracks per um and raises the need to 1,424 / (0.5 × 34.2) = 83 um. M2 is left to the cells, and the vertical M5 and M7 straps cost no horizontal track. We set the spine at 85 um. A spine of 40 um, sized for four input buses (720 wires), would overflow.

The eight output buses (1,424 wires) leave north on M7 at 64 nm pitch. At 50% use they need 1,424 × 0.064 / 0.5 = 182 um of width, which the two middle north slices give. The pixel buses (130 wires per slice) need 17 um of M7 each over the south row.

Slice
~~~~~

The twelve macros of a slice stand in one row along the north edge, away from the port edge. Each macro is 42 um tall with its pins on one long side (8.36 um wide for the draw-table copies, 8.93 um for the list macros), and they are placed as back-to-back pairs, R0 then MY. Each channel between two pairs then serves two pin edges. The list banks take the middle of the row and the draw-table copies sit at its ends, copies 0 and 1 at the west and 2 and 3 at the east. S2, S3 and the write crossbar go directly below the list banks, and the emitter sits beside their read side.

The macro row is 104.9 um wide before channels. The width left over in the core is split into equal channels between the six pairs, with half a channel at each end. A channel must hold about five hold buffers for each macro input on its two pin edges (44 inputs per list macro). That is 440 buffers or about 32 um², a tenth of a 7.6 um channel 42 um tall.

We define utilization as standard-cell area over core area less the macros with their halos (1 um on the pin sides and below, because the row is flush with the north edge). The slice starts at 56%. The core area is then A / 0.56 + (104.9 + 12 × 1) × (42 + 1), where A is the standard-cell area from synthesis, and the core's width and height follow from that area and the 41.25 um excess of width over height.

.. list-table::
   :header-rows: 1

   * - quantity
     - first synthesis, ``B`` = 32
     - current netlist, ``B`` = 16
   * - standard-cell area A, after the scan flops are swapped in
     - 8,751 um²
     - 6,374 um²
   * - macros with halos
     - 5,026 um²
     - 5,026 um²
   * - core, width by height
     - 165.9 by 124.7 um
     - 150.6 by 109.6 um
   * - slice outline (1.08 um core margin)
     - 168.0 by 126.9 um
     - 152.7 by 111.8 um
   * - utilization as defined
     - 0.559
     - 0.556
   * - channels in the macro row
     - 10.2 um between pairs, 5.1 um at the ends
     - 7.6 um between pairs, 3.8 um at the ends
   * - top outline
     - 697.5 by 348.8 um (2.00:1)
     - 636.1 by 318.6 um (2.00:1)
   * - channels between slices
     - 4.99 um
     - about 5 um

The floorplan step recomputes these figures from each netlist. The core height is rounded up to whole pairs of rows, so the width excess comes out at 40.9 um rather than 41.25 um, and the top stays at 2:1.

Pins and routing layers
~~~~~~~~~~~~~~~~~~~~~~~

Every slice port sits on the port edge, on M5, in groups from west to east: pixel lanes 0 and 1 below the west draw-table copies, the pixel handshake and tile coordinates, the first half of the warp bus, the clock and reset, the rest of the warp bus with the tag, valid and credit, the control, BIST and scan ports, and pixel lanes 2 and 3 below the east copies. The warp bus thus leaves from below the list banks and the emitter, with the clock between its halves.

Slices route M1 to M6. The top routes signals up to M7, and M8 and M9 carry only power.

Power grid
~~~~~~~~~~

A slice has rails on M1 and M2 at the 0.54 um row pitch, M5 straps (0.12 um wide) at a 2.7 um pitch and M6 straps (0.288 um wide) at a 5.4 um pitch. The M6 straps are the slice's supply pins. The SRAM supply pins are M4 bars, which the M5 straps above them pick up. The channels between macro pairs hold rows only 6.5 um wide, and at a 5.4 um M5 pitch some got a single strap of a net, or none with a via stack down to the rows. VSS reached the rows of the west channel through one column 4.5 um from the worst cell and dropped 0.82% against the slice's 0.6% share (signoff-slice-3). At 2.7 um every channel has at least two straps of each net and every macro three, and the same sign-off check on the routed slice with the new grid read 0.26% on VSS and 0.30% on VDD. The straps take about 14% of the M5 tracks instead of 7%. The top has M7 straps over the slices that land on those M6 straps, and an M8 and M9 mesh fed from bumps on a 50 um grid over the whole block.

The static drop budget is 3% of the supply at 1.25 times the peak power of the full-rate workload, which is 2.4% at peak power. The drops of the two levels add. The top takes 1.8% from bump to slice pin and the slice 0.6% from pin to cell, both at the workload's power. At the typical 0.70 V these are 12.6 mV and 4.2 mV. Each macro is counted at 1.2 mW, or 14.4 mW per slice and 115.2 mW for the block, and the logic's share is taken from the power of the ``workload`` run at each level.

Test
----

Test access port
~~~~~~~~~~~~~~~~

The TAP controller, the instruction shift stage and the shared data shift register work on the rising edge of ``tck``, and TDO and the update registers on the falling edge, as IEEE 1149.1 requires. The update registers are the instruction register's update stage and the registers that SCAN_CFG, BIST_START and BIST_SEL load (``test_mode``, ``bist_select``, the BIST start request and the TAP's BIST selection). Each loads on the falling edge of ``tck`` in Update-IR or Update-DR, half a cycle after the rising edge that entered the state, and in Test-Logic-Reset the instruction returns to IDCODE and ``test_mode`` and ``bist_select`` clear, on the falling edge, so that the test logic leaves the system alone as IEEE 1149.1 requires. All of them keep the asynchronous reset on ``trst_n`` (see TAP reset). The BIST start request is its own update register and falls on the first falling edge after its acknowledge has been seen. The selection handshake still starts on the rising edge that leaves Update-DR, half a cycle after the selection was loaded, so the record is ready for capture 8 ``tck`` cycles after Update-DR.

The kit has no flop that takes the falling edge and has an asynchronous reset. ``DFFLQNx1`` takes the falling edge but has no reset, and ``DFFASRHQNx1`` has set and reset but takes the rising edge. Yosys (``dfflibmap``) maps a falling-edge flop with a reset onto ``DFFASRHQNx1`` behind a clock inverter. In the top's netlist a single ``INVx1`` on ``tck`` clocks the fourteen update flops and the TDO flop. Instruction bit 0, which resets to one, uses the cell's set input.

Paths between the two edges are half-cycle paths of 20 ns, which STA times from the ``tck`` clock as it is defined, without an exception. The worst of them has about 19.6 ns of slack at synthesis. The crossings out of ``tck`` are constrained by clock, so ``set_max_delay -from [get_clocks tck]`` also bounds the start request and ``bist_select``, which now leave on the falling edge. ``tap_tms`` and ``tap_tdi`` reach only rising-edge flops and keep their full period, and TDO keeps its budget against the falling edge (see TDO timing). The constraints therefore did not change with the update edge.

Scan
~~~~

Full scan uses the kit's ``SDFH`` flops, swapped in for the plain flops after synthesis and stitched by our script, ordered by placement. There are four chains in each slice and four at the top, 36 in all, on ``scan_in[35:0]`` and ``scan_out[35:0]``. Chains 0 to 3 are the top's, and chains 4s + 4 to 4s + 7 belong to slice ``s``. Slice 0 has chains 4 to 7 and slice 7 chains 32 to 35. Each chain is within 5% of its level's mean length. A lockup latch (the kit's ``DLL`` cell) sits where a chain crosses from one clock domain to another and at each slice's scan output.

Every flop clocked by ``tck`` stays a plain flop. The TAP controller and its instruction and configuration registers must hold ``test_mode`` through shift, and the rest of the TAP is reached through the TAP itself. The scanned clocks are therefore ``core_clk`` and ``hclk``, each shifted at 100 MHz from its port. In test mode the core reset bypasses its synchronizer, and the resets are controlled from ports during capture.

A chain holds a quarter of its level's scanned flops. The slice has 10,343 flops in synthesis and the top 14,640 (besides its 40 TAP flops), which gives chains of about 2,590 flops in a slice and 3,660 at the top. The top's chains are the longest and take 37 us to load at 100 MHz.

Memory BIST
~~~~~~~~~~~

Each slice has a March C- engine in RTL, which runs all twelve macros together at core speed and compares each read with the expected word. No fault aliases. The elements and their order are tabled in *Interface of lautoka-vbc*, section Memory BIST. A run is 256 + 4 × 512 + 256 = 2,560 macro operations and a few cycles of pipeline. Each wrapper registers the difference between its read data and the expected word, and the engine records, for each macro, a fail flag and the element, address and differing bits of the first failing read. The engine drives one shared address and operation into all twelve wrappers, whose multiplexers select the BIST path while ``bist_select`` or the engine's busy flag is high.

The top starts the eight engines together from the TAP or from ``BIST_CTRL`` and collects their records, which both the TAP and AHB-Lite can read. A run overwrites the list macros and leaves every draw-table entry at zero, and the pipe holds during the run and for one cycle after it. Our netlist simulation runs BIST on good memories and again with one macro's model given a stuck bit, and must report that macro, address and bit.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The top's port budgets bind ``pix_*`` (425 ps) and ``warp_*`` (470 ps) in func and bist. The slice's budgets follow from them and from where each slice port meets the top's logic. All are counted from the mean clock arrival, like the top's.

.. list-table::
   :header-rows: 1

   * - slice ports
     - budget outside the slice
     - derivation
   * - ``pix_valid``, ``pix_data``, ``pix_ready``
     - 425 ps in and out
     - entry 0 of the pixel skid, which may sit at the far side of the 85 um spine for a north slice: clock to output (about 65 ps), the crossing with a repeater (about 150 ps routed), and margin
   * - ``warp_valid``, ``warp_flit``, ``warp_tag``
     - 350 ps out
     - spine wire to the input buffer at the slice's column (under 40 ps), the buffer's write enable fan-out to eight entries, and setup
   * - ``warp_credit``, ``tile_x``, ``tile_y``, ``dtw_*``, ``cfg_slice_id``, ``bist_start``, ``bist_macro``, ``core_rst_n``
     - 300 ps in
     - clock to output of a spine register (about 65 ps), spine wire and buffers (about 60 ps), and margin
   * - ``tile_take``, ``tile_done``, ``dtw_pending``, ``sts_flush``, ``bist_busy``, ``bist_done``, ``bist_fail``, ``bist_record``
     - 350 ps out
     - as for the warp outputs
   * - ``scan_en``, ``test_mode``, ``bist_select``, ``scan_in``, ``scan_out``
     - 300 ps in, 350 ps out
     - as for the other spine ports, in every mode

Before the pixel skids, the slice's pixel ports took 625 ps outside the slice (the top's 425 ps and about 200 ps of wire to a north-row slice), which left 288 ps inside. With the skid in the spine they take 425 ps, which covers a crossing of the whole spine, and the slice keeps 943 − 30 − 425 = 488 ps for its pixel paths. With 30 ps of uncertainty it keeps 563 ps for its other outputs and 613 ps for its other inputs. The pixel inputs still go straight into flops and ``pix_ready`` still leaves one. The top's paths to and from these ports are timed at the top against the slice's Liberty model, and the flat timing across both levels is checked by our script on the routed netlists.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - setup and hold, in func, shift and bist, at the slow and fast corners
     - no negative slack
     - sign-off timing at each level, and flat timing across both
   * - tile throughput in the ``workload`` run
     - 256 cycles per tile
     - ``FIGURE tile_cycles``
   * - tile latency without contention
     - 11 cycles
     - ``FIGURE tile_latency_cycles``
   * - synthesized cells
     - 67,500 per slice, 96,000 at the top
     - ``size`` check
   * - SLVT cells
     - 25%
     - our own count on the final netlists
   * - static drop at the workload's power
     - 0.6% in the slice, 1.8% at the top
     - ``ir`` check
   * - scan chain length
     - within 5% of the level's mean
     - our own count on the stitched netlists
   * - channel between slices
     - 10 um
     - our own check of the top's floorplan
