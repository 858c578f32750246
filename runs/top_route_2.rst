top_route_2: the top on partitions with pins on M3 alone
=========================================================

This run took the top from synthesis through the clock tree and global route into detailed routing again, on the views of the partition of run ``bank_route_6``, whose signal pins are all on M3. It is the first top run on those views. Stages ran at 4 threads (detailed routing at 8), beside other runs on the same machine, so the stage times below are longer than on an idle machine. Figures are from the stage logs under ``build/milkfish_tla/logs``.

Floorplan and tree
------------------

::

    floorplan: cells 8285.2 um2, die 339.714 x 301.050 um, band 50.760 um tall (17200.0 um2), channels 9.990 and 9.990 um
    floorplan: u_bank1 MY at 174.852 132.300 to 339.282 249.750
    cts: u_bank0/core_clk arrival 210.9 ps
    cts: u_bank2/core_clk arrival 236.6 ps
    cts: 15373 core_clk registers, arrival 210.9 to 502.3 ps, median 454.1 ps
    cts: after repair, slow: setup WNS -84.4 ps, TNS -16569.0 ps, hold WNS 30.7 ps
    cts: after repair, fast: setup WNS 81.1 ps, TNS 0.0 ps, hold WNS 11.2 ps

The mirrored partitions' right edge is at 339.282 um, 18 nm modulo 36 nm, so their mirrored M3 pins fall on the top's M3 tracks (see the top's flow, Floorplan). The top placed 58,159 cells. Setup at SS misses on the memory port's write channel, from ``m_axi_wready`` to the enables of the 256 write data registers, as in ``top_route_1``.

Global route
------------

FastRoute routed with no overflow. Repair left setup at -98.6 ps on 465 endpoints, the worst being ``m_axi_wdata[226]``; hold repair at FF left none. The stage took 2,004 s::

    global_route: after the tree: total wire overflow 0
    global_route: before repair, slow: setup WNS -221.8 ps, TNS -51720.6 ps, hold WNS 19.2 ps
    global_route: before repair, fast: setup WNS -96.0 ps, TNS -179.6 ps, hold WNS -20.0 ps
        final |      16 |     675 |       79 |      3 |    52 |    +0.0% |  -98.648 |    -8167.4 |   -24093.0 |    465 | m_axi_wdata[226]

Detailed route
--------------

The router gave no warning that a pin lies off its tracks (DRT-0419: none, against 626 in ``top_route_1``) and no DRT-0255; its only warnings were six DRT-0120 on large nets. The pin fault of ``top_route_1`` is therefore gone. The router's violation counts after each iteration were::

    68157 27171 24103 11098 8640 7277

with iterations of 20 to 35 minutes at 8 threads. The run was stopped after the sixth iteration (the router's iteration 5), about 2 h 50 min in, because it was not converging: the last iteration removed only 16%, and 20 iterations would not have ended within the session. So there is no routed database, no GDS and no sign-off run of the top from this run.

The router's report after that iteration (``route_drc.rpt-5.rpt``) places the 7,277 markers as follows; all but five lie in the band, and most in its lowest 20 um near the centre line, above the control pins of the two north partitions and the top of the column channel from the south partitions:

.. list-table::
   :header-rows: 1

   * - Kind
     - Markers
   * - end-of-line keep-out (LEF58)
     - 2,946
   * - shorts
     - 2,245
   * - metal spacing
     - 763
   * - end-of-line spacing (LEF58)
     - 691
   * - cut spacing table (LEF58)
     - 424
   * - cut shorts
     - 111
   * - recheck
     - 97

.. list-table::
   :header-rows: 1

   * - Place
     - Markers
   * - band, y 250 to 270 um (its lowest 20 um)
     - 5,982
   * - band, y 270 to 301 um
     - 1,290
   * - band, x 120 to 220 um (about the centre line at 170 um)
     - 7,175 of 7,272
   * - over the partitions
     - 5

By layer: M2 2,414, M3 1,911, M4 1,833, then V3 271, M5 314, M6 240 and less. The registers named most often are those of the W buffer (``u_memside.u_wb.w_data[*]``).

FastRoute had reported no overflow and at most 40% use of any layer on this database, averaged over the die, so its model did not show this hotspot. A FastRoute run on the same database with layer adjustments (0.5 on M2, 0.3 on M3, 0.15 on M4 to M7), made to see the hotspot in its congestion report, was still removing overflow when it was stopped after 25 minutes, as the like trial of ``top_route_1`` was.

Next
----

The band's lowest rows about its centre need more room than FastRoute's model gives them. What this run supports, not yet tried: a partial placement blockage over the band's lowest rows about the centre line, above the north partitions' control pins and the column channel; a lower placement density in the band, or a taller band; and global routing that sees the congestion (layer adjustments at placement and in FastRoute) with a time limit of its own, so that detailed routing starts with a map that matches it. The top's layout picture (``runs/top_place.png``) is from this run's placed database.
