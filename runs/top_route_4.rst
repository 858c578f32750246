top_route_4: the top with resistance-aware routing and electrical repair after hold repair
=========================================================================================

This run took the top from its power grid to GDS on commit 3979a11, with the partition's views of run ``bank_route_6``. Its inputs differ from those of ``top_route_3`` in the power grid (M6 and M7 straps that end at the core's edge, commit 3fac784), the repair order after the tree and at global route, resistance-aware global routing, a detailed route of six iterations, and an ECO stage that routes with the top's own pin access. Stages ran at 8 threads, detailed routing and the ECO at 12. Figures are from the stage logs under ``build/milkfish_tla/logs``.

Diagnosis of top_route_3
------------------------

The extracted route of ``top_route_3`` missed setup at SS by 236.1 ps, with 1,096 pins over their slew or capacitance limits, where the flow's own report at global route had read -99.1 ps on the placement estimate. On its final database:

- The long nets between the band and the memory port ran on M2 and M3. For example the net into ``place12138/A`` had 196.0 um of M3 and 57.6 um of M2, 8.2 kOhm and 54 fF after extraction, and 0.77 ns of slew at the pin; the route guide of the detailed-route stage already held the 195 um vertical run on M3. FastRoute assigns layers from the lowest up unless told the wires' resistance.
- Hold repair after the tree had inserted 5,193 of the final 5,897 delay cells, 785 of them driven straight from a port. On ``m_axi_rdata[76]`` the port drove 27 fF of wire to an ``HB4xp67``, which drove 29 fF more at 0.57 ns of slew (297 ps at SS), and the next buffer took 142 ps on that slew. Electrical repair ran before hold repair at both stages, never after it.
- The report after repair at global route read the placement estimate (``set_wire_rc`` on M6), not the routed wires.

Fixes
-----

- FastRoute runs with ``-resistance_aware`` at global route and again in the detailed-route stage, which now loads the SDC first so that the router reads the timing. On the tree database of ``top_route_3``, the routed estimate before repair went from -142.1 ps to -60.4 ps at SS (TNS -34.2 ns to -14.8 ns) and hold at FF from -25.1 ps to +11.9 ps, for 563 s of routing in place of 137 s (trial runs of the global route alone on that database, 4 threads each).
- After the tree and at global route, repair runs electrical, setup, hold, electrical again and hold again. The HB delay cells are free for hold repair alone. In the first start of this run they were free throughout, as before, and the setup repair after the tree ended at -200.6 ps with an ``HB3xp67_ASAP7_75t_SL`` in the ``m_axi_wready`` path, from -66.8 ps in its previous pass; that start was stopped at global route and the tree stage run again with the fix.
- At global route the legalization after repair runs inside an incremental global route, and the reports read the routed estimate.
- The ECO stage runs the partition's script with the top's pin access: the partition routes with vias in M1 pins, the top does not, and in ``top_route_3`` that difference stopped the ECO three times with DRT-1231.

Tree and global route
---------------------

::

    cts: 15373 core_clk registers, arrival 219.0 to 501.7 ps, median 445.2 ps
    cts: before repair, slow: setup WNS -69.9 ps, TNS -14450.1 ps, hold WNS -95.0 ps
    cts: after repair, slow: setup WNS -47.3 ps, TNS -9403.3 ps, hold WNS 20.0 ps
    cts: after repair, fast: setup WNS 126.6 ps, TNS 0.0 ps, hold WNS 12.7 ps
    global_route: after the tree: total wire overflow 0
    global_route: before repair, slow: setup WNS -62.7 ps, TNS -10743.8 ps, hold WNS 21.3 ps
    global_route: before repair, fast: setup WNS 92.8 ps, TNS 0.0 ps, hold WNS 10.3 ps
    global_route: after repair, routed estimate, slow: setup WNS -32.8 ps, TNS -2661.8 ps, hold WNS 21.3 ps
    global_route: after repair, routed estimate, fast: setup WNS 110.6 ps, TNS 0.0 ps, hold WNS 10.3 ps

