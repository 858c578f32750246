bank_route_1: routing room at the SRAM row and the first detailed route
=======================================================================

The first global route of the placed partition (``bank_place_1``, ideal clock, FastRoute on M2 to M5) ended with congestion, which the specification names as the risk of the macro channels::

    M2              419723        123515           29.43%             2 /  0 / 1576
    M3              538597        204910           38.05%             0 /  3 / 2193
    M4              414817         36803            8.87%             1 /  0 / 164
    M5              396716         22878            5.77%             0 /  4 / 185
    Total          1769853        388106           21.93%             3 /  7 / 4118
    [WARNING GRT-0115] Global routing finished with congestion.

This run found the cause, changed the floorplan, the placement and the global router, and took the partition through the clock tree and a first detailed route.

.. image:: bank_congestion_before.png

The picture shows the demand of FastRoute's guides over the track count in each 0.57 um routing cell, from orange (over 80%) to red (over 100%), with the SRAMs in blue. It counts each net once per cell and layer and uses plain track counts, so it overstates the logic above the row, where FastRoute itself reported no congestion. Over the SRAMs it agrees with the router's own report.

Diagnosis
---------

Of FastRoute's 3,773 congested places, 3,526 lie over the macros, every one with a capacity of 0, and the rest in the channels. The guides show why. Not one net uses M5 over a macro, although the fakeram LEF obstructs only M1 to M4. The read data net ``g_lane[1].u_lane.g_macro[0].u_sram.rdata[5]`` climbs its channel on M3 and then crosses the neighbouring macro on M2 and M3 with overflow. FastRoute takes M5 over the macros as blocked:

.. list-table::
   :header-rows: 1

   * - Same placement, M2 to M5
     - M5 resources
   * - as placed
     - 396,716
   * - power grid removed
     - 420,526
   * - macros removed
     - 592,219
   * - as placed, top layer M6 or M7
     - 488,915

Removing the macros' obstruction boxes from the master changed nothing, so the blockage does not come from the LEF. In FastRoute's model, then, a channel can only empty through its north end. Each channel carries 278 nets (64 read data, 64 write data, 8 address bits, enable, write enable and clock of each macro) against about 139 M3 and 104 M5 tracks in its 5 um, and the south exit that the specification planned does not exist for the router. The placer also filled the channels with 259 small cells and packed 781 cells (39% density) into the 5 um above each channel mouth, where every SRAM net turns towards its logic.

CUGR, the other global router in OpenROAD (``global_route -use_cugr``), does route on M5 over the macros. On the same placement it put 0 nets there under FastRoute and 186 under CUGR after the changes below, with 213 nets in the band under the row.

Changes
-------

Each change was judged by CUGR's total wire overflow on the placed partition, rebuilt through ``make place``:

.. list-table::
   :header-rows: 1

   * - Placement
     - Total wire overflow (CUGR)
     - Bottleneck
   * - ``bank_place_1``
     - 789
     - M4, lane 3 channel mouth
   * - rows removed below the top of the SRAM row (667 row segments)
     - 637
     - M4, lane 2 channel mouth
   * - and rows cut over each mouth, 5 um deep and 4 um aside
     - 392
     - M4, lane 3 channel mouth
   * - mouths 8 um deep and 6 um aside
     - 383
     - M4 in the logic area
   * - and target density 0.50
     - 221
     - M4 at a macro pin edge
   * - target density 0.40
     - 83
     - M4 at a macro pin edge
   * - after the clock tree and its hold repair
     - 106
     - M4, lane 0 channel mouth
   * - after repair on the routed wires
     - 130
     - M4 at a macro pin edge

Three other attempts did not help. A partial placement blockage (max density 25%) over the mouths was treated as a hard blockage by the detailed placer, which then found 19 taps off their rows (DPL-0033). Routability-driven global placement at density 0.45 gave 8,306. Layer and region adjustments, such as 0.6 on M3 and M5 over the upper half of the channels to push the read data south, changed CUGR's result by nothing, and a second CUGR run in one session lost the guides of a net (GRT-0076).

CUGR reports overflow even on this placement with the macros removed (169 at density 0.62), so its figure does not reach 0 here. The flow keeps ``ROUTE_OVERFLOW_LIMIT`` at 0, and this run was passed on to detailed routing with ``ROUTE_OVERFLOW_LIMIT=150`` on the command line, so that the detailed router would judge the residue. Timing was nearly met: after repair on the routed wires the worst setup slack was +91.3 ps at SS and the worst hold slack +14.4 ps at FF.

First detailed route
--------------------

The detailed router converged to a few hundred markers and then stalled::

    [INFO DRT-0199]   Number of violations = 6847.
    [INFO DRT-0199]   Number of violations = 1220.
    [INFO DRT-0199]   Number of violations = 318.
    [INFO DRT-0199]   Number of violations = 243.
    [INFO DRT-0199]   Number of violations = 218.

At iteration 5, 216 of the 257 markers were M4 shorts at the SRAM pin edges, such as::

    Short M4 99.2640 16.8480 inst:g_lane\[2\].u_lane.g_macro\[1\].u_sram.u_macro net:g_lane\[2\].u_lane.g_macro\[1\].u_sram.rdata\[42\]
    Short M4 99.3120 16.8480 net:g_lane\[2\].u_lane.g_macro\[1\].u_sram.rdata\[42\] net:VSS

The router reached the 24 nm M4 pins by vias from M5, which is free over the macro. The via's M4 enclosure reaches 48 nm into the macro, into its obstruction and onto its first supply rail. The run was stopped at iteration 10, and the power stage now keeps M5 off a strip along each macro's pin edge (``bank_route_2``).

Not run
-------

The detailed route was stopped, so this run has no final database, extraction, GDS or sign-off.
