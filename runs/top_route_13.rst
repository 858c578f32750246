Run top_route_13: the top from synthesis with the repaired RTL and the depth-6 partition
========================================================================================

The top from synthesis of the RTL after its five repairs (commits de34443, 5371f83, dde3371, aa8e470, and the shift constraints of 3218940), on the partition of run bank_route_8 (130.95 x 133.11 um), at eight threads. The floorplan follows the wider partition: die 272.754 x 387.450 um (252.0 x 395.3 um on top_route_12's floorplan), band 99.36 um tall at 34.9% utilization, both channels 9.99 um. The run stopped after its global route stage, because the tree and the route read two faults that belong in the flow before the detailed route.

Placement
---------

The first placement (RTL of commit b2a7fc4, before the walker and descriptor port repairs) read -135.8 ps at SS: an inverter of the B slice's ready stood at y = 279 um, where the timing-driven global placement had put it before its register moved to the strip, while the register and both of its loads stood beside ``m_axi_bready``, and repair strung ten buffers up to it and back. ``flow/top/strip_pull.tcl`` now moves a cell whose every load is in the strip, and which has an input from the strip, to the mean of its neighbours there, in the global placement after the slice moves and again in the place stage once the placement's own buffers are removed. The AND of the R slice's valid with the fill queue's ready is such a cell, and only the second pull finds it, since at the end of the global placement it drove one of that placement's buffers in the band.

.. list-table::
   :header-rows: 1

   * - Placement (SS, ideal clocks)
     - WNS
     - TNS
     - Worst paths
   * - no pull (commit b2a7fc4)
     - -135.8 ps
     - 
     - ``u_memport.u_b.in_ready_n`` to ``m_axi_bready``
   * - pull at global placement, every neighbour in the strip (d3f639a)
     - -36.5 ps
     - -4,996.2 ps
     - 198 of 200 from the R slice's ``out_valid_n`` through the AND in the band to its data select
   * - pull in both stages (94b81d7)
     - -99.9 ps
     - -706.5 ps
     - ``core_rst_sync_n_reg`` to ``m_axi_awvalid``

The -99.9 ps path is the reset's AND with a memory port valid. The synchronizer stands at the band's west end beside the ``core_rst_n`` pin, about 490 um from ``m_axi_awvalid``, and repair reaches the output gates through its buffer tree of ``core_rst_sync_n`` (a 139.9 ps stage on one long leg). With cells that drive a port left out of the pull, the placement read the same, so the path does not come from the pull.

Clock tree and global route
---------------------------

::

    cts: strip delay buffers 0, registers' mean arrival 464.5 ps, strip 506.8 to 516.0 ps, median 510.0 ps
    cts: strip median 45.4 ps after the mean, more than the window
    cts: u_bank0/core_clk arrival 242.2 ps ... u_bank3/core_clk arrival 305.5 ps
    cts: after repair, slow: setup WNS -83.3 ps, TNS -16514.7 ps, hold WNS 8.3 ps
    global_route: after the tree, uncut: total wire overflow 0
    global_route: u_bank0: 90 inputs over 100 ps buffered at the pin (183, 27 and 44 on u_bank1 to u_bank3)
    global_route: after repair, routed estimate, slow: setup WNS -43.8 ps, TNS -241.6 ps, hold WNS 4.0 ps
    global_route: after repair, routed estimate, fast: setup WNS 94.2 ps, TNS 0.0 ps, hold WNS 1.2 ps

.. list-table::
   :header-rows: 1

   * - Stage, SS setup / FF hold
     - top_route_12
     - top_route_13
   * - Placement
     - -23.2 ps
     - -99.9 ps
   * - Tree, repaired
     - -34.2 / +10.0 ps
     - -83.3 / -14.6 ps
   * - Global route, repaired, routed estimate
     - -21.7 / -11.2 ps
     - -43.8 / +1.2 ps
   * - Overflow
     - 0
     - 0

At the global route the failing endpoints are ``u_bank3``'s fill inputs (-43.8 ps, the broadcast's structural limit of top_route_12) and the five memory port outputs that the reset gates (``m_axi_awvalid`` -32.9 ps to ``m_axi_rready`` -19.7 ps). The strip's registers are clocked 45.4 ps after the mean of all registers, against the 10 ps window that the tree stage aims for and the 50 ps of port skew that sign-off allows. The stage can only add delay buffers ahead of the strip's root, and here the strip is late with none, so its trunk from the band's centre needs to start earlier.

Stage times: synthesis 66 s, floorplan 11 s, grid 137 s, global placement 610 s, place 928 s, tree 52 s and 644 s, global route 1,667 s.

Not run: the detailed route and later stages, and every sign-off check of the top on this run. Next: a placement rule for the reset synchronizer's output stage and the ports' reset gates, the strip tree's trunk, and then the detailed route.