Hold repair after the tree inserted 3,347 delay cells (5,193 in ``top_route_3``) and 223 at global route. The worst setup paths at global route run from ``m_axi_wready`` to the write data registers (``u_memside.u_wb.wdata_inverted``), as in every earlier run; the global-route report lists 24 pins over their electrical limits. The tree stage took 1,781 s and global route with repair 2,152 s.

A timing ECO tried beside this run
----------------------------------

A timing ECO stage was tried on the routed database of ``top_route_3``, at 3 threads beside this run: extraction, electrical, setup and hold repair on the extracted parasitics inside an incremental global route, legalization of the new and resized cells alone, the wires of the 3,523 changed nets destroyed, and ``detailed_route``. Its repair went from -236.1 ps to -92.8 ps at SS on the estimate (new nets unextracted) and inserted 1,030 hold cells, but the detailed router then assigned tracks to 547,714 wires, as if most of the design were unrouted, and counted 1.9 million violations at 60% of its first iteration. It was stopped and is not part of the flow.

Detailed route
--------------

The router's count after each of its six iterations, and its final count, against ``top_route_3``::

    top_route_4: 40218 12520 11302 4456 3430 2881, final 2559
    top_route_3: 37981  8012  6488  904  325  159 (then 92 ... 16 in fourteen more)

The stage took 6,171 s, both global routes included. All but 27 of the 2,559 markers lie in the band's lowest 20 um (2,309 at y 250 to 260 um, 223 at 260 to 270, 27 just below at 240 to 250), and 2,491 of them at x 160 to 200 um: above the column channel between the north partitions and the control pins of ``u_bank1``, the place where ``top_route_2`` failed and where ``top_route_3`` still had 35 of its 51 markers after ten iterations. By type: 991 end-of-line keep-out, 889 shorts, 243 metal spacing, 213 end-of-line spacing, 155 cut spacing, 59 cut shorts; by layer, 804 on M2, 669 on M3, 596 on M4 and 186 on M5. None lies at the die's edge, where all 16 of ``top_route_3`` had been: ending the M6 and M7 straps at the core's edge removed them. The resistance-aware assignment brings more of the far partitions' nets up from the column channel into the band on upper layers, and that crowds the channel's mouth.

With 2,559 markers the ECO stage, which reroutes each marker's nets under obstructions, would have taken longer than the session had, so it was stopped as it began, and the routed database was copied by hand in place of the ECO's, as in ``top_route_3``. The final stage and the GDS were then made with ``make -o build/milkfish_tla/eco_route.odb top-gds`` (final 4 min, GDS 61 s). The final database therefore has the router's 2,559 markers.

Final database
--------------

::

    finish: extracted, slow: setup WNS -116.8 ps, TNS -8501.5 ps, hold WNS -6.0 ps
    finish: extracted, fast: setup WNS -23.1 ps, TNS -82.9 ps, hold WNS 0.7 ps

Against ``top_route_3`` (-236.1 ps, TNS -53.6 ns at SS), setup at SS is 119 ps better and its TNS a sixth. The worst paths are still the memory port's: ``m_axi_rdata`` to the fill queue (-116.8 ps) and the write data registers to ``m_axi_wdata`` (-106.6 ps). On ``m_axi_rdata[171]`` the port's buffer ``wire7718`` drives the 250 um net to ``place11972``, a buffer of the placement stage, which takes 372 ps with 0.73 ns of slew at its input: that net still runs on M3 (192.8 um) and M2 (54.7 um). The placement stage's electrical repair assumes M6 for every wire (``set_wire_rc -signal -layer M6``), so it leaves such nets whole, and the router's resistance-aware pass did not lift them. The final report lists 1,081 pins over their slew or capacitance limits, most of them these buffers' inputs. Hold misses at SS, by 6.0 ps at most, lie on the same ports.

The top's own cells, without fill, taps and macros: 65,022 instances of 11,100.9 um2.

.. image:: top_route.png

The picture (``runs/top_route.png``, from ``final.def``) shows the four partitions' outlines and the top's M5 (green), M6 (orange) and M7 (red): M7 covers the north partitions, where the far partitions' nets and the memory port run north to the band, and the middle of the south partitions, where the memory port's nets leave the south edge.

