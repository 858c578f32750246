Run top_route_12: the far partitions' signals cross the near partitions on M7
==============================================================================

This run takes the global placement of ``top_route_11`` (the same as ``top_route_9``'s) and runs it again from the place stage with the flow of commit e0acdb0 and the fixes after it (branch ``run12``). Placement and the clock trees ran at 4 threads beside other runs, the global route stage at 8. Figures are from the stage logs under the run's build folder.

Cause read from top_route_11
----------------------------

The worst setup paths of top_route_11 (-51.1 ps in sign-off) run from the band's fill queue to the far partitions' fill inputs. On the global route stage's database the net into ``u_bank3/fill_data[162]`` runs from its repeater ``wire19447`` at (128.3, 220.6) um in the column channel 74 um down that channel on M3, then along the row channel on M2 and M4 (30 and 86 um) to the pin buffers of ``u_bank2`` and ``u_bank3``: 248.8 ps in its last two legs. The repeaters of every net between the band and the far partitions stand in the column channel, because it holds the only rows between the band and the row channel, and the router takes M2 and M3 there.

Change
------

``flow/top/partition_buffers.tcl`` (``far_buffer_pairs``, called by the place stage before electrical repair): each signal between the band and ``u_bank2`` or ``u_bank3`` gets a buffer in the band's lowest rows straight above the far partition's pin and one just outside the far partition's north edge at the pin; the one that drives the crossing is a ``BUFx12f`` (``TOP_FAR_LAUNCH_BUFFER``), the other a ``BUFx4`` (``TOP_FAR_LAND_BUFFER``, the partition's driving cell). Between them the net runs straight over ``u_bank0`` or ``u_bank1``, where only M6 and M7 are free. Nets from tie cells, clock nets, nets at a port and nets with a cell outside the band are left alone; another partition's pin on the same net keeps its connection, and a far one gets its own pair. The cells are made in the database and legalized by the stage's detailed placement. The pin buffers of the global route stage are made the same way now, since ``insert_buffer`` legalizes each one at once (35 minutes for 1,881 in top_route_11).

Two script faults were met and fixed on the way: the pairs first carried dont_touch, which barred repair from buffering ahead of them (RSZ-3006, ODB-0369 when set before the connection); and repair after pin buffers made in the database read an estimate made before them (EST-0104), so their nets are now routed and the estimate made again first.

Trial
-----

On top_route_11's global placement, the place stage with the pairs and one global route of its result (ideal clocks, 2 to 3 threads), against the same route of top_route_11's placed database:

.. list-table::
   :header-rows: 1

   * - Figure (one global route, ideal clocks)
     - top_route_11's placement
     - with the pairs
   * - Signals with a pair, left alone
     - (none)
     - 1,615, 65
   * - Buffers inserted by electrical repair at placement
     - 10,577 in 2,359 nets
     - 9,280 in 1,831 nets, beside the 3,230 of the pairs
   * - SS setup after placement (placement estimate)
     - -24.5 ps, TNS -257.6 ps
     - -23.2 ps, TNS -203.4 ps
   * - Overflow
     - 0
     - 0
   * - SS setup on the routed estimate
     - -151.9 ps, TNS -10,924.5 ps
     - -108.4 ps, TNS -7,114.7 ps
   * - Far partitions' inputs, mean slew (both clock pins included, which the ideal clock puts at 30 ns)
     - 261.5 ps; 640 over 200 ps, 74 over 300 ps
     - 83.0 ps; 20 over 200 ps, 5 over 300 ps
   * - Near partitions' inputs, mean slew (same)
     - 171.8 ps; 96 over 200 ps
     - 114.9 ps; 155 over 200 ps
   * - Guide length of the far partitions' nets on M2, M3, M4, M5, M6, M7 (um)
     - 18,891; 26,672; 13,837; 16,663; 9,403; 156,033
     - 6,057; 9,533; 4,204; 5,348; 11,231; 232,982

Placement, clock trees and global route
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_11
     - top_route_12
   * - Place stage
     - 631 s at 8 threads
     - 558 s at 4 threads
   * - After repair at the tree stage, SS setup
     - -32.5 ps, TNS -5,383.8 ps
     - -34.2 ps, TNS -2,752.9 ps
   * - After repair at the tree stage, hold (SS, FF)
     - +15.6 ps, +11.0 ps
     - +15.5 ps, +10.0 ps
   * - Strip median against the mean, tree estimate
     - 11.7 ps after
     - 11.1 ps after
   * - Partition inputs buffered at the pin (u_bank0 to u_bank3)
     - 402, 400, 541, 538
     - 66, 149, 28, 49 (first attempt of the stage)

