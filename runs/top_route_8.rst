Run top_route_8: north pins spread, the band's foot kept free, wire estimates correlated with extraction
======================================================================================================

This run takes the top of run ``top_route_7d`` (same synthesis, same partition views of bank_route_7) from the floorplan again, with the changes of commit 36f1c45. Stages ran at 8 threads, the detailed route at 12. Figures are from the stage logs and reports under ``build/milkfish_tla`` and from probes on the databases of ``top_route_7d``; the probes' scripts were not committed.

Causes read from top_route_7d
-----------------------------

- **North edge (222 markers).** ``place_pins`` had put each pin beside its placed cells, inside its lane's span. Lane 3's data pins of the low half were packed 11 to the micron on M5 in x 103 to 114 um, against 4.75 on average, next to the control pins, and the cells in the band's top 10 um stood at 66 to 81% of their area in x 100 to 120 um (45 to 60% elsewhere). The markers lay within 8 um of the edge on M2 to M4.
- **The band's foot (273 markers between x 120 and 180 um).** The north partitions' signal pins are all on M3, at up to 51 pins in 5 um (``u_bank1`` at x 140 to 145 um, its control and fill pins next to the column channel at x 130 to 150 um). The band's cells there stood at 30 to 50%, and the south partitions' nets come up the channel at x 121 to 131 um.
- **Extracted timing.** The routed database of top_route_7d, extracted with the kit's RCX rules, read -215.0 ps at SS (TNS -35.1 ns) and -78.0 ps of hold at FF, where its global route stage's estimate had read +4.2 ps and -4.1 ps. The worst path ran from the W slice's ``in_ready_n`` register in the strip (clocked at 548.4 ps) to ``memside_wdata[152]`` in the band (clocked at 358.1 ps); one of its nets, 124.4 um of M7 behind a ``BUFx3``, took 184.9 ps. The strip's root net, 208.3 um of M7, took 161.3 ps to ``strip_clkbuf`` where the tree stage had estimated 83.9 ps.

Correlation of the wire values
------------------------------

On that routed database, 631 of a random 20,000 signal nets have at least 85% of their length on one layer and 20 um or more of wire. Their extracted totals per um of routed wire (vias and pin segments included), against the platform's values:

::

    layer  nets  C fF/um (platform)  R ohm/um (platform)
    M2       15  0.181 (0.185)       37.6 (46.2)
    M3      156  0.153 (0.154)       36.0 (36.3)
    M4       51  0.191 (0.189)       24.9 (20.3)
    M5       26  0.189 (0.172)       21.6 (19.3)
    M6       56  0.224 (0.176)       17.5 (11.9)
    M7      327  0.194 (0.147)       15.1 (12.5)

``flow/top/layer_rc.tcl`` carries the values of M4 to M7 into the global route stage. The stages before it (placement, the clock trees and their repair) still use the platform's values in this run.

Changes
-------

- North pins placed evenly within their spans, on M5 and M7 in turn, and fixed (``flow/top/pins.tcl``); the control span is 12 um each side of the channel (6 um before).
- A soft blockage over the band's lowest 8 um from x 106.0 to 151.0 um (``flow/top/floorplan.tcl``).
- Delay cells ahead of the strip's root until its median arrival is 30 ps after the mean of all ``core_clk`` registers (``flow/top/cts.tcl``).
- Correlated wire values at global route; the incremental route started before the last setup repair.
- Up to twenty detailed route iterations (ten before).

Placement and clock trees
-------------------------

::

    global_place: 1201 slice registers moved to the strip, 0 of them to its centre, with 3014 cells of their load selects
    placed: worst slack max -19.0, worst slack min 12.8, tns max -168.0 (13 endpoints, all m_axi_wready to the W slice)

On the placed database the band's top 10 um stand at 37 to 54% in x 100 to 120 um, and the band's lowest 10 um at 0 to 29% in x 100 to 150 um.

The tree stage ran twice. Without the delay cells the strip came out 8 ps before the band's median::

    cts: band core_clk registers 15374, arrival 204.8 to 503.0 ps, median 454.6 ps
    cts: strip core_clk registers 1201, arrival 408.1 to 450.9 ps, median 447.0 ps
    cts: after repair, slow: setup WNS -70.8 ps, TNS -1164.5 ps, hold WNS 15.2 ps

