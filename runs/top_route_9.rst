Run top_route_9: the strip's selects as buffer trees, the strip's clock at the mean, correlated wires from placement on, grid fed at the partition rows
=================================================================================================================================================

This run takes the top of run ``top_route_8`` (same synthesis, same partition views of bank_route_7) from the floorplan again, with the changes of commit 0fc5e3a. Stages ran at 8 threads, the detailed route at 12. Figures are from the stage logs and reports under ``build/milkfish_tla`` and from probes on the databases; the probes' scripts were not committed.

Causes read from top_route_8
----------------------------

- **m_axi_wready (-148.4 ps in sign-off).** The timing-driven global placement leaves the buffers that it inserts. On the strip's select nets they stood in the column channel and in the band, up to 300 um north of the selects they drove (``place12219`` at y 305.4 um driving 15 selects at y 1 um), and repair then added a serial chain along that detour. With the correlated wire values at placement and a fanout limit of 32 alone, repair at placement still ended at -113.7 ps on that path.
- **The strip's clock (112 to 123 ps after the mean).** The strip's buffer hung on the root buffer's own net, whose wire the tree stage had estimated with the platform's values. A first attempt in this run, with clock wires repeated beyond 60 um before the strip's pins were joined, cut the strip's net up ahead of its own tree: the tree builder saw 88 sinks, the rest hung on chains of ``BUFx24`` with 150 loads each, and the strip spread from 535.2 to 836.1 ps. At 60 um the 330 um root also took seven repeaters and 260 ps; OpenROAD's own note puts the delay-optimal length at 186 um.
- **Clock slew at TT (112.8 ps).** The fill queue's leaf net ``clknet_2_2_0_u_memside.u_fill.g_entry[0].u_gate.gated_clk`` has 10 registers over 87 x 83 um behind one ``BUFx12``.
- **Drop (2.60% and 2.63%).** Sign-off's solver loads each partition at the middle row of its M5 supply pins. The north partitions' middle (y 220.995 um) lay 2.07 um along 0.12 um of M5 from the nearest M6 VDD strap, and that M5 made 1.8 of the 2.60% (each layer made ideal in turn in trial analyses on top_route_8's final database).
- **Routing.** The last 85 markers of top_route_8 lay just east of the band's foot blockage, over ``u_bank1``'s fill and read pins.

Changes
-------

- Place stage: the global placement's 5,591 buffers removed, port buffers, then a two-level tree on each net in the strip with more than 64 loads (leaves of 24 loads in x, ``BUFx6f`` leaves and a ``BUFx12f`` root, ``flow/top/strip_fanout.tcl``), then ``repair_design``; correlated M4 to M7 values from placement on.
- Clock trees: the strip's tree driven from the root buffer's input by a ``BUFx12`` of its own, clock wires repeated beyond 100 um once the branches hang on the root's net and before the strip's pins join theirs, and delay buffers ahead of the strip's root while its median is more than 10 ps ahead of the mean.
- Floorplan: the band's foot blockage reaches 45 um into ``u_bank1`` (20 before).
- Grid: M6 at a pitch of 5.504 um with a pair centred on each partition row's middle, and M8 every 6.25 um.

Placement and clock trees
-------------------------

The first place stage of this run kept the global placement's buffers and ended at -120.1 ps on the ``m_axi_wready`` path; with them removed and the trees built (eight nets: the R slice's skid select with 520 loads and its ``m_axi_rready_q`` with 520, the W slice's selects with 512, 260 and 258, and four more), repair at placement, on the correlated values, ends at::

    strip_fanout: _39040_, 512 loads from 92.0 to 156.0 um, 22 leaf buffers
    strip_fanout: m_axi_rready_q, 520 loads from 46.0 to 204.0 um, 22 leaf buffers
    placed: worst slack max -24.3, worst slack min 13.2, tns max -267.0

The worst endpoints at placement are the south partitions' ``fill_data`` pins (-24.3 ps) and the writeback planner; no strip path is among them. In a trial of the place stage in which the strip's output buffers had joined the trees, the slices' valid and ready outputs missed by up to 204.8 ps, so the port buffers stay on the register's own net.

The strip's tree, after the clock wires were repeated and before repair::

    cts: strip delay buffers 0, registers' mean arrival 507.6 ps, strip 480.6 to 533.1 ps, median 519.7 ps
    cts: band core_clk registers 15374, arrival 242.6 to 587.7 ps, median 506.6 ps
    cts: after repair, slow: setup WNS -32.9 ps, TNS -3921.7 ps, hold WNS 15.6 ps
    cts: after repair, fast: setup WNS 124.1 ps, TNS 0.0 ps, hold WNS 11.6 ps
    cts: 1593 s

No delay buffer was needed: the strip's median stands 12.1 ps after the mean (top_route_8: 41 ps after it with two delay cells, on the platform's values). The clock wires took 24 repeaters on 15 nets in the register trees and 3 on the strip's root.