The first attempt of the global route stage (4 threads) stopped with EST-0104 after the pin buffers. Before it stopped it read, on the routed estimate: -76.3 ps at SS before repair (top_route_11: -73.0 ps), +10.0 ps after setup repair, and -139.4 ps after hold repair on the placement estimate (top_route_11: -73.4 ps).

The second attempt (8 threads), with the pin buffers' nets routed and the estimate made again before repair, read -137.8 ps at SS after hold repair, made 288 pin buffers (66, 148, 25, 49), read -173.6 ps on the routed estimate after them, and stopped with EST-0104 again in the electrical repair that follows. The pin buffers of the global route stage are therefore made by ``insert_buffer`` again, as in top_route_11, where that stage ran to its end (commit 124dbaa); with the pairs there are about 290 of them, against 1,881.

Global route (third attempt) and detailed route
-----------------------------------------------

The third attempt of the global route stage (commit 124dbaa, 8 threads, 1,329 s) ran to its end. The pin buffers are made by ``insert_buffer`` again; with the pairs, 290 partition inputs were over 100 ps on the routed estimate (67, 147, 27 and 49 on ``u_bank0`` to ``u_bank3``) against 1,881 in top_route_11.

.. list-table::
   :header-rows: 1

   * - Global route stage, routed estimate
     - top_route_11
     - top_route_12
   * - Overflow, first and second route
     - 0, 0
     - 0, 0
   * - SS setup before repair
     - -73.0 ps, TNS -12,690.5 ps
     - -76.3 ps, TNS -12,260.5 ps
   * - SS setup after setup repair
     - +10.1 ps
     - +10.0 ps
   * - SS setup after hold repair (placement estimate) and the second route
     - -73.4 ps, TNS -20,328.4 ps
     - -139.8 ps, TNS -31,955.4 ps
   * - Partition inputs buffered at the pin
     - 1,881
     - 290
   * - SS setup at the end of the stage
     - -31.9 ps, TNS -485.7 ps
     - **-21.7 ps, TNS -78.0 ps**
   * - Hold at the end of the stage, SS and FF
     - +2.2 ps, -6.9 ps
     - -2.5 ps, -11.2 ps
   * - Pins over the slew limit at the end of the stage
     - (not counted)
     - 73, worst 342.3 ps at ``pinbuf_733647/A``

