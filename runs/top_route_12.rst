Run top_route_12: the far partitions' signals cross the near partitions on M7
==============================================================================

This run takes the global placement of ``top_route_11`` (the same as ``top_route_9``'s) and runs it again from the place stage with the flow of commit e0acdb0 and the fixes after it (branch ``run12``). Placement and the clock trees ran at 4 threads beside other runs, the global route stage at 8. Figures are from the stage logs under the run's build folder.

Cause read from top_route_11
----------------------------

The worst setup paths of top_route_11 (-51.1 ps in sign-off) run from the band's fill queue to the far partitions' fill inputs. On the global route stage's database the net into ``u_bank3/fill_data[162]`` runs from its repeater ``wire19447`` at (128.3, 220.6) um in the column channel 74 um down that channel on M3, then along the row channel on M2 and M4 (30 and 86 um) to the pin buffers of ``u_bank2`` and ``u_bank3``: 248.8 ps in its last two legs. The repeaters of every net between the band and the far partitions stand in the column channel, because it holds the only rows between the band and the row channel, and the router takes M2 and M3 there.

Change
------

``flow/top/partition_buffers.tcl`` (``far_buffer_pairs``, called by the place stage before electrical repair): each signal between the band and ``u_bank2`` or ``u_bank3`` gets a buffer in the band's lowest rows straight above the far partition's pin and one just outside the far partition's north edge at the pin; the one that drives the crossing is a ``BUFx12f`` (``TOP_FAR_LAUNCH_BUFFER``), the other a ``BUFx4`` (``TOP_FAR_LAND_BUFFER``, the partition's driving cell). Between them the net runs straight over ``u_bank0`` or ``u_bank1``, where only M6 and M7 are free. Nets from tie cells, clock nets, nets at a port and nets with a cell outside the band are left alone; another partition's pin on the same net keeps its connection, and a far one gets its own pair. The cells are made in the database and legalized by the stage's detailed placement. The pin buffers of the global route stage are made the same way now, since ``insert_buffer`` legalizes each one at once (35 minutes for 1,881 in top_route_11).

Two script faults were met and fixed on the way: the pairs first carried dont_touch, which barred repair from buffering ahead of them (RSZ-3006, ODB-0369 when set before the connection); and repair after pin buffers made in the database read an estimate made before them (EST-0104), so their nets are now routed and the estimate made again first.

Trial
-----

On top_route_11's global placement, the place stage with the pairs and one global route of its result (ideal clocks, 2 to 3 threads), against the same route of top_route_11's placed database:

.. list-table::
   :header-rows: 1

   * - Figure (one global route, ideal clocks)
     - top_route_11's placement
     - with the pairs
   * - Signals with a pair, left alone
     - (none)
     - 1,615, 65
   * - Buffers inserted by electrical repair at placement
     - 10,577 in 2,359 nets
     - 9,280 in 1,831 nets, beside the 3,230 of the pairs
   * - SS setup after placement (placement estimate)
     - -24.5 ps, TNS -257.6 ps
     - -23.2 ps, TNS -203.4 ps
   * - Overflow
     - 0
     - 0
   * - SS setup on the routed estimate
     - -151.9 ps, TNS -10,924.5 ps
     - -108.4 ps, TNS -7,114.7 ps
   * - Far partitions' inputs, mean slew (both clock pins included, which the ideal clock puts at 30 ns)
     - 261.5 ps; 640 over 200 ps, 74 over 300 ps
     - 83.0 ps; 20 over 200 ps, 5 over 300 ps
   * - Near partitions' inputs, mean slew (same)
     - 171.8 ps; 96 over 200 ps
     - 114.9 ps; 155 over 200 ps
   * - Guide length of the far partitions' nets on M2, M3, M4, M5, M6, M7 (um)
     - 18,891; 26,672; 13,837; 16,663; 9,403; 156,033
     - 6,057; 9,533; 4,204; 5,348; 11,231; 232,982

Placement, clock trees and global route
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_11
     - top_route_12
   * - Place stage
     - 631 s at 8 threads
     - 558 s at 4 threads
   * - After repair at the tree stage, SS setup
     - -32.5 ps, TNS -5,383.8 ps
     - -34.2 ps, TNS -2,752.9 ps
   * - After repair at the tree stage, hold (SS, FF)
     - +15.6 ps, +11.0 ps
     - +15.5 ps, +10.0 ps
   * - Strip median against the mean, tree estimate
     - 11.7 ps after
     - 11.1 ps after
   * - Partition inputs buffered at the pin (u_bank0 to u_bank3)
     - 402, 400, 541, 538
     - 66, 149, 28, 49 (first attempt of the stage)

The first attempt of the global route stage (4 threads) stopped with EST-0104 after the pin buffers. Before it stopped it read, on the routed estimate: -76.3 ps at SS before repair (top_route_11: -73.0 ps), +10.0 ps after setup repair, and -139.4 ps after hold repair on the placement estimate (top_route_11: -73.4 ps).

The second attempt (8 threads), with the pin buffers' nets routed and the estimate made again before repair, read -137.8 ps at SS after hold repair, made 288 pin buffers (66, 148, 25, 49), read -173.6 ps on the routed estimate after them, and stopped with EST-0104 again in the electrical repair that follows. The pin buffers of the global route stage are therefore made by ``insert_buffer`` again, as in top_route_11, where that stage ran to its end (commit 124dbaa); with the pairs there are about 290 of them, against 1,881.

Result
------

The run stopped in its global route stage; it has no global route database. What it shows: the pairs move the far partitions' crossings onto M7 and cut their inputs' slew to a third on a route with ideal clocks, at no cost in placement; after the tree and setup repair the routed estimate read +10.0 ps at SS, as in top_route_11. Whether hold repair on the placement estimate, which read -137.8 ps of setup after it against -73.4 ps in top_route_11, is set right by the last setup repair is judged on the next run of the stage.