With them (two ``BUFx4``)::

    cts: strip delay buffers 2, registers' mean arrival 456.6 ps, strip median 497.6 ps
    cts: after repair, slow: setup WNS -31.7 ps, TNS -1013.8 ps, hold WNS 15.2 ps
    cts: after repair, fast: setup WNS 109.0 ps, TNS 0.0 ps, hold WNS 12.0 ps
    cts: 642 s

The lead was measured on the tree stage's estimate (M6 at the platform's values). On the global route's estimate with the correlated values the strip's root net reads 108.1 ps to the first delay cell, and the worst capture register in the strip is clocked 6 ps after the band's reference register, not 44.

Global route
------------

::

    global_route: after the tree, uncut: total wire overflow 0
    global_route: before repair, slow: setup WNS -145.0 ps, TNS -17612.0 ps, hold WNS 11.3 ps
    global_route: after setup repair, routed estimate, slow: setup WNS -75.0 ps, TNS -889.1 ps, hold WNS 11.3 ps
    [INFO RSZ-0032] Inserted 1209 hold buffers.
    global_route: repaired netlist: total wire overflow 0
    global_route: after hold repair, routed estimate, slow: setup WNS -183.4 ps, TNS -50016.1 ps, hold WNS 11.3 ps
    global_route: after repair, routed estimate, slow: setup WNS -122.4 ps, TNS -1955.9 ps, hold WNS 11.0 ps
    global_route: after repair, routed estimate, fast: setup WNS 41.9 ps, TNS 0.0 ps, hold WNS -17.9 ps
    global_route: 1619 s

With the correlated values the estimate now shows what the extraction of top_route_7d showed, and repair does not close it. Every failing path of the report runs from ``m_axi_wready`` to the W slice's output registers: the ready enters the skid logic, and its select reaches about 290 registers' muxes along the strip through a serial chain that repair built of nine buffers (``place11826``, ``rebuffer24400``, ... ``rebuffer18016``, 149.2 ps in the last), 513 ps from the port to the register's D. The detailed route was started at -122.4 ps to judge the routing changes, against the rule of starting at about -20 ps, since the next fix of this path is in the slice itself (see below).

Detailed route
--------------

::

    33626 5091 3691 609 375 271 183 152 116 95 63

after iterations 0 to 10 (top_route_7d: 38971 ... 1005 560). Iterations 0 to 9 took about 40 minutes at 12 threads; iteration 10 took 30 min 37 s, nearly all on one thread (CPU time 30 min 41 s), and the eleventh had reached 55 at 80% when the run was stopped, since twenty iterations at that pace would have taken several more hours. The stage was then run again with ``make top-detail-route TOP_DETAIL_ROUTE_ITERATIONS=9`` (iterations 0 to 9, the same 12 threads), which repeated the same counts to 95, and its database is the one finished below. The committed setting stays at twenty. Its last report holds 85 markers (the router counts 95): 39 end-of-line keep-out, 33 shorts, 8 end-of-line spacing and 5 cut spacing, on M2 (49), M3 (20), M4 (11), V3 (4) and V4 (1), all in x 150 to 170 um and y 280 to 300 um, at the band's foot above ``u_bank1``'s pins. The north edge has no marker left. Of the 49 markers of the tenth iteration's report, all lie at the band's foot in x 130 to 170 um and y 290 to 300 um, 48 of them east of x 150 um, just east of the new soft blockage (which ends at x 151.0 um), over ``u_bank1``'s fill and read data pins.

Final database and GDS
----------------------

The marker ECO and the timing ECO stages were not run. The final database was made from the routed one with ``make --eval 'trial-final: ; $(call top_stage,flow/common/finish.tcl,$(TOP_TWO_CORNERS) FINISH_STAGE=routed)' trial-final`` (162 s), and the GDS with ``make -o build/milkfish_tla/final.def build/milkfish_tla/final.gds`` (31 s), so both carry the router's markers. The picture ``runs/top_route.png`` is from that ``final.def``. Extracted at both corners (the stage's own report)::

    finish: extracted, slow: setup WNS -149.1 ps, TNS -5671.0 ps, hold WNS -15.5 ps
    finish: extracted, fast: setup WNS -14.1 ps, TNS -19.2 ps, hold WNS -67.6 ps

