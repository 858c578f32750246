bank_wmb_depth: choice of the write-merge depth
===============================================

The requirement lets ``WMB_DEPTH`` run from 2 to 6, and the credit loop rules out 2 and 3 (see the specification, section on the bank). We synthesized the partition at depths 4 and 6 and placed it at depth 4, to choose the depth that comes nearest the estimate of 21,000 cells per partition as placed.

.. list-table::
   :header-rows: 1

   * - Depth
     - Source
     - Cells
     - Flops
     - Cell area
   * - 4
     - trial synthesis (generic Yosys script, LVT SS Liberty, macros as black boxes)
     - 18,621 with the 8 macros
     - 3,461
     - 2,401 um2
   * - 6
     - same script
     - 23,477 with the 8 macros
     - 4,099
     - 3,002 um2
   * - 4
     - flow synthesis (``make synth``)
     - 19,714 and 8 macros
     - 3,461
     - 2,654 um2
   * - 4
     - placed (run bank_place_1, no taps or macros)
     - 19,860
     - 3,461 scan flops
     - 2,956 um2

Each entry adds about 2,430 cells. Placement adds about 6.6% to the synthesized count at depth 4, so depth 5 would place at about 22,400 cells and depth 6 at about 25,000. Depth 4 places at 19,860, which is 1,140 under the estimate, the nearest of the three. The bursts and contention runs of the testbench show whether 4 holds the write rates (the credit loop needs at least 4 for a stream of partial words), so we keep 4.

The trial synthesis at depth 6 was not placed, and its flop mapping picked x4 flops, so its cell area is a rough figure.

A consequence of the smaller depth is utilization. The macro row sets the width at 154.2 um, the aspect limit of 1.4 sets the height at 110.2 um, and cells and macros then fill 48.7% of the core at the floorplan, below the 52% starting utilization of the requirement. Reaching 52% in this outline would need about 560 um2 more cells, which the function does not call for.

Depth 6
-------

The choice of 4 rested on a credit loop of four registers, and the loop as built has eight: the top's ``bank_wr_valid``, the partition's input register, the entry's valid bit, the drain candidate register, ``owed``, ``wr_credit``, the top's ``credit_seen`` and its credit count. A bank that gets one word every second cycle along a row therefore has all four credits in flight. The testbench then showed the W channel losing cycles on resident tiles:

.. list-table::
   :header-rows: 1

   * - Pattern
     - Depth 4
   * - back-to-back 16-beat full-strobe writes, one 1 KiB row each
     - beat 5 of every second burst taken 2 cycles after beat 4 (0.970 W beats per cycle over 300 rows)
   * - bursts of 14 and 16 beats, partial strobes in both halves of every beat
     - beat 13 taken 3 cycles after beat 12, beat 15 two cycles after beat 14

At a row change the last beat of row y and the first of row y+1 reach the same bank pair in consecutive cycles, so the second waits for a credit, and the W buffer of five entries fills and drops ``s_axi_wready``. Partial words hold their entry for the read and merge too. Depth 6, the most that the requirement allows, carries both patterns (commit 5371f83).

The partition's flow synthesis at depth 6 gives 25,515 cells with the eight macros, and the floorplan counts 3,367.9 um2 of cells beside the macros, against 2,654 um2 at depth 4, and its outline at 52% starting utilization is 130.95 x 133.11 um (run bank_route_8).
