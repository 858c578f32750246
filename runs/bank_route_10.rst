bank_route_10: the partition with the six-register write credit loop
=====================================================================

The partition from synthesis at commit 5dd434a, ``make all`` at eight threads, with the floorplan, grid and flow of bank_route_9. The only change is in the RTL. ``mf_bank_control`` puts the credit of an entry freed in a cycle on ``wr_credit`` in the next cycle, and keeps only a second credit freed in the same cycle in ``owed``. Together with the top, whose credit count now reads ``wr_credit`` straight from the pin, the write credit loop falls from eight registers to six.

The synthesized cells come to 3,368.6 um2 against 3,367.9 um2 on bank_route_9 (25,451 cells against 25,507), so the outline at 52% starting utilization stays 130.95 x 133.11 um (17,431 um2), inside the goal of 17,450 um2.

.. list-table::
   :header-rows: 1

   * - Partition
     - bank_route_9
     - bank_route_10
   * - After the tree, repaired, SS setup / FF hold
     - +63.3 / +13.4 ps
     - +88.9 / +14.2 ps
   * - Global route, routed estimate before repair, SS setup / FF hold
     - +25.2 / -0.7 ps
     - +33.4 / +0.1 ps
   * - Overflow after the tree (CUGR)
     - 1,658
     - 1,550
   * - Detailed route, violations after each iteration
     - 10678 1925 1688 55 5 5 0
     - 10819 1842 1516 32 0
   * - Extracted, final, SS setup / FF hold
     - +30.9 / +10.3 ps
     - +48.3 / +6.4 ps
   * - Static drop, VDD / VSS (sign-off's ir, estimate)
     - 0.51% / 0.53%
     - 0.51% / 0.50%

Stage times at eight threads, beside the top's synthesis and floorplan: synthesis 36 s, global placement 290 s, tree 188 s, global route 149 s, detailed route 1,340 s, final 134 s, each view about 50 s. The router's whole-block check (``drt::check_drc``) again counts markers (148 on 75 nets) that neither the router's own report nor sign-off's routing check lists.

Sign-off
--------

``signoff run signoff/milkfish_bank.toml --only`` with every layout and constraint group (lock, size, structure, placement, grid, design, lvs, macros, equiv, rtl, crossings, parasitics, electrical, slack, corners, exceptions, clocks, constrained, sdc, routing, power, ir, drc, goals), 6 jobs beside the top's run, 1,316 s::

    SIGNOFF PARTIAL milkfish_bank (not signed off): 24 passed; not run: bench, coverage, mutants, gatesim, frozen, antenna, rebuilt, levels, faults, record

Slack passes with +48.3 ps of setup at SS and +6.4 ps of hold at FF, the drop with 0.51% on VDD and 0.50% on VSS (3.55 and 3.53 mV, estimates on the stated macro power, 44.5 mW in all), drc on 40 of the die's 196 windows, and ``goals`` with 17,431 um2 against 17,450. Flat timing of this partition inside the top has not been run. Hold at FF is 3.9 ps lower than on bank_route_9, with the same flow.

The whole sign-off run (``signoff run signoff/milkfish_bank.toml --record``, 6 jobs beside the top's global route, 3,480 s) started at commit 04162fa, whose testbench holds full-strobe write streams to one W beat per cycle. It reads::

    SIGNOFF PASS milkfish_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench, gate-level simulation, coverage (100% of lines and branches) and mutants (27 of 30 caught, 18 of 20 in control logic) pass as well. The run wrote its figures to ``runs/signoff.csv``. The three survivors of all mutants and two of the control mutants are hazard-table terms of ``mf_bank_control`` and the read-return select of ``mf_bank_lane``.

.. image:: bank_route.png

The partition was built again from the same files at commit 0b17f4b (``make all`` at eight threads, on another machine of the same kind), and came out with the same figures: +48.3 ps of setup at SS and +6.4 ps of hold at FF extracted, the same cell count and outline. Its whole sign-off run on that build (``signoff run signoff/milkfish_bank.toml -j 4 --record``, beside the top's flow, about 5,700 s) reads ``SIGNOFF PASS milkfish_bank: 28 passed`` again, with the same figures in ``runs/signoff.csv``. The testbench at that commit holds the descriptor scenes of ``test=bounds``.