Global route
------------

::

    global_route: after the tree, uncut: total wire overflow 0
    global_route: before repair, slow: setup WNS -68.1 ps, TNS -10086.2 ps, hold WNS -1.6 ps
    global_route: after setup repair, routed estimate, slow: setup WNS 10.4 ps, TNS 0.0 ps, hold WNS -1.6 ps
    global_route: after hold repair, routed estimate, slow: setup WNS -90.3 ps, TNS -22761.8 ps, hold WNS 9.4 ps
    global_route: after repair, routed estimate, slow: setup WNS -14.7 ps, TNS -51.0 ps, hold WNS 0.3 ps
    global_route: after repair, routed estimate, fast: setup WNS 123.7 ps, TNS 0.0 ps, hold WNS -9.1 ps
    global_route: 1584 s

Before repair the routed estimate reads -68.1 ps where top_route_8 read -145.0 ps on the same values. The worst endpoints after repair are in the write walk (``gen_valid`` to ``run_beats``, -14.7 ps), a tag clock gate's enable (-10.7 ps) and the B slice's output registers (-8.6 ps). The routed estimate leaves 81 pins over the slew limit, up to 760 ps at ``wire21467/A``, since electrical repair in this stage runs on the placement estimate; the timing ECO stage now starts with electrical repair on the extracted wires.

Detailed route
--------------

Twenty iterations at 12 threads, 7,738 s. The router's counts::

    38203 7449 6110 1751 1212 992 803 659 539 346 138 131 127 73 64 64 15 15 14 14 14

The count after ten iterations (138) is above top_route_8's 95, but the later iterations brought it to 14, where top_route_8's eleventh iteration had left 63. All 14 markers lie at the band's foot over the column channel's mouth, x 129.9 to 141.2 um and y 292.4 to 302.9 um, on M2 to M4; none at the blockage's east end or at the north edge.

Final database
--------------

The marker ECO and the timing ECO stages were not run. As for top_route_8, the final database was made from the routed one with ``make --eval 'trial-final: ; $(call top_stage,flow/common/finish.tcl,$(TOP_TWO_CORNERS) FINISH_STAGE=routed)' trial-final`` (201 s), and the GDS with ``make -o build/milkfish_tla/final.def build/milkfish_tla/final.gds`` (36 s), so both carry the router's 14 markers. ``runs/top_route.png`` is from that ``final.def``. Extracted at both corners (the stage's own report)::

    finish: extracted, slow: setup WNS -71.0 ps, TNS -1131.4 ps, hold WNS -23.8 ps
    finish: extracted, fast: setup WNS 65.8 ps, TNS 0.0 ps, hold WNS -44.1 ps

