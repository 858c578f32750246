Run top_route_11: the global placement's leftover buffers, slow partition inputs buffered at the pin, slew repaired on the routed estimate
=========================================================================================================================================

This run takes the global placement of ``top_route_9`` (same synthesis, floorplan and grid, partition views of bank_route_7) and runs it again from the place stage with the flow of commit 07047fe (changes from commit 0ef32c6 on). Stages ran at 8 threads and the detailed route at 12. Figures are from the stage logs and reports under the run's build folder.

Causes read from top_route_9
----------------------------

- **A detour on the memory port's outputs.** Sign-off's worst output path, ``u_memport.u_w.out_data_n[111]`` to ``m_axi_wdata[110]`` at -69.8 ps, ran from its register at (120.0, 1.1) um up the column channel through four repeaters to ``wire9478`` at (122.3, 193.3) um and back down 181 um of M7 to its port buffer at (120.8, 6.5) um, beside the register. ``wire9478`` was made by the electrical repair inside the timing-driven global placement, while the W slice's registers still stood in the band; the slice registers then moved to the strip, and the place stage removed only that placement's ``place`` buffers. Its ``wire`` and ``max_cap`` buffers (146 and 5, all ``BUFx16f`` and ``BUFx24``) stayed where the band's placement had put them.
- **Slew at the partitions' inputs.** On the routed estimate of top_route_9's tree the top brought 159 ps of slew on average to the 2,320 partition inputs and 537 ps at worst (``u_bank3/wr_addr[0]``); 1,845 were over 100 ps and 86 over 300 ps. The view's input constraints are scalars taken at the partition's own input slew, the slew of the driving cell in the partition's SDC (``BUFx4``), so the view reads such paths as faster than they are (flat timing: -129.8 ps into ``u_bank3``'s fill inputs, -27.6 ps on the view).
- **Electrical repair on the placement estimate only.** The global route stage repaired slew on the placement estimate, which takes every signal wire as M6. Its own routed estimate then read 81 pins over the limit (760 ps at ``wire21467/A``), and sign-off 334 pins (0.890 ns).

Layer assignment was probed first on top_route_9's tree (routes of 500 to 567 s each at 4 threads): the router's ``-critical_nets_percentage`` at 0, 10 and 40, beside ``-resistance_aware``, gave the same slew at the partitions' inputs (mean 159.4, 159.4 and 160.7 ps; 86, 86 and 88 pins over 300 ps) and the same WNS (-68.1 ps before repair). The critical nets are chosen by slack, and on the view the nets into the partitions are not critical, so the option cannot hold them on the upper layers; it was not used.

Changes
-------