Whole sign-off run
------------------

``signoff run signoff/milkfish_tla.toml -j 13 --record`` on this run's final database and GDS (about 50 minutes; ``make flat-timing`` and the scan shift ran beside it)::

    SIGNOFF FAIL milkfish_tla (not signed off): 19 passed; failed: equiv, rtl, crossings, ir, drc, clocks;
      open: routing, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    PASS   lock, size, design, structure, placement, bench, coverage, grid, parasitics, corners, power,
           macros, gatesim, mutants, exceptions, constrained, sdc, levels, goals
    FAIL   crossings    90 crossings with no [[crossing]] entry (the configuration had none)
    FAIL   equiv        8 of 2,642 partition inputs differ from the synthesized netlist: the partitions' scan_in pins
    ERROR  rtl          read_slang left a memory ($mem_v2) in no Liberty file; read_verilog stopped at the
                        package import in rtl/top/mf_front_pkg.sv
    FAIL   ir           drop 7.37% on VDD and 8.86% on VSS (at most 2%), worst at the descriptor macro
                        u_ring_regs.u_desc_store.g_word[0] at (5.5, 286.6) um
    FAIL   clocks       clock slew 70.5 ps (at most 60) at TT, three fill queue registers, both modes
    FAIL   drc          261 misses in 10 rules, all at x 170 to 180 um, y 255 to 262 um, the router's markers
    OPEN   slack        setup/func/SS -117.0 ps (m_axi_rdata[171] to the fill queue), 318 of 33,684 endpoints;
                        output_setup/func/SS -106.4 ps (m_axi_wdata[143]), 66 of 888; hold/func/SS -6.2 ps, 10
    OPEN   electrical   slew up to 0.73 ns against 0.32: 1,022 pins at SS, 755 at TT, 863 at FF
    OPEN   routing      the router's markers (cut shorts and spacing on V2 to V5 and M2 to M7), in the band
    OPEN   lvs          6 of 7 items; 40 shorts at the router's markers

The configuration then got five ``[[crossing]]`` entries, written from the specification's handshake: the ring request and the core acknowledge as synchronisers, both resets as reset schemes, and the request and response fields as data qualified by those synchronisers. ``signoff run signoff/milkfish_tla.toml --only crossings --out build/signoff/tla_crossings`` then passed. The other failures and the open items stand in ``signoff/pending``. The ir, rtl and equiv failures have not been analysed.

Own checks on this run
----------------------

- ``make top-scan-shift TOP_SCAN_DB=build/milkfish_tla/final.odb``: all nine chains shift with 0 wrong bits (3,647 to 3,652 flops in chains 0 to 7, 135 in chain 8).
- ``make top-check`` on the placed database: every floorplan, keep-out and pin item passes; the band's cells fill 0.424 of its free area.
- ``make flat-timing`` (``build/flat``): func setup -210.7 ps at SS (605 endpoints) and -36.5 ps at FF (14), hold -0.8 ps at SS and +8.6 ps at FF; shift setup +553.9 and +713.3 ps, hold +7.0 and +8.6 ps. The shift sessions now constrain ``scan_en`` and pass; the read round trip to the farthest partition, ``u_bank2``, takes 1,181.5 ps on its request and return legs. Flat setup at SS reads 94 ps worse than the top's sign-off with the partitions' views.
- ``make target-check``: SLVT 8.4% at the top and 6.1% in all, 35 macros, 150,726 cells in all, pass; the top's 65,022 cells are over its count of 36,000, and the drop summed over both levels is 7.6% on VDD and 9.1% on VSS against 3%, which fail.

What follows
------------

- The placement stage's electrical repair should estimate wires with the layers they get, or cap the wire length, so that the 250 um memory-port nets are buffered before the router puts them on M3.
- The band's lowest rows above the column channel need more room or fewer layer changes before the detailed route can converge with resistance-aware layers.
- The descriptor macros' supply at the band's west end, the rtl read, and the partitions' scan inputs in the equivalence check.
