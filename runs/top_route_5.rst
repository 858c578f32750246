top_route_5: detailed-route trials on the repaired database of top_route_4
==========================================================================

Two trials on the global route database of ``top_route_4`` (its netlist after repair at global route, commit 3979a11) looked at why that run's detailed route did not converge and why its extracted slack fell so far below the global route stage's estimate. Both ran at 12 threads beside other work. Neither is a flow run: their databases carry the older netlist and grid.

Guides of the detailed-route stage
----------------------------------

In ``top_route_4`` the detailed-route stage routed globally once more, on the repaired netlist, before the detailed route. Reading the guides that the global route stage left in its database against the stage's own ``route.guide``:

::

    net7709 (m_axi_rdata[171] to place11972/A), global route stage: M7 from y 3.4 to 196.1 um, M6 across
    net7709, detailed-route stage's second global route:          M3 from y 3.4 to 187.5 um, M2 across

The second route saw the repaired netlist's slack and left the net on M2 and M3, where the extracted route had 0.73 ns of slew at ``place11972/A``. The stage's routed estimate after repair (-32.8 ps) had been made on the first route's M7. The detailed-route stage now routes on the global route stage's guides and fails if a signal net has none (commit 45d2de3).

Trial A, the stage's own guides
-------------------------------

A detailed route on the guides stored in the global route database, ten iterations set::

    markers after iterations 0, 1, 2:  38738 12226 10535
    top_route_4 (second global route): 40218 12520 11302
    top_route_3 (no resistance-aware): 37981  8012  6488

It converged no better than ``top_route_4`` and was stopped after its third iteration.

Trial B, a quarter cut of every layer's capacity
------------------------------------------------

The same database routed globally again with ``set_global_routing_layer_adjustment M2-M7 0.25``, the platform's own setting, resistance-aware, then four iterations of detailed route with a report after each. The global route needed extra iterations (15 of at most 50) and ended with no overflow; its estimate read -18.8 ps at SS. At 80% of the first detailed pass it counted 14,207 markers against 25,279 in trial A at the same point, and then::

    markers after iterations 0, 1, 2, 3:  25988 4474 3597 121, final 5

After the third iteration the markers were no longer in one place: 788 of 3,597 lay in the column channel's mouth (x 150 to 210 um, y 246 to 275 um), against 2,828 of 2,881 in ``top_route_4`` after its sixth, the rest spread over the band on M2 and M3. The final 5 are on M2 at x 200 to 220 um, y 240 to 260 um. The detailed route took 33 min 36 s.

``flow/common/finish.tcl`` on the result, at 4 threads::

    finish: extracted, slow: setup WNS -78.7 ps, TNS -13736.1 ps, hold WNS 5.9 ps
    finish: extracted, fast: setup WNS 13.4 ps, TNS 0.0 ps, hold WNS 6.5 ps

against -116.8 ps, TNS -8.5 ns and hold -6.0 ps for ``top_route_4``. Its final report still lists 1,017 pins over the slew limit, at placement buffers such as ``place12033/A`` (632 ps): that netlist was repaired against the first route's guides, not these. The cut went into the flow (``flow/top/fastroute.tcl``, run ``top_route_6``); the global route stage's repair then reads the guides that the detailed route follows.
