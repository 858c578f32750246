bank_route_8: the partition at write-merge depth 6
==================================================

The partition from synthesis with ``WMB_DEPTH`` 6 (commit 5371f83, the reasons in ``runs/bank_wmb_depth.rst``), ``make all`` at eight threads. The floorplan is that of bank_route_7, two corner groups of four macros and a 34 um band under the pins, and its outline follows from the synthesized area at 52% starting utilization: 3,367.9 um2 of cells against 2,654 um2 at depth 4 widen the die from 120.58 to 130.95 um at the same height of 133.11 um (17,431 um2, aspect 1.02).

CUGR counted an overflow of 1,673 after the tree, again in the band's top rows under the pins on M4 (bottleneck at grid cell 198, 232), where the stage's limit of 800 stopped the first run. FastRoute on the same placement (a trial global route with the tree's database, not kept) found no overflow on any layer, with M3 at 45% and M4 at 10% of its tracks, so the limit was raised to 2,000 for this floorplan. The detailed route converged in seven iterations::

    violations after iterations 0 to 6:  10435 1734 1374 36 9 9 0

.. list-table::
   :header-rows: 1

   * - Stage, SS setup / FF hold
     - bank_route_7 (depth 4)
     - bank_route_8 (depth 6)
   * - After the tree, repaired
     - +55.9 / +13.7 ps
     - +63.3 / +13.4 ps
   * - Global route, routed estimate before repair
     - +20.7 / -4.3 ps
     - +23.1 / +1.7 ps
   * - Extracted, final
     - +15.6 / +9.3 ps
     - +21.7 / +8.3 ps
   * - Overflow after the tree (CUGR)
     - 499
     - 1,673
   * - Detailed route iterations to no marker
     - 7
     - 7
   * - Die area
     - 16,050 um2
     - 17,431 um2

Stage times: synthesis 19 s, global placement 116 s, tree 70 s, global route 83 s, detailed route 776 s, final 82 s, each view 35 to 39 s. Hold at FF is +8.3 ps, within the 4 to 6 ps by which flat timing can read a partition's hold worse than the partition alone; flat timing of this partition has not been run.

Sign-off's layout groups on the final database (``--only``, 6 jobs) pass: size, structure, placement, grid, equiv, lvs, parasitics, electrical, slack (+21.7 ps setup, +8.3 ps hold), corners, macros, routing, crossings, rtl, exceptions, clocks, constrained, sdc and drc (on 40 of 196 windows). ``goals`` fails on ``die_area_um2`` at 17,431 um2 against the 16,100 derived from the depth-4 RTL, which stands in ``signoff/pending`` until the goal is derived again from the new area.

The whole sign-off run on the same database, after the RTL and testbench of commit 1da8e62 (``signoff run signoff/milkfish_bank.toml --record``, 12 jobs, about 35 minutes), reads ``SIGNOFF OPEN milkfish_bank: 25 passed; open: ir, goals``. The static drop is 1.149% on VDD and 1.049% on VSS against the partition's 1.0% share (8.05 mV at the SRAM clock buffer ``sram_clkbuf_lane1`` at (43.4, 48.3) um, between the west group's macro rows at its inner corner, between the M5 straps at x = 41.37 and 49.51 um), where bank_route_7 passed; its cause has not been analyzed yet, and it stands in ``signoff/pending``. The bench, gate-level simulation, coverage and mutants pass on the partition, and the run wrote its figures to ``runs/signoff.csv``.

.. image:: bank_route.png

.. image:: bank_congestion.png
