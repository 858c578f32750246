bank_route_6: signal pins on M3 alone
=====================================

The top's first detailed route stopped on pins of the mirrored partitions (run record ``top_route_1``): a mirrored partition cannot have pins on both M3 and M5 on the top's tracks. This run moves every signal pin of the partition to M3 (``PIN_LAYERS := M3`` in ``flow/bank/config.mk``) and takes the partition from synthesis to GDS and views again, on a new build folder, with the settings of the flow as committed and 8 threads. Nothing else changed from ``bank_route_5``.

The abstract now has 841 signal pins on M3 and the two supply pins on M5 (counted from the LEF view)::

    Counter({('M3',): 841, ('M5',): 2})

Results
-------

From the stage logs under ``build/milkfish_bank/logs``::

    global_route: after the tree: total wire overflow 72, bottleneck (3, 186, 84)
    global_route: after repair, placement estimate, slow: setup WNS 106.5 ps, TNS 0.0 ps, hold WNS 38.8 ps
    detail_route: repaired netlist: total wire overflow 48, bottleneck (3, 102, 84)
    finish: extracted, slow: setup WNS 61.9 ps, TNS 0.0 ps, hold WNS 31.6 ps
    finish: extracted, fast: setup WNS 250.4 ps, TNS 0.0 ps, hold WNS 9.2 ps

Setup at SS after extraction falls from +108.9 ps (``bank_route_5``) to +61.9 ps and hold at FF rises from +0.8 ps to +9.2 ps. The detailed router's markers by iteration::

    6736 882 527 18 4 4 1 1 1 1 1 1 1 1 1 1 1

The one marker left is a metal spacing on M2 between the read data net of one SRAM and that SRAM's own outline::

    violation type: Metal Spacing
        srcs: inst:g_lane\[3\].u_lane.g_macro\[1\].u_sram.u_macro net:g_lane\[3\].u_lane.g_macro\[1\].u_sram.rdata\[32\]
        bbox = (147.5870, 18.4680) - (147.6000, 18.4860) on Layer M2

Run times at 8 threads: global placement 163 s, placement 71 s, clock tree 123 s, global route 112 s, detailed route 878 s, fill and extraction 95 s.

Sign-off of the routed database
-------------------------------

The whole sign-off run on this database (before the ECO below) passed 26 groups and failed ``routing`` on that marker alone::

    FAIL  routing      5 of 6 items passed, 1590 s
            fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: g_lane[3].u_lane.g_macro[1].u_sram.rdata[32] and inst:g_lane[3].u_lane.g_macro[1].u_sram.u_macro at 147.594 18.477 um
    SIGNOFF FAIL milkfish_bank (not signed off): 26 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The routed net runs up on M3 at x 147.501 um from the SRAM's M4 pin, jogs on M2 at y 18.477 um to the M3 track at x 147.573 um beside the SRAM's west edge, and the M2 end of that jog lies 13 nm from the SRAM's outline.

ECO
---

The stage ``eco_route`` reroutes on the routed database. Three tries:

.. list-table::
   :header-rows: 1

   * - Try
     - Nets rerouted
     - Result
   * - the 74 nets that ``drt::check_drc`` names (147 markers, mostly end-of-line rules that the router's own report and sign-off do not list)
     - 74, then more after DRT-1231 on untouched pins
     - stopped: DRT-1231 on a third attempt
   * - the net of the router's last report, with an obstruction on M2 over the marker, 0.05 um larger
     - 1
     - the same marker at the same place
   * - the same with the obstruction 0.1 um larger on M2 and M3, and without the whole-block check before the reroute
     - 1
     - no marker: ``16 8 8 1 1 0`` by iteration

In the second try the whole-block check had run before the obstructions were made, and the router keeps the design that the check loaded, so the reroute did not see them. The stage now skips that check ahead of a reroute of marked nets, and ``ECO_SCOPE := marked`` is the setting; the final stage reads the ECO's database. After the ECO the block check still counts 146 markers on 73 nets, which the router's report and sign-off's routing check do not list.

Fill, extraction and views were made again from the ECO's database. Timing is unchanged to the reported digit (setup +61.9 ps at SS, hold +9.2 ps at FF). The LEF and the netlist view are the same bytes; the Liberty views differ by at most 0.004 ps (slow), 0.0007 ps (fast) and 0.001 ps (typical) in their arcs. The top of run ``top_route_2`` was synthesized, placed, given its tree and routed against the views written before the ECO, and its final stage and sign-off read the views written after it.
