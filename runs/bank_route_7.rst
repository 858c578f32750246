bank_route_7: the partition on its 52% outline, to GDS and views
=================================================================

The partition rebuilt from the frozen RTL on the floorplan that the outline trials chose (``runs/bank_outline.rst``, trial e3, commit 2dd5bd9): two corner groups of four macros with every pin facing the logic, a 34 um band under the pins, die 120.58 x 133.11 um (16,050 um2, aspect 1.10, 52.0% starting utilization). ``make all`` at eight threads, commits 7ffa1cb and 63d2be3, then again from the global route stage with a slew margin (below).

CUGR counted an overflow of 499 after the tree and 669 on the repaired netlist, against 72 in bank_route_6, all in the band's top rows on M4. The stages' limit is 800 for this floorplan. The detailed route still converged::

    violations after iterations 0 to 10:  4939 1014 827 43 2 2 2 2 2 2 0

so the ECO stage had no marker to reroute, and passes the routed database on unchanged. The router's whole-block check (``drt::check_drc``) then counts 127 markers on 57 nets (146 on 73 in bank_route_6), which neither the router's own report nor sign-off's routing check lists.

.. list-table::
   :header-rows: 1

   * - Stage, SS setup / FF hold
     - bank_route_6 (one row, 164.43 x 117.45 um)
     - bank_route_7
   * - After the tree, repaired
     - 
     - +55.9 / +13.7 ps
   * - Global route, routed estimate before repair
     - 
     - +20.7 / -4.3 ps
   * - Extracted, final
     - +61.9 / +9.2 ps
     - +17.2 / +10.8 ps
   * - Overflow after the tree
     - 72
     - 499
   * - Detailed route iterations to no marker
     - 
     - 10
   * - Die area
     - 19,312 um2
     - 16,050 um2

Setup margin at SS fell from 61.9 to 17.2 ps: the wires are about half again as dense, and the repair at global route runs on the placement estimate, which read 55.9 ps where the routed estimate read 20.7. Stage times: global placement 194 s, tree 134 s, global route 134 s, detailed route 1,217 s, final 117 s, each view about 65 s.

Slew at one net
---------------

The first whole sign-off of this database failed ``electrical`` on three pins at SS in both modes::

    fail slew/func/SS: 3 pins over; worst place1271/A 0.3356 ns (at most 0.32), place1274/A 0.3352 ns (at most 0.32)

The net is driven by a NAND2x1 at the band's top (y 113.7 um) and runs 90 um down the logic to six buffers. The repair at global route had read it on the placement estimate. That repair now keeps a margin of a fifth on slew and capacitance (commit of this record), and the partition was rebuilt from the global route stage:

.. list-table::
   :header-rows: 1

   * - 
     - First pass
     - Rebuilt with the margin
   * - Routed estimate after repair, SS
     - +55.9 ps (placement estimate)
     - +69.3 ps (placement estimate)
   * - Detailed route, violations by iteration
     - 4939 1014 827 43 2 2 2 2 2 2 0
     - 4863 1068 774 30 4 4 0
   * - Extracted, SS setup / FF hold
     - +17.2 / +10.8 ps
     - +15.6 / +9.3 ps
   * - Whole-block check after the route
     - 127 markers on 57 nets
     - 138 markers on 50 nets

On the rebuilt database the floorplan check passes and the scan shift passes on both chains (1,731 and 1,730 flops). Its whole sign-off run is recorded in ``runs/signoff.csv``.

Rebuilt again from the committed files
--------------------------------------

The partition was built once more from synthesis with ``make all`` on a freshly installed machine, at commit 1a7a426, whose partition files are those of commit de15024. Every figure came out as above: 0 violations after the seventh iteration, 138 markers on 50 nets in the whole-block check, +15.6 ps setup at SS and +9.3 ps hold at FF after extraction. The stages took less time on this machine (global placement 71 s, tree 53 s, global route 43 s, detailed route 469 s, final 56 s, each view about 30 s).

The whole sign-off run on this database (``signoff run signoff/milkfish_bank.toml -j 4``, 2,743 s) gave ``SIGNOFF PASS milkfish_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the outline goal met (16,051 um2 against 16,100). The floorplan check, the scan shift of both chains and the four-state reset check with Yosys elaboration pass on it; the four-state check with Icarus elaboration fails as listed in the project's checks document.