The estimate of the final global route (-14.7 ps) lies 56 ps from the extraction, against 26.7 ps in top_route_8. The worst setup paths are the W slice's outputs: ``u_memport.u_w.out_data_n[111]`` to ``m_axi_wdata[110]`` goes through five repeaters (about 210 ps) and the port's ``BUFx2`` output buffer, which takes 168.5 ps, and the register is clocked at 535.0 ps against 494.5 ps at the reference register of the port's budget. The B slice's ``out_valid_n`` to its output registers reads -46.9 ps. Hold at FF misses on ``m_axi_arready`` into the AR slice (-44.1 ps). The stage's electrical report lists 334 pins over their limits, the worst ``wire21467/A`` at 890 ps, the long wires that the global route stage's electrical repair left on its placement estimate.

Sign-off checks
---------------

``signoff run signoff/milkfish_tla.toml -j 13 --only placement,grid,routing,power,ir,parasitics,corners,slack,clocks,electrical,structure,size --out ...`` on that final database (36 minutes), so no sign-off::

    PASS  size, structure, placement, grid, parasitics, corners
    PASS  power        214.88 mW
    FAIL  ir           2 of 3 items passed: the drop meets 2%, and only the stale pending row fails
    OPEN  slack        setup -46.2 ps (u_memport.u_b.out_valid_n to out_data_n[1], 52 endpoints),
                       output setup -69.8 ps (m_axi_wdata[110], 10 of 888), hold -44.8 ps at FF (m_axi_arready, 86 endpoints)
    OPEN  electrical   slew up to 0.890 ns at wire21467/A, 334 pins over at SS, 34 at TT, 15 at FF
    OPEN  clocks       port skew 68.5 ps at SS and 52.4 ps at TT against 50 (FF passes), 123 of 4,554 port registers,
                       worst u_front.u_ar_queue.entry[26] in the band; clock slew 84.6 ps at TT on 3 fill queue pins
    OPEN  routing      14 rule misses (6 shorts), the router's markers at the channel's mouth

The drop is 1.65% on VDD at the descriptor macro ``g_word[0]`` and 1.39% on VSS at ``g_word[1]``, the figures of the trial analyses; the partitions no longer hold the worst node. The ir row of ``signoff/pending`` is removed, so the check passes on the next run. Not run: drc, lvs, rtl, equiv, gatesim, crossings, the function groups, flat timing, the top's scan shift and target check, the hand-off views.

.. list-table::
   :header-rows: 1

   * - Item
     - top_route_8
     - top_route_9
   * - Setup at SS, final global route estimate
     - -122.4 ps
     - -14.7 ps
   * - Setup at SS, sign-off
     - -148.4 ps (106 endpoints)
     - -46.2 ps (52)
   * - Output setup at SS, sign-off
     - -124.8 ps (34)
     - -69.8 ps (10)
   * - Hold at FF, sign-off
     - -67.0 ps (826)
     - -44.8 ps (86)
   * - Slew, sign-off at SS
     - 0.453 ns, 846 pins
     - 0.890 ns, 334 pins
   * - Port skew at SS
     - 123.2 ps, 870 registers
     - 68.5 ps, 123 registers
   * - Clock slew at TT
     - 112.8 ps, 9 pins
     - 84.6 ps, 3 pins
   * - Static drop, VDD and VSS
     - 2.60%, 2.63%
     - 1.65%, 1.39%
   * - Router markers, sign-off rule misses
     - 95, 95 (ten iterations)
     - 14, 14 (twenty iterations)
   * - Power (workload)
     - 210.4 mW
     - 214.88 mW

Next
----

- The timing ECO stage on this routed database: electrical repair on the extracted wires (the repeater chains down the column channel), hold on the AR slice's inputs, setup on the B slice and the W slice's output buffers. It has not yet run through on any routed top.
- Port skew: with the strip at the mean, the latest port registers are the band's AR queue entries behind their clock gates, 68 ps after the mean at SS; the band's gated branches need the same balance against the mean.
- The marker ECO on the 14 markers at the channel's mouth.
- Clock slew on three fill queue pins: a shorter length limit on the gated leaves alone.
