Run top_route_10: slew limit on the partitions' inputs, clock pins moved after the trees
========================================================================================

This run takes the global placement of ``top_route_9`` (same synthesis, floorplan and grid, partition views of bank_route_7) and runs it again from the place stage with the changes of commit 0f81277. Stages ran at 8 threads. Figures are from the stage logs under the run's build folder.

Cause read from top_route_9
---------------------------

Flat timing of top_route_9 read -129.8 ps at SS into ``u_bank3``'s ``fill_data`` inputs, where the top on the partition's view read -27.6 ps (``runs/top_route_9_eco.rst``). The view gives each input scalar constraints taken at the partition's own input slew, and its pins carry no slew limit, so the top brought 165 ps of slew on average to the 2,320 partition inputs (510 ps at that pin, 592 ps at worst), which neither repair nor sign-off's electrical check saw.

Changes
-------

- ``scripts/liberty_pin_slew.py`` writes run-time copies of the partition's slow and fast views with ``max_transition`` 80 ps on each of the 578 data inputs (``TOP_PARTITION_PIN_SLEW``). The top's stages read them from placement on; sign-off still reads the views themselves.
- ``flow/top/clock_balance.tcl`` runs after the trees as well as in the timing ECO: registers on inner tree nets move to the nearest leaf on the same net, and the clock pins of late gates with port registers move up their own path.

A third change, taking half of M2 and M3 from the channels between the partitions by a region adjustment of the global router, was tried and taken out again: the router's adjustment underflowed (GRT-0113, a capacity of 0 reduced to 65,533), which derated M2 and M3 to 26 and 18 times their resources, and its extra iterations did not end.

Placement and clock trees
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_9
     - top_route_10
   * - Slew violations found by electrical repair at placement
     - 1,717
     - 2,323
   * - Buffers inserted by electrical repair at placement
     - 10,360 in 2,281 nets
     - 15,717 in 2,325 nets
   * - Design area after placement
     - 77,124 um2
     - 77,500 um2
   * - Place stage
     - 647 s
     - 1,050 s
   * - Registers moved off inner tree nets
     - (none)
     - 15
   * - Gates moved up their path
     - (none)
     - 3 (the AR queue's two entries, 45 ps after the mean; one AW queue entry, 38 ps)
   * - Strip median against the mean, tree estimate
     - 12.1 ps after
     - 10.4 ps after
   * - After repair at the tree stage, SS setup
     - -32.9 ps, TNS -3,921.7 ps
     - -27.0 ps, TNS -2,509.9 ps
   * - After repair at the tree stage, hold (SS, FF)
     - +15.6 ps, +11.6 ps
     - +15.7 ps, -9.3 ps

Global route
------------

The global route stage stopped after its first route, which took 1 h 41 min and ended with an overflow of 854 (the stage allows none)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1581312        704972           44.58%             0 /  1 /  8
   M4             1202528        259585           21.59%             4 /  0 / 87
   M5             1166091        164523           14.11%             0 /  1 /  7
   M6             1480156        180762           12.21%             6 /  0 / 746
   M7             2411930        529161           21.94%             0 /  1 /  6
   Total          9004760       2220599           24.66%            10 /  3 / 854

The same route of top_route_9 ended with no overflow, using 1.7 points less of M3 and 1.9 points less of M6. The repeaters that the slew limit added stand along the nets into the partitions, whose last legs lie in the channels and the band's foot, and each adds a climb from M1 to the layers above.

Result
------

The run stopped at the global route; there is no routed database. The limit is left in the flow but off (``TOP_PARTITION_PIN_SLEW`` empty), and the clock pin moves after the trees stay on. What the run shows: an 80 ps limit met by small repeaters at placement costs the route more than it has in the channels. The nets into the far partitions need upper layers (M6 and M7 over the north partitions) by rule, with fewer and stronger repeaters, before a limit at the pins can be met; flat timing then judges the result.
