Run top_route_7: the top with the memory port's slices in the south strip
=========================================================================

This run takes the top from synthesis on the RTL with the memory port's register slices (commit 0ac9c97 and later), against the views of the rebuilt partition (bank_route_7, die 120.582 x 133.110 um). The floorplan is that of commit a73dbd6: a 10.8 um strip along the south edge for the slices, within 100 um of the centre line, and the descriptor macros 21.6 um apart. Stages ran at 8 threads, the detailed route at 12. Figures are from the stage logs and reports under ``build/milkfish_tla``.

Placement of the slices
-----------------------

The slice registers are moved into the strip under their pins after the first global placement and again after the timing-driven pass, because the pass diverged with them held fixed. Three placements were judged before the tree.

In the first (run top_route_7, commit ee41595), the script took the first net of each register that reached a port. That was ``core_clk``, whose pin is on the west edge, so all 1,201 registers were stacked at x = 0. The detailed placer then spent more than 20 minutes in its diamond search spreading them, and was stopped. Setup repair before it had left -227.5 ps at ``m_axi_wdata[198]``.

In the second (top_route_7b, commit 68c1f8d), each register follows its data pins through at most five cells to its ``m_axi_`` pin, and 1,195 of 1,201 found one. The registers then sat beside their pins, but their load selects stayed where the timing-driven pass had put them, in the band. Every output register's hold loop therefore crossed the die twice::

    u_memport.u_w.out_data_n[250]_reg/QN   (158.1, 1.6)
    place12476/Y                           (161.8, 316.2)   fanout 2, one load the AOI22 select at y = 316 um
    ... ten buffers ...
    m_axi_wdata[249]                       683.4 ps arrival, 420.0 required, slack -263.4 ps

In the third (top_route_7c, commit 17b8982), the cell that drives each register's D pin, and the cells behind it that a slice register or a port feeds, move with the register. Synthesis had merged the port's ready into the payload select of the W slice, as an OA21 of the ready and two band nets, and that cell sat behind the timing-driven pass's buffers, so the rule missed it. The worst path then ran from ``m_axi_wready`` up to the OA21 at y = 328 um and back to ``u_memport.u_w.out_data_n[117]``. Commit dd329b1 lets the rule look through buffers and inverters, and the run continued from that placement as top_route_7d.

.. list-table::
   :header-rows: 1

   * - Placement
     - Commit
     - Setup WNS at SS, placement estimate
     - TNS
     - Failing endpoints
     - Place stage
   * - registers stacked at x = 0
     - ee41595
     - -227.5 ps after repair, before legalization
     - -70.1 ns
     - 1,063
     - stopped after 20 min in legalization
   * - registers at their pins
     - 68c1f8d
     - -263.4 ps
     - -120.6 ns
     - about 760
     - 944 s
   * - registers and their selects
     - 17b8982
     - -29.0 ps
     - -0.25 ns
     - 15
     - 288 s
   * - the same, selects found behind buffers
     - dd329b1
     - -3.5 ps
     - -5.0 ps
     - 2
     - 236 s

With the selects beside their registers, the memory port's paths close at placement. The two endpoints left are ``m_axi_awvalid`` and ``m_axi_arvalid``, which the synchronized core reset gates (commit 128cdec): its register sits by the reset pins at the west edge, about 200 um from the strip, and reaches the pin 3.5 ps late at 423.5 ps against 420.0.

The clock trees
---------------