The worst path at the end of the stage, -21.7 ps, runs from the fill queue's select register ``u_memside.u_fill.fill_entry[0]`` to ``u_bank2/fill_data[184]``: nine repeaters on the select's fanout tree, the data mux, six ``BUFx6f`` repeaters in the band, then the pair (36.0 ps at the ``BUFx12f`` in the band, 134.0 ps across ``u_bank0`` to the ``BUFx4`` at the pin). The register is clocked at 531.3 ps behind the fill queue's clock gate, about 50 ps after the band's other registers, while its own inputs have 626 ps of setup slack (placement estimate). The next one, -10.9 ps, is the other select register to ``u_bank3``; the rest are within 5 ps (``m_axi_wready`` into the W slice, the walk's ``run_tile`` into the directory).

The worst path after hold repair, -139.8 ps, runs from the crossbar's ``u_front.u_xbar.side[2]`` through a hold delay cell (``HB4xp67``, 124.1 ps) that the repair put on the trunk of that select's fanout tree, ahead of its repeaters, to the read buffer's output registers; the last setup repair takes it out of the worst paths again.

A trial of the stage on the same tree (4 threads, 1,626 s, not kept) gave the hold repair on the placement estimate a setup margin of 50 ps, the difference between the tree stage's estimate and the route before repair, and repaired the rest of hold on the routed estimate inside the incremental route. The margin changed nothing (1,144 delay cells against 1,142, -137.5 ps after them), the routed hold repair found 232 endpoints and added 75 cells (hold +15.0 ps at FF after it), and the last setup repair then ended at -62.0 ps at SS (the fill selects into ``u_bank3`` and ``u_bank1``) with hold at -11.3 ps at FF. The stage was left as it is.

The detailed route (12 threads, 4,685 s) stopped at its twentieth iteration with 5 markers: 43,368, 8,238, 5,820, 1,147, 764, 535, 375, 356, 294, 182, 93, 82, 41, 41, 11, 11, 5, 5, 5, 5 (top_route_11: none after seventeen). All five lie within 4 um of (135.8, 291) um, at the band's foot over the column channel's mouth (three shorts on M2, a short and a spacing miss against VDD on M4), among 150 cells in 8 x 10 um, nearly all repeaters (83 ``BUFx6f``, 26 ``BUFx12f``, 20 ``BUFx4``, 9 ``BUFx16f``).

Timing ECO and final database
-----------------------------

The timing ECO (``flow/top/eco_timing.tcl``, hold mode, 12 threads) ran three times on the routed database. Its extraction read -45.2 ps at SS (TNS -537.4 ps) and -10.2 ps of hold at FF before repair.

- First, with useful-skew moves added in front of the hold repair (``flow/top/clock_skew.tcl``, commit 6a19b75 on): four registers that launch failing setup paths and have slack at their inputs moved up their own clock path, the fill queue's selects ``u_memside.u_fill.fill_entry[0]`` and ``[1]`` 53.1 and 53.0 ps earlier onto their gate's output net, ``u_front.u_xbar.wb_bank[5]`` 53.8 ps onto ``clknet_3_5_0_core_clk_regs`` and ``u_memside.u_fill.queue_read`` 60.2 ps onto ``clknet_3_4_0_core_clk_regs``; no port register was over 40 ps after the mean. Setup read -24.9 ps after the moves. Hold repair at the flow's margin of 15 ps added 1,090 delay cells (``HB4xp67``) for a worst miss of -11.9 ps, and the incremental global route of their 2,182 nets stopped with GRT-0116 (congestion).
- Second, with the route allowed to end congested and the signal nets of the 1,124 cells beside the new ones routed again too (4,935 nets): the detailed route stopped first with DRT-1231 (``u_front.u_read_ctx.u_walk.rq_entry[170]_reg/SE`` without access point, a register that the repair had not touched); with that net's wires removed it ran again, read 14,563 violations after its first iteration and stayed at 5,647 from the fifth to the twelfth. It was stopped.
- Third (commit fde1347), with the ECO's own hold margin of 5 ps, since the flow's extraction of top_route_11 read hold within 0.2 ps of sign-off (-17.0 against -17.2 ps at FF), a site of padding beside each new cell, and without the neighbours' reroute: 30 delay cells for 46 endpoints, hold +5.0 ps at FF on the repair's estimate, 63 nets and the 6 changed clock nets routed again. DRT-1231 came again on the same pin, before any neighbour could matter, so the access problem lies in the routed database itself; with that net's wires removed the route ran again and went from 328 violations to 153, where it stayed from the fourth iteration to the twentieth (2,748 s for the stage).

The router's 153 markers (77 shorts, 48 end-of-line keep-outs, 19 spacing, 5 end-of-line spacing, 4 cut spacing; 61 on M2, 61 on M3) lie along the band (y 280 to 345 um), at the west edge and in the strip; the nets named most often are ``clknet_3_4_0_core_clk_regs`` (27) and ``clknet_3_5_0_core_clk_regs`` (18), the register tree's inner nets that two of the moves changed, which the ECO routed again whole on a full database.

The final stage (fill, extraction, timing, 207 s) on the ECO's database reads:

.. list-table::
   :header-rows: 1

   * - Final database, flow's extraction
     - top_route_11 (detailed route)
     - top_route_12 (third ECO)
   * - SS setup
     - -51.1 ps, TNS -994.0 ps
     - -33.6 ps, TNS -406.7 ps
   * - Hold at SS, at FF
     - (not read), -17.0 ps
     - +5.4 ps, -20.6 ps
   * - Router's markers (sign-off's routing check)
     - 0 (passes)
     - 153 (5 rule misses, 1 short)
   * - Worst setup path
     - ``fill_entry[0]`` to ``u_bank3/fill_data[49]``
     - ``u_memport.u_w.in_ready_n`` to ``memside_wdata[140]``; the fill selects to ``u_bank2`` at -24.5 ps
   * - Worst hold path at FF
     - ``m_axi_wready`` into the W slice
     - ``u_memside.u_wb.w_data[1686]`` to ``memside_wdata[150]``

The fill paths gained 20.7 ps from the selects' move (-45.2 to -24.5 ps). The new worst paths, into and out of the ``memside_wdata`` registers, come from the clock of the registers below the two inner tree nets that the other moves changed and that the ECO routed again. The useful-skew moves are therefore off in the ECO by default (``TOP_ECO_SKEW``, commit 7984915): moves of that kind belong before the route, where the global and detailed routes lay the changed clock nets with the rest.

Result
------

Sign-off's checks on the final database (``signoff run signoff/milkfish_tla.toml --only size,structure,placement,grid,routing,power,ir,corners,parasitics,slack,clocks,electrical -j 11``; power and ir ran again with ``--only power,ir -j 3`` after the partition's sign-off report had been put in the run's build folder, which the first run lacked):

