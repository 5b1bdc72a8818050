Synthesis and DESKEW_DEPTH
==========================

We synthesized the partition at the slow corner for each value of
``DESKEW_DEPTH`` from 2 to 6 (``make synth-depths``, RTL of commit 0422d3b,
RVT and LVT, clock gating on, registers kept) to set the parameter's default
nearest the plan's 24,000 cells.

.. list-table::
   :header-rows: 1

   * - DESKEW_DEPTH
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Cells
     - 31,343
     - 31,168
     - 32,649
     - 32,941
     - 34,556
   * - Area with SRAMs (um2)
     - 7,643
     - 7,678
     - 7,892
     - 7,982
     - 8,175

Depths 2 and 3 lie within 200 cells of each other, which is inside the spread
of the synthesis itself: with two other seeds depth 2 gave 31,321 and 31,267
cells and depth 3 gave 31,430 and 31,651. After the pipelining of commit c7859cd
we swept again:

.. list-table::
   :header-rows: 1

   * - DESKEW_DEPTH
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Cells (c7859cd)
     - 33,160
     - 33,768
     - 34,782
     - 35,228
     - 35,703

We set the default to 2, which has the fewest cells in this sweep and in two
of three seeds of the first. No value comes near 24,000. Every depth is 30 to 50% over the plan, and the
partition stays open on this target. Most of the size is in ``rx_lanes``
(10,300 cells: 68 PRBS checkers, run detectors and error counters),
``rx_deskew`` (8,500) and ``rx_flit`` (5,900: CRC check and the staging FIFO).
At depth 4 the standard cells take 5,083 um2 (7,892 less the four SRAMs'
2,809), or 0.156 um2 a cell.

The top synthesized to 14,439 cells against its 14,000.

Synthesis reported +7 ps at the partition and 0 ps at the top on its layout
estimate. Its ideal-clock reports read -478 ps and -103 ps, from fan-outs of
67 to 115 that placement buffers.
