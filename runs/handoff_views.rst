handoff_views: hand-off views of both levels from bank_route_6 and top_route_4
=============================================================================

``make handoff`` and ``make handoff-check`` ran on the final databases of two older runs: the partition of run ``bank_route_6`` (commit fa34015, after its ECO) and the top of run ``top_route_4`` (commit 3979a11). Their ``final.odb``, ``final.gds``, ``final.spef``, ``final.v`` and the top's ``bump_sites.txt`` were copied into ``build/milkfish_bank`` and ``build/milkfish_tla``, so no stage of either flow ran. Both floorplans will change: the partition's outline goal is still open, and the top is being rebuilt with a new power grid (run ``top_route_6``). ``top_route_4`` fails its sign-off and still has 2,559 router markers. These views show that the targets work and are not the views to integrate. They must be built again from the next final databases.

The database of ``top_route_4`` carries the older grid, with M8 and M9 straps of 1.6 um every 25 um and one feed point for each bump, so its LEF has 182 bump ports of 1.6 x 1.6 um (98 on VDD, 84 on VSS). The present power stage writes five feed points for each 16 um pad, which the LEF turns into ports of 2.0 x 16 um.

The run
-------

Every session ran at 4 threads. The partition's views came out byte for byte as the views of ``bank_route_6`` that the top and sign-off read (LEF, slow Liberty, netlist and view SDC compared with ``cmp``).

.. list-table::
   :header-rows: 1

   * - Session
     - ``milkfish_bank`` (s)
     - ``milkfish_tla`` (s)
   * - LEF abstract and pin list
     - 6
     - 59
   * - Liberty, slow, typical, fast
     - 66, 52, 56
     - 230, 231, 230
   * - SDC, func and shift
     - 71, 68
     - 180, 157

The top's abstract session reported::

    abstract: 1887 signal pins
    abstract: VDD takes 13 straps on M8 M9
    abstract: 182 bumps from 182 feed points
    abstract: keep-out 309.714 293.730 339.714 323.730 on LVTN LVTP RVTN RVTP SLVTN SLVTP nwell pwell Gate Active V0 M1 V1 M2 V2 M3 V3 M4 V4 M5, no cell or pin in it

A second ``make handoff`` with no change did nothing in 3 s. After a change to ``flow/common/abstract_lef.tcl`` it reran the LEF sessions and the GDS copies of both levels and nothing else, and wrote the same LEF files. With ``HANDOFF_TOP_DB`` pointing at a folder without a database it stopped at the top's stamp::

    sha256sum: /tmp/ho/none/final.odb: No such file or directory
    make: *** [flow/handoff.mk:77: build/handoff/milkfish_tla/layout.stamp] Error 1

Read-back
---------

The first ``make handoff-check`` failed every Liberty session, because ``write_timing_model`` gives VDD and VSS as plain inputs without arcs and the netlists have no supply ports::

    read 843 pins of milkfish_bank_slow/milkfish_bank, 841 ports of the netlist
    FAIL timing milkfish_bank slow func: VDD is a pin of only one of the view and the netlist

The check now names the two pins and passes them. Every other pin matches in name and direction. The second run passed all ten sessions::

    read build/handoff/milkfish_tla/milkfish_tla.lef: milkfish_tla, class BLOCK, 339.714 x 323.730 um
    read VDD: POWER, 99 ports, 179 rects on M8 M9
    read signal pins by layer: M4 32 M6 13 M7 963 M5 879
    read keep-out 309.714 293.730 339.714 323.730 on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5
    read 681861 instances, 616832 fill and tap cells, 0 unlinked
    read 1889 pins of milkfish_tla_slow/milkfish_tla, 1887 ports of the netlist
    handoff-check: 10 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Level
     - Corner, mode
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - ``milkfish_bank``
     - SS, func
     - 61.9
     - 31.6
   * - ``milkfish_bank``
     - TT, func
     - 206.9
     - 20.6
   * - ``milkfish_bank``
     - FF, func
     - 250.4
     - 9.2
   * - ``milkfish_bank``
     - SS, shift
     - 9,061.9
     - 31.6
   * - ``milkfish_tla``
     - SS, func
     - -116.8
     - -6.0
   * - ``milkfish_tla``
     - TT, func
     - -63.2
     - 1.1
   * - ``milkfish_tla``
     - FF, func
     - -23.1
     - 0.7
   * - ``milkfish_tla``
     - SS, shift
     - 588.3
     - 23.1

The top is timed here with the partitions' hand-off Liberty and the resolved SDC without the sign-off's procedures, and reads within 0.2 ps of its sign-off (-117.0 ps setup, -6.2 ps hold at SS). The worst setup path is the same, ``m_axi_rdata`` into the fill queue (``u_memside.u_fill.queue_data[427]_reg/D``, -116.8 ps). The partition reads as in its final report (+61.9 ps at SS, +9.2 ps hold at FF).