::

    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  placement    4 of 4 items passed, 71 s
    PASS  grid         7 of 7 items passed, 302 s
    PASS  parasitics   3 of 3 items passed, 500 s
    OPEN  electrical   7 of 13 items passed, 501 s
            fail slew/func/SS: 315 pins over; worst _71699_/A1 0.416 ns (at most 0.32), pinbuf_21433854/A 0.4154 ns (at most 0.32)
    FAIL  slack        36 of 42 items passed, 501 s
            fail output_setup/func/SS: -0.016698 ns (at least 0), u_bank3/scan_out[0] to scan_out[6]; 1 of 888 endpoints miss
            fail setup/func/SS: -0.033578 ns (at least 0), u_memport.u_w.in_ready_n_reg/QN to memside_wdata[140]_reg/D; 21 of 36088 endpoints miss
            fail hold/func/FF: -0.02058 ns (at least 0), u_memside.u_wb.w_data[1686]_reg/QN to memside_wdata[150]_reg/D; 90 of 36088 endpoints miss
    PASS  corners      11 of 11 items passed, 501 s
    FAIL  clocks       13 of 16 items passed, 1907 s
            fail slew/func/TT: 86.005 ps (at most 60), u_memside.u_fill.queue_read_reg/CLK; 1 of 16707 pins over
            fail port_skew/func/SS/core_clk: 0.050437 ns (at most 0.05), s_axi_rvalid_q_reg/CLK at 0.4155, mean 0.4659; 1 of 4554 port registers over
    PASS  power        4 of 4 items passed, 535 s
    PASS  ir           2 of 2 items passed, 850 s    (1.6527% on VDD, 1.3903% on VSS, at the descriptor macros)

The routing check (2,421 s) reads the five markers of the detailed route at the column channel's mouth, not the router's 153 after the ECO:

::

    FAIL  routing      4 of 7 items passed, 2421 s
            fail rules/Metal_Spacing/M3: 4 in .../routing/violations.txt: VSS and _06814_ at 135.784 288.900 um, VSS and net19747 at 135.729 289.956 um, VSS and net19747 at 135.784 289.980 um and 1 more
            fail rules/Short/M2: 1 in .../routing/violations.txt: net18761 and net19096 at 135.855 292.095 um
            fail shorts: 1 shorts: net18761 to net19096 on M2 at 135.855 292.095 um

The router's own report after the ECO (153) and sign-off's rule check therefore disagree; the partition showed the same kind of difference (the router's whole-block check counted 138 markers that sign-off did not list). The hotspot at (135.8, 290) um is where the detailed route itself stopped.

Flat timing (``make flat-timing``, 246 s a session) reads -85.6 ps at SS in func (TNS -1,212.7 ps, 62 endpoints) and -20.6 ps of hold at FF in func and shift (90 endpoints); shift setup and SS hold pass. At the partitions' boundary the worst inputs are the fill data, whose top side takes 787.0 to 851.0 ps against the 550 ps budget (132 to 155%) while the inside uses 149 to 269 ps of its 420: ``u_bank0`` +16.4 ps (``wr_data[255]``), ``u_bank1`` -36.1 ps, ``u_bank2`` -47.6 ps, ``u_bank3`` -85.6 ps (``fill_data``). The round trip to ``u_bank3`` takes 1,239.4 ps on its request and return legs (top_route_9: 1,302.8 ps).

A fourth ECO on the same routed database with the flow as it now stands (commit 8bb07a7: no useful-skew moves, 5 ps hold margin, padding) added 28 delay cells (hold +5.0 ps at FF and setup -45.2 ps at SS on its estimate) and routed 53 nets again. DRT-1231 came again on ``rq_entry[170]_reg/SE``; after the retry the router's count read 143, then 73 from its second iteration to its fourth. That run was stopped before its final stage, so it has no extraction and no sign-off. Both ECO routes after a retry stayed at a fixed count that sign-off's routing check did not see (153 against 5 on the third ECO), which points at the retry inside one session: the next form of the stage should clear the pin's net before its first detailed route rather than after a failed one.

What this run settles and what it leaves:

- The pairs work as meant: 290 pin buffers instead of 1,881, the global route's end at -21.7 ps against -31.9 ps, and the fill paths on the view at -45.2 ps before the ECO against -51.1 ps on top_route_11.
- The fill data's top side does not fit its budget in any placement, on the view or flat; useful skew on the selects gains about 50 ps and the rest is the broadcast to four partitions across the die.
- Useful skew belongs before the route: the ECO's reroute of tree nets on a full database left router markers, clock slew and clock shifts. It is off in the ECO by default.
- The detailed route's hotspot at the column channel's mouth (150 repeaters in 8 x 10 um, against VSS on M3) is the routing check's only miss.
- The hold ECO at a 5 ps margin is small (30 cells) and sign-off reads hold as the flow does, once the clock nets are not touched.

Picture
-------

.. image:: top_route_12.png

``runs/top_route_12.png`` was written by ``make runs/top_route.png`` (``flow/bank/route_picture.py``) from this run's ``final.def`` and copied under the run's name: the partitions' outlines and the top's M5 (green), M6 (orange) and M7 (red). M7 now covers the north partitions nearly whole, where the far partitions' signals cross between their buffer pairs.
