Run top_route_14: the top on the repaired RTL, from synthesis to sign-off
=========================================================================

The top from synthesis of the repaired RTL (60,609 cells), on the partition of run bank_route_9, with the floorplan of top_route_13 (die 272.754 x 387.450 um), ``make`` at eight threads and the detailed route at twelve. Three changes to the flow follow the faults that top_route_13 read at its global route (commits a02e152 and c756a8a).

- The core reset synchronizer moves to the column channel's north mouth at placement, between the band and the four partitions, in place of the band's west end beside ``core_rst_n``. Its output gates every AXI valid and ready, on both the north and the south edge.
- A strip that is clocked late gets delay on every branch that leaves its trunk, so that the register trees, the partitions and the descriptor macros move later together.
- The clock gates of the registers that launch the fill data into the far partitions join the gate balance of the port registers.

Placement
---------

Placement with ideal clocks read -71.8 ps at SS (TNS -767.7 ps) and +13.5 ps of hold, at 82,685 um2 (79% of the rows). Every failing path runs from ``core_rst_sync_n_reg`` to the memory port's outputs on the south edge, about 290 um away, through the reset net's buffer tree: 422 ps from the register to ``m_axi_bready`` against the 420 ps that the 550 ps budget leaves inside. The same flow on the partition of bank_route_8 had met these paths at placement (-34.2 ps on the walkers), so the distance leaves no margin either way.

.. image:: top_place.png

Clock tree
----------

::

    cts: strip delay buffers 0, registers' mean arrival 479.0 ps, strip 512.0 to 523.6 ps, median 516.1 ps
    cts: tree delay buffers 1 on 2 nets of the trunk, registers' mean arrival 503.0 ps, strip 506.3 to 517.9 ps, median 510.4 ps
    cts: u_bank0/core_clk arrival 267.9 ps ... u_bank3/core_clk arrival 331.0 ps
    cts: after repair, slow: setup WNS -22.1 ps, TNS -240.8 ps, hold WNS 21.1 ps
    cts: after repair, fast: setup WNS 118.1 ps, TNS 0.0 ps, hold WNS 10.9 ps

The first tree of this run put its two delay buffers ahead of the other loads of the strip driver's own net. The clock wire repeaters had hung the ungated register tree's delay chain on an earlier net of the same trunk, so the gated trees moved 79 ps later and the ungated ones not at all: ``memside_wdata`` registers were clocked at 375 ps against the W slice's 517 ps, and setup read -182.6 ps before repair. The stage now walks the trunk back to the clock port and puts one buffer ahead of each net's other loads, and one buffer brought the strip within the 10 ps window. The gate balance moved the fill queue's gate (``u_memside.u_fill.u_fill_gate.u_icg``, 11 registers 83.5 ps after the mean of 478.2 ps) from a leaf net at 483.3 ps to a delay net at 403.8 ps. After the tree's repair the worst paths are again the reset's gates on ``m_axi_awvalid`` (-22.1 ps) and ``m_axi_bready`` (-21.7 ps).

Global route
------------

::

    global_route: after the tree, uncut: total wire overflow 0
    global_route: before repair, slow: setup WNS -69.9 ps, TNS -4488.2 ps, hold WNS 10.5 ps
    global_route: after setup repair, routed estimate, slow: setup WNS 9.9 ps, TNS 0.0 ps
    global_route: after hold repair, routed estimate, slow: setup WNS -84.2 ps, TNS -24903.1 ps
    global_route: u_bank0: 111 inputs over 100 ps buffered at the pin (174, 21 and 30 on u_bank1 to u_bank3)
    global_route: after repair, routed estimate, slow: setup WNS -12.2 ps, TNS -16.1 ps, hold WNS 5.8 ps
    global_route: after repair, routed estimate, fast: setup WNS 135.5 ps, TNS 0.0 ps, hold WNS -11.4 ps

The reset's gates and the far partitions' fill inputs, which failed at top_route_13's global route, now meet. The worst setup path ends at the read walker's ``gen_valid`` register (-12.2 ps), and the next one runs from ``u_bank2`` to the R buffer (-3.8 ps). The worst hold paths run between the read walker's burst queue entries (-11.4 ps at FF), on the routed estimate, where the stage's own hold repair still works on the placement estimate. Hold repair again took setup from +9.9 to -84.2 ps on the way, and the last setup repair brought it back.

.. list-table::
   :header-rows: 1

   * - Stage, SS setup / FF hold
     - top_route_13
     - top_route_14
   * - Placement, ideal clocks
     - -99.9 / +13.0 ps
     - -71.8 / +13.5 ps
   * - Tree, repaired
     - -83.3 / -14.6 ps
     - -22.1 / +10.9 ps
   * - Global route, repaired, routed estimate
     - -43.8 / +1.2 ps
     - -12.2 / -11.4 ps
   * - Overflow
     - 0
     - 0

Stage times, beside the partition's run and its sign-off: synthesis 96 s, floorplan 22 s, grid 193 s, global placement 890 s, place 1,699 s, tree 99 s and 1,895 s, global route 3,272 s.

Detailed route
--------------

The detailed route (12 threads, beside the partition's sign-off run and a CI run for most of its time) was stopped unfinished after its ninth iteration, 118 minutes in, with no database written. Its violations after each iteration, against top_route_12's at the same iteration::

    top_route_14:  48169 11153 9134 2733 1541 1187 822 714 574
    top_route_12:  43368  8238 5820 1147  764  535 375 356 294

It converges about twice as slowly as top_route_12's, whose twenty iterations took 4,685 s and ended at 5 markers at the column channel's north mouth. The core reset synchronizer and its first buffers now stand at that mouth, which is a likely cause and is to be checked in the router's marker report of the next route.

Not run on this run: the timing ECO, the final extraction, the GDS, every sign-off check of the top, flat timing, the scan shift, the target check and the hand-off views.