- Setup: the worst paths are those of the global route's report, ``m_axi_wready`` to ``u_memport.u_w.out_data_n[109]`` and its neighbours, 26.7 ps worse than the estimate there (top_route_7d: 219.2 ps worse on another path).
- Hold at FF: ``m_axi_rdata[151]`` to ``u_memport.u_r.out_data_n[154]`` at -67.6 ps, and more of the R slice's inputs. The port's minimum input delay counts from the mean arrival of all registers, and the strip's registers are clocked later than that by the delay cells' lead and more, so each input that goes straight to a slice register needs that much hold delay.
- Electrical: 930 violations in the stage's report, the worst 475.5 ps of slew against 320 ps at ``_71774_/B2``.
- Area: 76,753 um2 of cells, 78% of the core's rows.

Sign-off checks
---------------

``signoff run signoff/milkfish_tla.toml -j 13 --only placement,grid,routing,power,ir,parasitics,corners,slack,clocks,electrical,structure,size --out ...`` on that final database, so no sign-off. Power and ir stopped at first because the partition's sign-off report was not at ``build/signoff/milkfish_bank/report.json``; the report of the partition's whole run at commit 1a7a426 (SIGNOFF PASS) was copied there and ``--only power,ir`` run again at 4 jobs::

    PASS   size, structure, placement, grid, parasitics, corners, power (210.4 mW)
    OPEN   slack        setup/func/SS -148.4 ps, m_axi_wready to u_memport.u_w.out_data_n[109], 106 of 36,088 endpoints;
                        output_setup/func/SS -124.8 ps, u_memport.u_w.out_data_n[117] to m_axi_wdata[116], 34 of 888;
                        hold/func/FF -67.0 ps, m_axi_rdata[151] to u_memport.u_r.out_data_n[154], 826 endpoints
    OPEN   electrical   slew up to 0.4755 ns against 0.32, worst _71774_/B2, 693 to 846 pins by corner
    OPEN   ir           2.60% on VDD, 2.63% on VSS (at most 2%), over u_bank1 at (190.9, 221.0) um
    FAIL   clocks       port_skew 123.2 ps at SS (at most 50): 870 of 4,555 port registers, all in the slices,
                        more than 50 ps after the mean arrival; slew 112.8 ps at TT (at most 60) on 9 pins,
                        u_memside.u_fill.queue_data[152]_reg/CLK

The routing check (1,758 s) left the item open: 95 rule misses, 4 of 18 items passed, all between x 157 and 163 um and y 289 and 300 um, the router's own markers (24 M2 shorts, 21 M2 and 12 M3 end-of-line keep-out, 8 M3 spacing, cut spacing on V3 and V4, among others). The first run's verdict line reads ``SIGNOFF FAIL milkfish_tla (not signed off): 6 passed; failed: power, ir, clocks; open: routing, slack, electrical``, power and ir failing there only for the missing partition report. Not run: drc, lvs, rtl, equiv, gatesim, crossings, the function and project groups.

The clocks check binds the strip: registers at ports must be clocked within 50 ps of the mean arrival, so the lead of commit 36f1c45 is the wrong remedy for the ``m_axi_wready`` path, and the strip's tree, with its 208 um root wire and delay cells, stands 112 to 123 ps after the mean. The same lead costs the W slice's outputs and the R slice's input hold. The drop no longer peaks at the descriptor macros (top_route_4: 7.37%, there) but over ``u_bank1``.

Open after this run
-------------------

- The strip's clock within 50 ps of the mean: no delay cells (taken out again in commit 07c6af8), and a root wire driven and measured with the correlated values.

- The ``m_axi_wready`` path. The W slice's output registers load when the port takes a beat, so the ready is in the D cone of every output register. A slice whose output registers load through a clock gate enabled by the ready would leave the ready one gate's enable to reach; that is an RTL change to ``mf_axi_slice`` with this record as its reason, and it is not made here.
- The correlated values in the tree stage as well.
- The drop over the partitions: 2.60% on VDD against 2%.
- The band's foot east of x 151 um.
- 80 of the north pins stand within 24 nm in x of an M5 or M7 supply strap of their layer, whose ends stop 0.32 um short of the pins (found on the power database after the run started). place_pins keeps pins off such tracks and place_pin does not; the router's report shows no marker at the north edge, but the next run should keep the pins off the straps' columns.
- The timing ECO stage on the routed and extracted database. Tried on the routed database of top_route_7d, it stopped in repair with RSZ-0074 on a net whose guides reached one of its three pins, also after its estimate for changed nets was taken from placement.
