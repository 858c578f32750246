Run top_route_16: a reset net of its own for the partitions
==========================================================

The top of run top_route_15 (synthesis at commit d52bf56, the same floorplan, grid and global placement, whose databases were reused), placed again with the flow of commit 964d02f, ``make`` at eight threads. Two changes in the place stage follow from the sign-off of top_route_15:

- The partitions' ``rst_n`` pins leave the core reset's tree for a net of their own, ``bank_rst_n``, driven by an inverter (``bank_reset_inverter``, INVx4) from the synchronizer's QN beside ``core_rst_sync_n_reg``. On top_route_15 they hung on the output of the tree's inverter, which the global placement had left at the band's west end, 95 um from the synchronizer, and ``u_bank3/rst_n`` read -69.3 ps at SS in sign-off (-103.4 ps flat). The stage checks that the old net is the synchronizer's QN through buffers and exactly one inverter before it moves the pins, so the new net carries the same value. With the pins on a net whose cells all stand in the band, the far partitions' ``rst_n`` now get their buffer pairs across the near partitions, like their other signals.
- ``scan_en`` is lifted from its case analysis before ``buffer_ports``, which now gives it its port buffer (975 input buffers against 974).

Placement
---------

::

    place: the partitions' reset pins moved from _020385_ to bank_rst_n, driven by bank_reset_inverter
    worst slack max -23.1
    tns max -715.6
    Design area 82608 um^2 79% utilization.

.. list-table::
   :header-rows: 1

   * - Stage, SS setup / FF hold
     - top_route_15
     - top_route_16
   * - Placement, ideal clocks
     - -47.4 ps (TNS -3,915.1) / +15.6 ps
     - -23.1 ps (TNS -715.6) / +15.6 ps
   * - Tree, repaired
     - -60.4 ps (TNS -4,301.6) / +11.3 ps
     - -47.5 ps (TNS -2,591.9) / +8.4 ps
   * - Global route, repaired, routed estimate
     - -17.9 ps (TNS -83.4) / +0.2 ps
     - -19.2 ps (TNS -124.3) / +3.1 ps
   * - Overflow
     - 0
     - 0

Clock tree::

    cts: tree delay buffers 2 on 2 nets of the trunk, registers' mean arrival 522.1 ps, strip 504.8 to 520.5 ps, median 509.3 ps
    cts: u_bank0/core_clk arrival 297.8 ps ... u_bank3/core_clk arrival 361.0 ps
    cts: after repair, slow: setup WNS -47.5 ps, TNS -2591.9 ps, hold WNS 20.6 ps
    cts: after repair, fast: setup WNS 132.5 ps, TNS 0.0 ps, hold WNS 8.4 ps

Global route::

    global_route: after the tree, uncut: total wire overflow 0
    global_route: before repair, slow: setup WNS -96.7 ps, TNS -10575.7 ps, hold WNS 10.9 ps
    global_route: after hold repair, routed estimate, slow: setup WNS -78.5 ps, TNS -28073.6 ps, hold WNS 13.0 ps
    global_route: after repair, routed estimate, slow: setup WNS -19.2 ps, TNS -124.3 ps, hold WNS 5.7 ps
    global_route: after repair, routed estimate, fast: setup WNS 137.0 ps, TNS 0.0 ps, hold WNS 3.1 ps

The stage's worst endpoints are now the walkers' burst counts (``gen_left``, ``run_beats``, ``gen_tile``, -19.2 to -5.3 ps). The global route estimate of top_route_15 read the partitions' resets within 5 ps of failing although extraction later read -69.3 ps, so the two global route databases were timed again side by side with the placement estimate (a probe, whose script is not committed)::

    pin                top_route_15   top_route_16
    u_bank0/rst_n          +74.6 ps      +558.2 ps
    u_bank2/rst_n           +4.2 ps      +477.4 ps
    u_bank3/rst_n           +4.7 ps      +479.1 ps
    u_bank3/fill_data[35]  -20.1 ps       -12.1 ps

On top_route_16 the reset reaches ``u_bank3/rst_n`` at 758.5 ps through ``far_u_bank3_rst_n_band`` and ``far_u_bank3_rst_n_edge``, against 1,186.3 ps on top_route_15.

Stage times, beside the timing ECO and the sign-off of top_route_15: place 1,300 s, tree 136 s and 3,412 s, global route 3,006 s.

Detailed route
--------------

The detailed route started from this global route at twelve threads (``make top-detail-route``), at a lower priority than the sign-off and hand-off views of top_route_15 beside it, and ran its twenty iterations in 10,013 s. Its violations after each iteration, against top_route_15's::

    top_route_16:  46325  9049 6312 1227  660  515  446  417  287  199  121   68   29  23  23  23   3   3   3   2   2
    top_route_15:  45294  9457 7444 1829 1193  887  705  617  476  431  253  167  140  78  53  41  24  24  13  13

The two markers left are an M2 short between ``_021815_`` and ``bank_rd_data[79]`` at (81.8, 298.3) um, in the band above ``u_bank0``, and an M5 spacing miss between ``u_bank1``'s outline and ``bank_wr_addr[15]`` at (142.5, 287.6) um. Nothing of this run has been extracted or signed off yet: the timing ECO, the final stage and sign-off come next, from ``build/milkfish_tla/routed.odb`` of this run.

A placement trial from the same global placement moved the cell of the core reset's own tree that drives it (the inverter ``_056410_``, the only cell between the synchronizer's QN and the tree) beside the synchronizer as well, since the writeback engine's job registers at the end of that tree read -41.7 ps at SS on top_route_15. The job registers left the list of failing endpoints on the placement estimate (top_route_16: ``u_memside.u_wb.job_slot[4]`` -17.0 ps), but the memory port's valid and ready outputs, which the reset gates, went from -63.5 ps (``m_axi_bready``) to -171.1 ps (``m_axi_awvalid``), and the stage from -23.1 to -124.4 ps (TNS -6,847.2 ps). The change was not kept.