The strip's registers have a tree of their own, hung on the root's net beside the partitions' and the descriptor macros' branches. A second ``clock_tree_synthesis`` in the session of the register trees stopped in its characterization::

    [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023
    Error: cts.tcl, 127 CTS-0065

In a fresh session the characterization passed, and the builder then crashed while it placed a dummy load (``cts::TritonCTS::placeDummyCell``, signal 11). The strip's tree is therefore built in a stage of its own (``flow/top/clock_tree.tcl`` for the register trees and the branches, then ``flow/top/cts.tcl``), without dummy loads (commit dee931d). On the placement of top_route_7d::

    clock_tree: 56 s
    cts: u_bank0/core_clk arrival 203.6 ps
    cts: u_bank1/core_clk arrival 204.4 ps
    cts: u_bank2/core_clk arrival 286.9 ps
    cts: u_bank3/core_clk arrival 288.1 ps
    cts: band core_clk registers 15374, arrival 203.6 to 466.6 ps, median 425.1 ps
    cts: strip core_clk registers 1201, arrival 413.5 to 459.3 ps, median 452.0 ps
    cts: descriptor macro clock arrival 274.1 ps
    cts: before repair, slow: setup WNS -64.9 ps, TNS -473.6 ps, hold WNS -84.0 ps
    cts: after repair, slow: setup WNS -4.5 ps, TNS -21.0 ps, hold WNS 18.3 ps
    cts: after repair, fast: setup WNS 147.0 ps, TNS 0.0 ps, hold WNS 11.8 ps

The strip's registers are clocked 27 ps after the band's median and within 46 ps of each other, so the crossing from the band to the strip gains about that much and the way back loses it. The south partitions' pins are clocked 83 ps after the north ones', because their branch buffers hang on the root's net 143 um further south. Hold repair inserted 2,959 delay cells (5,045 in ``top_route_6``). The stage took 355 s.

Global route
------------

The stage repairs setup on an uncut route, then hold and slew on the placement estimate, and routes the repaired netlist again for the detailed route's guides. On top_route_7d::

    global_route: after the tree, uncut: total wire overflow 0
    global_route: before repair, slow: setup WNS -37.8 ps, TNS -1401.3 ps, hold WNS 27.8 ps
    global_route: before repair, fast: setup WNS 125.0 ps, TNS 0.0 ps, hold WNS 3.8 ps
    global_route: after setup repair, routed estimate, slow: setup WNS 10.1 ps, TNS 0.0 ps, hold WNS 27.8 ps
    [INFO RSZ-0032] Inserted 1136 hold buffers.

The second route was tried three ways. With a quarter of every layer's capacity cut, the router was still in its extra iterations after 21 of them (about 30 minutes) and was stopped. With M2 to M5 cut over the whole die (commit 822b7ed) it converged after 7 and read -156.0 ps at SS, and with the cut only in the band's lowest 20 um, where the markers of top_route_4 lay, it was still iterating after 26. A trial with no cut converged after 4 and read -157.0 ps, so the loss was not the cut's. Hold repair on the placement estimate had put a delay cell on the ``m_axi_wready`` select tree in the strip, which the routed estimate reads at 163 ps::

    m_axi_wready (in)                  977.8
    input15331/Y (BUFx2)              1003.8
    _78099_/Y (NOR2x1)                1029.0
    _78105_/Y (INVx1)                 1067.2
    place11640/Y (BUFx10)             1114.9
    hold23896/Y (HB4xp67)             1278.1
    place11633/Y (BUFx5)              1362.6
    _78884_/Y (OA21x2)                1405.8
    _78886_/Y (AOI22x1)               1428.5
    hold20127/Y (HB4xp67)             1490.2
    u_memport.u_w.out_data_n[29]_reg/D     required 1334.4, slack -156.0 ps

The stage now routes the repaired netlist without a cut and repairs setup once more on that route, rerouting moved cells incrementally (commit 00a90d7).

Detailed route
--------------

The detailed route on those guides took 3,801 s at 12 threads for its eleven iterations (0 to 10)::

    38971 8837 8071 2945 2160 1792 1481 1322 1232 1005 560

It did not converge. The 560 markers of the last report lie in two places, none at the die's edge and none in the strip:

.. list-table::
   :header-rows: 1

   * - Place
     - Markers
     - Extent
     - Layers
   * - The band's foot above the partitions, about the column channel and the partitions' control pins
     - 311
     - x 124.8 to 175.4 um, y 287.4 to 300.0 um (the partitions' top edge is at 287.55 um)
     - M2 177, M4 64, M3 44, V3 11
   * - The north edge where the low half's lane 3 data pins end and the linear port's control pins begin
     - 238
     - x 111.2 to 116.8 um, y 387.2 to 394.9 um
     - M2 97, M4 86, M3 34, V3 10

By type they are 234 end-of-line keep-out, 181 shorts, 60 metal spacing, 53 end-of-line spacing, 27 cut spacing and 5 cut shorts. The first place is the funnel of run top_route_4 (2,532 of its 2,559 markers there), which the capacity cut was made for, now with an eighth of the markers. The second is new: the pin spans put the last lane's data pins and the control pins of the linear port edge to edge at x = 115.0 um, and the pins' own access on M2 to M4 crowds the rows under them.

Neither was judged at global route, where the route had no overflow, so the causes above are read from the markers alone. The next run should spread the north pins over the 6 um that separate the data spans from the control span, and give the band's foot about the channel the cut in a region that the global router can still converge with, or move the partitions' control pins' drivers apart. The marker ECO, the timing ECO, the final extraction, the GDS and the sign-off of this run did not run in this session.
