bank_route_9: the partition's grid over the rows between the macro groups
=========================================================================

The partition of bank_route_8 (write-merge depth 6, 130.95 x 133.11 um) from synthesis again, ``make all`` at eight threads, with one change to the power grid (commit e65bf31).

The whole sign-off run of bank_route_8 read a static drop of 1.149% on VDD and 1.049% on VSS against the partition's 1.0% share, at the SRAM clock buffer ``sram_clkbuf_lane1`` at (43.4, 48.3) um. The drop map of that run shows where it comes from. The standard-cell rows between the west and the east macro groups end 2 um short of the macros' inner pin edges, and the M5 strap pitch of 8.14 um leaves the last 6.4 um (west) and 5.8 um (east) of those rows with no strap above them. The lower lanes' SRAM clock buffers are legalized onto exactly those row ends, and each draws about 40 uA along the M1 and M2 rails to the nearest strap.

The grid now has one more M5 pair at each end of those rows, on their first and last sites (x = 43.386 and 87.414 um), from the die's south edge up to the top of the rows. ``pdngen`` cannot stop a strap short, so an M5 obstruction over the band holds the pairs below it while the grid is made, and is removed afterwards. Above the rows the rails already cross the regular straps, and vias there would sit under the north edge's pins.

.. list-table::
   :header-rows: 1

   * - Partition
     - bank_route_8
     - bank_route_9
   * - Static drop, VDD / VSS (sign-off's ir, estimate)
     - 1.149% / 1.049%
     - 0.51% / 0.53%
   * - After the tree, repaired, SS setup / FF hold
     - +63.3 / +13.4 ps
     - +63.3 / +13.4 ps
   * - Global route, routed estimate before repair
     - +23.1 / +1.7 ps
     - +25.2 / -0.7 ps
   * - Overflow after the tree (CUGR)
     - 1,673
     - 1,658
   * - Detailed route, violations after iterations 0 to 6
     - 10435 1734 1374 36 9 9 0
     - 10678 1925 1688 55 5 5 0
   * - Extracted, final, SS setup / FF hold
     - +21.7 / +8.3 ps
     - +30.9 / +10.3 ps

Stage times at eight threads, beside a top run: synthesis 37 s, global placement 251 s, tree 120 s, global route 120 s, detailed route 1,492 s, final 142 s, each view 65 to 70 s.

The first whole sign-off run (``signoff run signoff/milkfish_bank.toml --record``, 4 jobs, about 110 minutes) passed 26 groups, among them ``ir``, and failed only because the pending row for the drop no longer had a miss under it. The row was removed and the run repeated (section Sign-off below). ``goals`` stays open on ``die_area_um2`` (17,431 um2 against the 16,100 derived from the depth-4 RTL), which stands in ``signoff/pending``.

.. image:: bank_drop.png

Sign-off
--------

The repeated whole run (``signoff run signoff/milkfish_bank.toml --record``, 4 jobs beside the top's detailed route, 6,359 s) started at commit e65bf31; the testbench of commit 49c1a9d was merged while it ran, before its bench step. It reads::

    SIGNOFF OPEN milkfish_bank (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack passes with +30.9 ps of setup at SS and +10.3 ps of hold at FF, the drop with 0.51% on VDD and 0.53% on VSS (3.55 and 3.74 mV, estimates on the stated macro power, 44.5 mW in all), and drc on 40 of the die's 196 windows. The bench, coverage, gate-level simulation and mutants pass. The run wrote its figures to ``runs/signoff.csv``. Flat timing of this partition inside the top has not been run.
