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