A one-off scan of the top's database, outside the flow, decoded the wires of its 66,691 routed signal nets and found no wire point below M6 in the keep-out. The same scan, with every layer counted, finds one clock net on M6 and M7 there, which the rules allow.

What was not checked
--------------------

- The top's own Liberty views are parsed and their pins compared with the netlist, but no path is timed through them, since there is no chip netlist to place them in. The partition's views are timed through the top's netlist.
- The GDS files are copies and were not read back. The SPEF files are copies of the final extraction, and the platform has one set of rules, so the typical and fast views use the same parasitics as the slow one.
- No chip-level tool placed or routed against the LEF files.
- The hand-off SDC carries no comments, so the reason of each exception stands only in the committed constraints. Its reference registers were chosen with SS and FF loaded, while sign-off chooses one for each corner.
- The Liberty views give VDD and VSS as signal inputs without a ``pg_pin`` group, as ``write_timing_model`` writes them.

The partition on its 52% outline
--------------------------------

The partition's views were written again from the final database of bank_route_7, rebuilt at commit 1a7a426, and read back with ``make handoff-check HANDOFF_LEVELS=milkfish_bank`` (5 passed, 0 failed)::

    handoff_check lef milkfish_bank: PASS
    handoff_check timing milkfish_bank slow func: setup WNS 15.6 ps, hold WNS 22.6 ps
    handoff_check timing milkfish_bank typical func: setup WNS 162.3 ps, hold WNS 16.4 ps
    handoff_check timing milkfish_bank fast func: setup WNS 217.9 ps, hold WNS 9.3 ps
    handoff_check timing milkfish_bank slow shift: setup WNS 9015.6 ps, hold WNS 22.6 ps

The slow and fast figures equal the partition's final report (+15.6 ps at SS, +9.3 ps hold at FF). The top's views were not written from run top_route_7d, which had no final database yet, so the figures above for the top are still those of run top_route_4.

The top of run top_route_9
--------------------------

``make handoff`` wrote both levels' views again, the top's from the final database of top_route_9 made from its detailed route (commit 70e12e8, same database as the run's record), the partition's from bank_route_7. Each Liberty view took 97 to 107 s in a session of its own, each SDC 82 to 92 s. ``make handoff-check`` read every view back (10 passed, 0 failed)::

    handoff_check lef milkfish_tla: PASS
    handoff_check timing milkfish_tla slow func: setup WNS -71.0 ps, hold WNS -23.8 ps
    handoff_check timing milkfish_tla typical func: setup WNS 13.9 ps, hold WNS -37.8 ps
    handoff_check timing milkfish_tla fast func: setup WNS 65.8 ps, hold WNS -44.1 ps
    handoff_check timing milkfish_tla slow shift: setup WNS 502.0 ps, hold WNS -35.6 ps

The slow and fast figures equal the final stage's report of that database (-71.0 ps, -44.1 ps at FF). They are the misses that ``signoff/pending`` lists: the views are written from a top that is not signed off. The LEF keeps the 30 x 30 um keep-out free below M6 and carries the M8 and M9 supply, as the check reads it.

The top of run top_route_15 after its timing ECO
------------------------------------------------

``make handoff`` wrote both levels' views again, the partition's from bank_route_10 (commit 5dd434a) and the top's from the final database of top_route_15 after its timing ECO (commit ccc5442), beside the detailed route of top_route_16. The top's Liberty views took 218 to 239 s a session and its SDC 179 and 210 s; the partition's 76 to 83 s and 59 and 62 s. ``make handoff-check`` read every view back (10 passed, 0 failed)::

    read build/handoff/milkfish_tla/milkfish_tla.lef: milkfish_tla, class BLOCK, 272.754 x 387.450 um
    read VDD: POWER, 84 ports, 332 rects on M8 M9
    read signal pins by layer: M4 42 M7 1247 M6 3 M5 595
    read keep-out 242.754 357.450 272.754 387.450 on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5
    handoff_check timing milkfish_bank slow func: setup WNS 48.3 ps, hold WNS 15.7 ps
    handoff_check timing milkfish_bank fast func: setup WNS 214.1 ps, hold WNS 6.4 ps
    handoff_check timing milkfish_tla slow func: setup WNS -69.3 ps, hold WNS 15.1 ps
    handoff_check timing milkfish_tla typical func: setup WNS 94.3 ps, hold WNS 11.5 ps
    handoff_check timing milkfish_tla fast func: setup WNS 128.2 ps, hold WNS 5.1 ps
    handoff_check timing milkfish_tla slow shift: setup WNS 345.7 ps, hold WNS 15.1 ps

The partition reads as in its sign-off (+48.3 ps at SS, +6.4 ps hold at FF), and the top as its final stage (-69.3 ps at SS, +5.1 ps hold at FF). The top's setup miss is the one that ``signoff/pending`` lists, so these views come from a top that is not signed off. The points under "What was not checked" above hold for these views too.