- ``flow/top/place.tcl`` removes every buffer of the global placement's own repair (names ``place``, ``wire`` and ``max_cap``: 5,742 on this run), and repair_design buffers from the placed positions.
- ``flow/top/global_route.tcl``, inside the last incremental route: each partition input whose slew on the routed estimate exceeds ``TOP_PIN_BUFFER_SLEW`` (100 ps) gets a ``BUFx4`` (the partition's driving cell, ``TOP_PIN_BUFFER``) just outside the partition's edge at the pin; then ``repair_design`` and setup repair. The net to each new buffer now ends on a cell input with the library's slew limit.
- ``flow/top/eco_timing.tcl`` takes ``ECO_MODE``: ``hold`` (now the default, ``TOP_ECO_MODE``) repairs hold alone with every clock net held; ``full`` is the ECO of ``runs/top_route_9_eco.rst``.

A first form of this run put the slew limit of 200 ps on the partitions' inputs in the views' run-time copies (``TOP_PARTITION_PIN_SLEW``) from placement on. It was stopped after placement: electrical repair on the placement estimate inserted 15,029 buffers in 2,385 nets (4,669 more than top_route_9, 5,292 long-wire repeaters in the channels against 2,980), WNS -35.1 ps and TNS -525.5 ps, the pattern of top_route_10, whose global route overflowed by 854. The limit stays off, and the slow inputs are found on the routed estimate instead.

Placement, clock trees and global route
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_9
     - top_route_11
   * - Global placement's buffers removed at placement
     - 5,591 (``place`` only)
     - 5,742 (``place``, ``wire``, ``max_cap``)
   * - Buffers inserted by electrical repair at placement
     - 10,360 in 2,281 nets
     - 10,577 in 2,359 nets
   * - Long-wire repeaters (``wire``) in the channels after placement
     - 2,980
     - 2,917
   * - After placement, SS setup (placement estimate)
     - -24.3 ps, TNS -267.0 ps
     - -24.5 ps, TNS -257.6 ps
   * - Design area after placement
     - 77,124 um2
     - 77,106 um2
   * - Registers moved off inner tree nets (clock_balance)
     - (not run)
     - 13
   * - Gates moved up their path (clock_balance)
     - (not run)
     - 3: the AR queue's two entries, 70.7 and 70.6 ps after the mean, and one AW queue entry, 37.1 ps
   * - Strip median against the mean, tree estimate
     - 12.1 ps after
     - 11.7 ps after
   * - After repair at the tree stage, SS setup
     - -32.9 ps, TNS -3,921.7 ps
     - -32.5 ps, TNS -5,383.8 ps
   * - After repair at the tree stage, hold (SS, FF)
     - +15.6 ps, +11.6 ps
     - +15.6 ps, +11.0 ps
   * - Global route overflow (both routes)
     - 0, 0
     - 0, 0
   * - Partition inputs buffered at the pin (u_bank0 to u_bank3)
     - (none)
     - 402, 400, 541, 538
   * - Slew violations found by repair on the routed estimate
     - (not run)
     - 54, 74 buffers
   * - Pins over the slew limit on the routed estimate, after repair
     - 81, worst 760.4 ps (``wire21467/A``)
     - 43, worst 345.9 ps (a pin buffer's input)
   * - After repair at the global route stage, SS setup (routed estimate)
     - -14.7 ps, TNS -51.0 ps
     - -31.9 ps, TNS -485.7 ps
   * - After repair at the global route stage, hold (SS, FF)
     - +0.3 ps, -9.1 ps
     - +2.2 ps, -6.9 ps
   * - Global route stage
     - 1,584 s
     - 3,671 s, of which about 35 min for the pin buffers (``insert_buffer`` legalizes each one)

The memory port's outputs no longer detour: on the global route stage's database, the longest path from a W slice register through its buffers to its ``m_axi_wdata`` pin, measured cell to cell in x and y, is 17.1 um over two cells (``m_axi_wdata[206]``), against 394.9 um over eight cells on top_route_9 (``m_axi_wdata[107]``).

A probe on top_route_9's tree with the same pin buffers and repair, before setup repair, brought the inputs' slew from 159.4 ps on average to 28.9 ps (worst 537.3 to 155.6 ps, 1,845 over 100 ps to 28). Its WNS before setup repair was -338.2 ps; setup repair in the stage brought the run to the figure above.

The worst path at the global route stage, -31.9 ps at SS, runs from ``u_memside.u_fill.fill_entry[1]`` to ``u_bank3/fill_data[162]``: twelve repeaters from the band's fill queue, then 111.3 ps in ``wire19447`` (``BUFx24``) and 137.5 ps to the output of the pin buffer, which is the last long leg that used to end on the partition's pin. The pin buffer adds its own delay to each such path, and the leg before it is still as long as before: repair in the incremental route estimates the nets that it changes from placement, where the leg looks short.

Detailed route and final database
---------------------------------

The detailed route converged to no violation in its seventeenth iteration and stopped there (3,265 s at 12 threads, against 7,738 s and 14 markers after twenty on top_route_9). Violations by iteration: 41,604, 6,179, 4,157, 413, 191, 143, 102, 98, 98, 11, 10, 10, 4, 3, 3, 3, 0 (top_route_9: 38,203, 7,449, 6,110, 1,751, 1,212, 992, 803, 659, 539, 346, then 138 to 14). The final stage takes the detailed route (fill, extraction, timing at both corners, 190 s); the GDS was streamed (34 s).

.. list-table::
   :header-rows: 1

   * - Figure (final stage's extraction)
     - top_route_9
     - top_route_11
   * - Router markers
     - 14
     - 0
   * - Setup at SS
     - -71.0 ps, TNS -1,131.4 ps
     - -51.1 ps, TNS -994.0 ps
   * - Setup at FF
     - (not recorded)
     - +159.7 ps
   * - Hold at SS, FF
     - (not recorded), -44.1 ps
     - -10.6 ps, -17.0 ps
   * - Worst setup path
     - (sign-off) ``u_memport.u_b.out_valid_n`` to ``u_memport.u_b.out_data_n[1]``
     - ``u_memside.u_fill.fill_entry[1]`` to ``u_bank3`` (fill input), then the same register to ``u_bank2``
   * - Worst hold path at FF
     - ``m_axi_arready`` into the AR slice
     - ``m_axi_wready`` into the W slice (``out_data_n[240]``)
   * - Worst slew on the final report
     - 890 ps (sign-off, ``wire21467/A``)
     - 434 ps at a pin buffer's input

The worst setup paths are the fill inputs of the far partitions, the long legs that the pin buffers end (above); the hold misses are at the memory port's inputs, which the hold ECO mended on top_route_9 (``runs/top_route_9_eco.rst``) and which has not yet run on this database.

Sign-off checks on the final database
-------------------------------------

``signoff run signoff/milkfish_tla.toml -j 10 --only placement,grid,routing,power,ir,parasitics,corners,slack,clocks,electrical,structure,size --out ...`` on the final database above (the detailed route, without the ECO stages), 31 minutes; drc, lvs and the function groups were not run::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   7 of 13 items passed
    FAIL  slack        35 of 43 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    FAIL  clocks       15 of 17 items passed
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row milkfish_tla:routing:*: remove the row
    SIGNOFF FAIL milkfish_tla (not signed off): 8 passed; failed: routing, slack, clocks; open: electrical

slack, clocks and routing fail on pending rows that no longer have anything under them (output setup, clock slew, routing); those rows are removed. What the checks read:

.. list-table::
   :header-rows: 1

   * - Item
     - top_route_9 (sign-off, --only)
     - top_route_11 (sign-off, --only)
   * - Setup at SS, func
     - -46.2 ps, 52 endpoints (B slice)
     - -51.1 ps, 65 endpoints, 0.994 ns in all (``fill_entry[0]`` to ``u_bank3/fill_data[49]``)
   * - Output setup
     - -69.8 ps on 10 of 888 outputs (``m_axi_wdata``)
     - met
   * - Hold at FF, func and shift
     - -44.8 ps, 86 endpoints (``m_axi_arready``)
     - -17.2 ps, 24 endpoints (``m_axi_wready`` into the W slice); -7.9 ps at TT on 4; -10.8 ps at SS on ``scan_in[5]`` to a scan input
   * - Slew at SS, TT, FF
     - 0.890 ns; 334, 34, 15 pins over
     - 0.434 ns (``pinbuf_89836022/A``); 459, 54, 46 pins over
   * - Clock slew at TT
     - 84.6 ps on 3 pins
     - 52.0 ps, none over 60
   * - Port skew, core_clk, at SS, TT, FF
     - 68.5 ps (123 registers), 52.4 ps, pass
     - 50.5 ps (5 registers, ``u_memport.u_r.skid_data[9]`` at 511 ps against a mean of 460.5 ps), 48.5 ps, 46.0 ps
   * - Routing: rules, shorts, opens
     - 14 rule misses, 6 shorts
     - none
   * - Static drop, VDD and VSS
     - 1.65%, 1.39%
     - 1.65%, 1.39% (estimates)

Flat timing (``make flat-timing``, 844 s) reads -77.9 ps at SS in func (TNS -2,413.0 ps, 157 endpoints), -6.1 ps of hold at SS on one endpoint, -2.9 ps of hold at SS in shift and -4.8 ps of hold at FF in func on three (top_route_9: -129.8 ps and -33.2 ps).

drc and lvs on the GDS
----------------------

Sign-off's ``drc`` and ``lvs`` checks were run with --only on this run's GDS (``signoff run signoff/milkfish_tla.toml --only drc,lvs -j 6``, 1,702 s for drc, 406 s for lvs). Both fail only on their pending rows, which no longer have anything under them (``milkfish_tla:drc:*``, ``milkfish_tla:lvs:shorts``, written for run top_route_4); those rows are removed. The tool's lines:

::

    FAIL  lvs          7 of 8 items passed, 406 s
            fail pending/shorts: nothing fails under the pending row milkfish_tla:lvs:shorts: remove the row
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: milkfish_bank
    FAIL  drc          3 of 4 items passed, 1702 s
            fail pending/*: nothing fails under the pending row milkfish_tla:drc:*: remove the row
            note: the deck ran on 208 of the die's 1040 windows; --seed draws others
            note: 271070 markers lie in 19 rules that stock blocks break too, and are not judged

The deck ran on 208 of the 1,040 windows that the tool drew; the other windows were not checked in this run.

Next
----

- The far partitions' signals need the crossing on M7 (run top_route_12), so that the pin buffers are not left at the end of long legs along the channels.
- The hold ECO on this run's routed database, then sign-off with it.

Picture
-------

.. image:: top_route_11.png

``runs/top_route_11.png`` was written by ``make runs/top_route.png`` (``flow/bank/route_picture.py``) from this run's ``final.def`` and copied under the run's name. It shows the partitions' outlines and the top's M5 (green), M6 (orange) and M7 (red). The band and the channels are mostly M5; over the north partitions M7 is dense, where the nets between the band and the far partitions and the memory port cross.
