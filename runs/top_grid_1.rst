top_grid_1: trial drop analyses of the top's power grid
=======================================================

The whole sign-off run of ``top_route_4`` failed its static drop: 7.37% on VDD and 8.86% on VSS against the top's 2%, worst at the descriptor macros at the band's west end. These trials looked for the cause on that run's final database before the grid was changed (commit 5e3423d). They are trial analyses, not sign-off figures.

Method
------

Each trial read the final database of ``top_route_4``, removed the supply nets' special wires and pins, built the candidate grid with ``pdngen``, set each instance's power from sign-off's ``power/instances.tsv`` of that run (205.4 mW in all; each partition at its own run's 43.2 mW; each descriptor macro at its Liberty's 5.5 mW plus the 0.4 mW of the specification's ``[power]`` table, since sign-off adds that figure), set the layers' sheet resistances and the vias' cut resistances to the kit's values that sign-off uses, made the bump points the net's only pins, and ran ``analyze_power_grid`` at 0.7 V, two threads each. Rebuilt unchanged, the grid read 7.37% on VDD, as sign-off had, so the trials rebuild the grid faithfully.

Findings
--------

::

    trial                                                          VDD      VSS
    grid of top_route_4, one feed point a bump (sign-off)          7.37 %   8.86 %
    the same grid rebuilt                                          7.37 %
    M8/M9 2.0 um every 12.5 um, one point a bump                   4.99 %
    M8/M9 as before, bumps as 16 um pads (five points)             4.98 %
    both                                                           3.30 %
    both, descriptor macros' M5 every 1.2 um and M6 every 2.16 um  2.48 %   2.75 %
    as above, checkerboard bumps                                   2.44 %   2.80 %
    as above, core M6 every 5.4 um (adopted)                       2.45 %   1.64 %
    as above, descriptor macros' own M7 every 2.7 um               2.91 %
    adopted grid, descriptor macros at 0.4 mW in all               1.07 %

- On the old grid the drop was 4 to 5% over the whole die, not only at the corner: M8 and M9 straps of 1.6 um every 25 um, fed at one point a bump on M9 of 0.4 ohm a square, spread the current badly. Wider and denser straps and the pad each halved part of it; together they took the worst from 7.37% to 3.30%.
- Each descriptor macro is 6.1 x 16.8 um and draws 5.5 mW in its Liberty in the workload. With M5 every 2.4 um and the core's M6 every 10.8 um above it, its current ran along up to 16 um of 0.12 um M5. Its own M5 every 1.2 um and M6 every 2.16 um took the worst from 3.30% to 2.48%. Its own M7 made it worse (2.91%), since that grid then replaced the core's M7 over the macro.
- The north partitions' VSS read 2.8% with M6 every 10.8 um and 1.3% with 5.4 um: each crossing of a top M6 strap with a partition's M5 supply pin is a feed.
- Bumps only in rows of 12.5 + 50k um for VDD and 37.5 + 50k um for VSS left the descriptor macros' corner 25 um and more from the nearest VSS bump; the checkerboard gives both nets a bump every 50 um up each column and both reach the top and bottom rows.

With the adopted grid the worst left is the descriptor macros on VDD, 2.45%, above the top's 2%. The specification takes 0.4 mW for each descriptor macro; at that figure the same grid reads 1.07%, worst over the partitions. Sign-off adds the ``[power]`` figure to the macro's Liberty power, so it counts 5.9 mW for each.

The adopted grid is in ``flow/top/power.tcl``: M6 every 5.4 um, M8 and M9 of 2.0 um (the deck's widest) every 12.5 um, the descriptor macros' M5 every 1.2 um and M6 every 2.16 um, and bumps in a checkerboard 25 um apart, each a 16 um pad written as five feed points along its M9 strap.
