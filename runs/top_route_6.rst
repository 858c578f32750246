top_route_6: the top from synthesis with the packed queues, the new grid and a quarter cut of routing capacity (incomplete)
=========================================================================================================================

This run started the top from synthesis on the RTL of commit 696dfec, with the power grid of commit 5e3423d, the detailed route on the global route stage's own guides (commit 45d2de3) and, from its global route on, the quarter cut of every layer's capacity (commit 451eeee). Stages ran at 8 threads, beside the trials of ``runs/top_route_5.rst`` until the tree was built. It did not reach the detailed route in this session: its global route stage's setup repair is too slow with the cut (below). Figures are from the stage logs under ``build/milkfish_tla/logs``.

Synthesis to the tree
---------------------

::

    synth: 43,080.0 um2 (43,076.4 um2 before the queues became packed arrays)
    placed: setup WNS +1.1 ps, TNS 0, hold WNS +13.0 ps (placement estimate, SS)
    cts: before repair, slow: setup WNS -86.1 ps, TNS -18857.4 ps, hold WNS -94.7 ps
    cts: after repair, slow: setup WNS -73.4 ps, TNS -16335.2 ps, hold WNS 27.7 ps
    cts: after repair, fast: setup WNS 95.2 ps, TNS 0.0 ps, hold WNS 13.1 ps

Hold repair after the tree inserted 5,045 delay cells (3,347 in ``top_route_4``). The partitions' branches arrive at 216.9 to 243.0 ps and the descriptor macros at 297.9 ps; the registers span 216.9 to 522.8 ps, median 444.3 ps. Stage times: synthesis 130 s, power 138 s, global placement 848 s, placement 281 s, tree 790 s.

The new grid's power stage wrote 910 feed points, five for each of 91 bumps of each net, which became ``signoff/milkfish_tla.sources.toml``.

Global route
------------

::

    global_route: after the tree: total wire overflow 0
    global_route: before repair, slow: setup WNS -76.1 ps, TNS -17667.6 ps, hold WNS 11.2 ps
    global_route: before repair, fast: setup WNS 93.6 ps, TNS 0.0 ps, hold WNS 2.6 ps

With the cut the router needed 15 extra congestion iterations and then had no overflow, about 45 minutes at 8 threads while a detailed-route trial ran beside it. Electrical repair then inserted 237 buffers on 229 nets in about 5 minutes. Setup repair did not progress: its first start made fewer than 1,400 moves in 40 minutes and was stopped. A stack of the process showed each move rerouting its nets (``EstimateParasitics::updateParasitics``, ``GlobalRouter::updateDirtyRoutes``) and the router running its congestion passes over the whole grid each time (``FastRouteCore::getOverflow2Dmaze``), because the cut leaves the grid near its capacity. The stage was started again with the setup repair bounded to 300 passes (commit 674ecd8); 18 minutes into that repair it had printed no pass and its stack was the same, reached through a split-load move.

The stage as changed
--------------------

Setup and hold repair cannot run on the cut route move by move. The stage now repairs on an uncut global route, as in ``top_route_4``, and then routes the repaired netlist again with the cut, followed only by electrical and hold repair, so that the guides that the detailed route follows are those that the last repair and the report read. The run was started again at its global route with that stage (commit 64107cd)::

    global_route: after the tree, uncut: total wire overflow 0
    global_route: before repair, slow: setup WNS -82.5 ps, TNS -17447.0 ps, hold WNS 12.9 ps
    global_route: before repair, fast: setup WNS 83.1 ps, TNS 0.0 ps, hold WNS 4.6 ps
    setup repair on the uncut route: WNS -82.5 ps to -45.7 ps, TNS -17.4 ns to -9.5 ns, 366 resized, 6 buffers, 4 clones

The uncut route took about 8 minutes and the setup repair about 20. The hold repair that follows had printed only its first line (worst hold 4.6 ps against the margin, at ``u_memside.u_fill.queue_data[46]_reg/D``) after 20 minutes; in ``top_route_4`` the same repair at global route inserted 223 delay cells. Its stack showed the same cause as above, on the uncut route too: each delay cell's nets were rerouted (``RepairHold::makeHoldDelay``, ``updateDirtyRoutes``) with the router's congestion passes over the whole grid (``getOverflow2Dmaze``). The route with the cut, the last repair and the detailed route had not run when this record was written, and the run ended with the session, so the stage's database was not written.
