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
