Top-level flow
==============

The top level ``milkfish_tla`` holds its own logic in a band along the north edge and the four hardened ``milkfish_bank`` partitions in a two-by-two array below it. The partitions enter the top as macros, each described by an abstract that the top writes from the partition's placed database: a LEF view and one Liberty view for each corner. The flow has one Yosys or OpenROAD script for each stage under ``flow/top``, and each stage reads the checkpoint of the stage before it from ``build/milkfish_tla`` and writes its own. Stamps work as in the partition flow. OpenROAD runs with 8 threads, and detailed routing, which runs alone, with 12.

.. image:: ../runs/top_place.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
     - Work
   * - ``top-abstract``
     - ``flow/top/abstract.tcl``
     - ``abstract/milkfish_bank.lef``, ``milkfish_bank_slow.lib``, ``milkfish_bank_fast.lib``
     - Partition views from ``build/milkfish_bank/placed.odb`` (its floorplan until that exists), one session for each corner
   * - ``top-synth``
     - ``flow/top/synth.tcl``, ``flow/top/abc_speed.script``
     - ``synth.v``, ``synth_stat.rpt``
     - Yosys on the top's RTL with the partitions as black boxes, mapped to LVT at SS
   * - ``top-floorplan``
     - ``flow/top/floorplan.tcl``, ``flow/top/pins.tcl``
     - ``floorplan.odb``
     - Outline from the cell area, partition array, descriptor macros, keep-out, pins, rows and taps
   * - ``top-power``
     - ``flow/top/power.tcl``
     - ``power.odb``, ``bump_sites.txt``
     - Grid from M1 to M9 and the bump sites, M6 straps aligned on the partition rows' middles
   * - ``top-global-place``
     - ``flow/top/global_place.tcl``
     - ``global_place.odb``
     - Global placement at a uniform density of 0.50, pins again, timing-driven and routability-driven global placement
   * - ``top-place``
     - ``flow/top/place.tcl``
     - ``placed.odb``, ``placed.def``, ``reports/place_*.rpt``
     - Every buffer of the global placement's own repair removed (``place``, ``wire`` and ``max_cap``; its long-wire repeaters stayed where the band's placement had put them once the slice registers moved to the strip, and made the 190 um detour of ``m_axi_wdata[110]`` in run ``top_route_9``), tie cells, port buffers (``scan_en`` among them, with its case analysis lifted first), a buffer pair on each signal between the band and ``u_bank2`` or ``u_bank3`` (``flow/top/partition_buffers.tcl``: a ``BUFx12f`` in the band's lowest rows straight above the far partition's pin drives the crossing over the near partition, where only M6 and M7 are free, to a ``BUFx4`` at the pin, and the other way for the far partitions' outputs), two-level buffer trees on the strip's wide selects (``flow/top/strip_fanout.tcl``), the core reset's synchronizer moved to the column channel's north mouth (its output gates every valid and ready of both ports, and from the band's west end it was 490 um of wire from ``m_axi_awvalid`` on run ``top_route_13``), the partitions' ``rst_n`` pins on a net of their own from an inverter (``TOP_RESET_INVERTER``) on the synchronizer's QN beside it, before the buffer pairs (on run ``top_route_15`` they hung at the end of the reset tree, whose inverter stood 95 um west of the synchronizer), ``repair_design``, detailed placement, timing at SS with the correlated wire values
   * - ``top-cts``
     - ``flow/top/clock_tree.tcl``, ``flow/top/cts.tcl``
     - ``clock_tree.odb``, ``cts_tree.odb``, ``cts.odb``, ``reports/cts_*.rpt``
     - Register trees of both clocks, the partitions and descriptor macros hung on the root net through ``BUFx12`` branches, clock wires repeated beyond 100 um, then in a session of its own the strip's tree from a ``BUFx12`` at the strip's centre, driven from the root buffer's input by a ``BUFx12`` of its own, without dummy loads, and delay buffers ahead of it until its median arrival is within 10 ps of the registers' mean, or, when the strip is late already, one delay buffer a step ahead of every load that leaves the strip's trunk, on each net from its driver back to the clock port (the gated trees' root, the ungated register tree's delay chain, and below them the partitions' and the descriptor macros' branches), until it is within that window; before that, a clock gate whose registers lie more than ``TOP_GATE_WINDOW`` (25 ps) after the mean and include a port register or a register that launches the far partitions' fill inputs has its clock pin moved up its own path toward the mean (``flow/top/clock_balance.tcl``, as in the timing ECO's ``full`` mode); repair at SS and FF with the SDC read again: electrical, setup, hold with the HB delay cells free for it alone, electrical again and hold again
   * - ``top-global-route``
     - ``flow/top/global_route.tcl``, ``flow/top/fastroute.tcl``
     - ``global_route.odb``, ``reports/global_route_*.rpt``
     - FastRoute on M2 to M7 (clock M4 to M7) with resistance-aware layer assignment and no capacity cut, stopped at any overflow; M4 to M7 take the wire values correlated with extraction (``flow/top/layer_rc.tcl``); setup repair at both corners on that route, then electrical and hold repair on the placement estimate, the repaired netlist routed again, and inside an incremental global route on that route: a ``BUFx4`` (``TOP_PIN_BUFFER``, the partition's driving cell) just outside the partition's edge at each partition input whose slew on the routed estimate is over ``TOP_PIN_BUFFER_SLEW`` (100 ps),  electrical repair and setup repair, and legalization; the reports on the routed estimate
   * - ``top-detail-route``
     - ``flow/top/detail_route.tcl``
     - ``routed.odb``, ``route.guide``, ``reports/route_drc.rpt``
     - Detailed route on the global route stage's guides (the stage fails if a signal net has none), 12 threads, up to twenty iterations, antenna check
   * - ``top-eco-route``
     - ``flow/top/eco_route.tcl``, ``flow/bank/eco_route.tcl``
     - ``eco_route.odb``, ``reports/eco_route_*.rpt``
     - The partition's ECO with ``ECO_SCOPE=marked``, its router run with the top's pin access (no via-in-pin layers): the nets of the router's last markers routed again under temporary obstructions; a route without markers passes through unchanged. Not in the chain to the final database: on run ``top_route_9`` its obstructions over the column channel's mouth held the router at 213 to 225 violations for ten iterations, and the timing ECO's own detailed route takes the last markers instead
   * - ``top-eco-timing``
     - ``flow/top/eco_timing.tcl``
     - ``eco_timing.odb``, ``eco_timing.spef``, ``reports/eco_timing_drc.rpt``
     - Starts from ``routed.odb``. Extraction in a session of its own (``flow/top/eco_extract.tcl``), with the platform's via resistances set first, as sign-off's extraction has them. The parasitics are read before the SDC and again after it, because the SDC picks the register at the mean clock arrival, from which the port budgets count, when it is read (read first, on run ``top_route_15``, it made hold at FF 21 ps too good). A port buffer (``TOP_PIN_BUFFER``) on ``scan_en`` where the place stage left none. With ``TOP_ECO_SKEW=1`` (off by default, since on run ``top_route_12`` the reroute of the tree's inner nets that it changed left 153 router markers and clock slew of 86 ps), first the useful-skew moves of ``flow/top/clock_skew.tcl``: a register (not at a port) that launches failing setup paths, with slack at its inputs, has its clock pin moved up its own path of clock buffers (never past a clock gate), to the net that launches it earlier by what its outputs miss plus ``TOP_SKEW_MARGIN`` (20 ps), keeping that margin at its inputs, within ``TOP_SKEW_DISTANCE`` (60 um). With ``TOP_ECO_PORT_SKEW=1`` (off by default: on a trial on run ``top_route_18``'s routed database the write buffer's later clock took 385 hold delay cells and the ECO's route ended with 225 markers at the band's foot, against none without it), in every mode, the port registers are brought toward the mean arrival of all ``core_clk`` registers, from which the port budgets count, before any repair. The port registers are those at the linear and memory ports and the scan chains' first and last registers, whose ``scan_in`` and ``scan_out`` paths sign-off counts as port paths too. A clock gate with a port register below it whose registers' mean lies more than ``TOP_GATE_WINDOW`` (25 ps) before that mean gets buffers of type ``TOP_PORT_DELAY_BUFFER`` after its gate until its mean is within half a buffer's delay of it; then, on the new mean, a leaf buffer whose earliest port register lies more than ``TOP_LEAF_WINDOW`` (47 ps, on this stage's extraction, which reads arrivals about 7% longer than sign-off's) before it gets buffers of its own type until that register is within ``TOP_LEAF_TARGET`` (30 ps); four a group at most, and none that would leave the group's paths to output ports with less than ``TOP_PORT_DELAY_MARGIN`` (10 ps) of setup slack, since repair cannot shorten a path into a port's budget. Each buffer goes between the driver's output and the net that it drove, so that only that net and the new one are routed again (``flow/top/clock_delay.tcl``). Then a port register more than ``TOP_PORT_SKEW_WINDOW`` (40 ps) after the mean moves up its own path toward the mean (``flow/top/clock_skew.tcl``). With ``TOP_ECO_MODE=hold`` electrical repair of the data nets, with every clock net held, then hold repair at both corners on the extracted wires, at its own margin ``TOP_ECO_HOLD_MARGIN`` (5 ps), then the legalization and reroute below. With ``setup`` (the default) the same, with setup repair at both corners between the electrical and the hold repair, limited to resizing and buffering (no pin swap, no gate cloning, no buffer removal), because the reroute takes only the nets of new and resized cells. A cell swapped to another threshold voltage of the same size keeps its place and its wires, since the flavors' LEFs differ only in their implant layers. In both modes the legalization and reroute below follow, and their detailed route runs ``TOP_ECO_ROUTE_ITERATIONS`` (10) iterations. With ``full``: clock pins moved between tree nets (``flow/top/clock_balance.tcl``): registers that the tree builder hung on an inner net beside leaf buffers go to the nearest of those leaves, and a clock gate with a port register or a launcher of the far partitions' fill inputs below it whose registers lie more than ``TOP_GATE_WINDOW`` (25 ps) after the mean arrival of all ``core_clk`` registers has its clock pin moved up its own path, to the net within ``TOP_GATE_DISTANCE`` (150 um) whose driver's arrival brings the group nearest to the mean; then electrical repair, hold and setup repair at both corners on the extracted wires with the kept cells locked, legalization of new and resized cells, with a site of padding on each side, the wires of their nets and of the changed clock nets removed and routed again (incremental global route, which allows congestion, then the detailed route; a pin that the router finds without access point, DRT-1231, has its net's wires removed and the detailed route runs again, up to three times; then, in up to ``TOP_ECO_CLEAN_ROUNDS`` (3) rounds, the signal nets that the route's remaining markers name have their wires removed and the detailed route runs again); a repair that changes no cell and no clock net passes the database through
   * - ``top-final``
     - ``flow/common/finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
     - Fill, extraction, final timing at both corners, on the timing ECO's database (``TOP_FINAL_SOURCE``; on run ``top_route_9`` the full ECO made every figure worse once extracted, and the hold ECO took hold at FF from -44.1 to +14.2 ps with setup unchanged; ``routed`` takes the detailed route)
   * - ``top-gds``
     - ``flow/bank/stream.py``, ``flow/top/gds_place.py``
     - ``final.gds``
     - GDS with the cell layouts and the partition's own GDS merged, then each partition moved to its DEF place, since KLayout's DEF reader misplaces the mirrored ones; the SRAM and descriptor macros stay empty cells
   * - ``top-sources``
     - ``scripts/power_sources.py``
     - ``signoff/milkfish_tla.sources.toml``
     - Power sources of sign-off from the bump sites of the power stage (committed)
   * - ``top-picture``
     - ``flow/top/picture.tcl``, ``flow/top/picture.py``, ``flow/bank/route_picture.py``
     - ``runs/top_place.png``, ``runs/top_route.png``
     - Pictures of the placed top, and of the routed top's partitions and M5 to M7
   * - ``top-check``
     - ``scripts/check_top_floorplan.py``
     - log
     - Floorplan, keep-out and pin targets on the placed top

The top's RTL is read from the list in ``designs/milkfish_tla.json``, less the partition's own files. ``make top-place TOP_SOURCES="..."`` reads another list, which serves a trial run on a copy.

Synthesis
---------

The rules are the partition's: LVT cells, every flop mapped to ``DFFHQNx1`` so that scan can swap it for ``SDFHx1``, and register names kept. The reset synchronizers are the exception, because they need an asynchronous reset, so ``DFFASRHQNx1`` is allowed at the top and at no other place. The R and W buffers are register arrays that are written on one gated clock for each entry. Yosys would infer memories from them and then fail to map them, so memory inference is turned off.

ABC runs a delay script of our own (``strash``, ``dch``, ``map`` and ``topo``, then buffering and sizing) with a target of 700 ps, which leaves room for the setup uncertainty, the flops and about 200 ps of wire. With the default script, area recovery turned the address adders into ripple chains and the slowest path reached 1,180 ps after placement (see the run record ``top_place_1``).

Floorplan
---------

The sizes are derived in ``flow/top/floorplan.tcl`` from the partition's LEF and the synthesized cell area. For the run recorded in ``top_place_2`` they are as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Partition
     - 155.304 x 111.240 um
     - from its LEF
   * - West and south margins
     - 0.432 and 0.540 um
     - 8 sites and 2 rows. A partition edge on a multiple of 0.144 um puts its M3 pins on the top's tracks.
   * - Channel between columns
     - 9.990 um
     - 10 um, moved so that the mirrored partitions keep their M3 pins on track
   * - Channel between rows
     - 9.990 um
     - 37 rows
   * - Core width
     - 320.598 um
     - two partitions and a channel, 5,937 sites
   * - Band
     - 53.190 um
     - (8,239 um2 / 0.52 + 306 um2 of descriptor macros + 871 um2 of keep-out in the core) / 320.598 um, rounded up to a row. The band's utilization has since been lowered to 0.35 (below).
   * - Die
     - 321.462 x 286.740 um
     - core plus margins

The band is sized from the synthesized cell area of the top's own logic, 8,239 um2 in run ``top_place_8``. That is 2.8 times the plan's estimate of the logic, so the plan's band of about 36 um and die of about 316 x 265 um no longer hold. An earlier netlist of 5,878 um2 gave a band of 39.150 um (run ``top_place_2``).

In run ``top_route_2``, on the partition of run ``bank_route_6`` (164.430 x 117.450 um) and 8,285.2 um2 of the top's cells, the same derivation gave a die of 339.714 x 301.050 um, a band of 50.760 um at 0.517 utilization, channels of 9.990 um, and the partitions' lower left corners at (0.432, 132.300) and (174.852, 132.300) for ``u_bank0`` and ``u_bank1``, and (0.432, 4.860) and (174.852, 4.860) for ``u_bank2`` and ``u_bank3``. The tables here are those of ``top_place_2``.

That band was too small. After the tree and repair the top's cells had grown by about half, every 10 um bin of the band stood at 65 to 85% of cell area, and detailed routing did not converge in its lowest rows, where the partitions' pins land (run record ``top_route_2``). The band is therefore sized at 0.35 of the synthesized cell area, and global placement spreads the cells at a uniform density of 0.50, with routability-driven inflation. In run ``top_route_3`` (commit 34ef3b4) that gave a band of 73.440 um and a die of 339.714 x 323.730 um; after placement the band's bins stood at 45 to 55%, and at 14 to 38% in its lowest 10 um, least about the centre line. The partitions keep their places, since the band grows northward.

The partition's signal pins are all on M3. The east partitions are mirrored, and their right edge is placed so that their mirrored M3 pins fall on the top's M3 tracks as well. With pins on both M3 and M5, as the plan had them, no edge puts a mirrored partition's pins on track on both layers: the top's M3 tracks start at 0.009 um on a 0.036 um pitch and its M5 tracks at 0.012 um on 0.048 um, and the two origins differ by 3 nm modulo the 12 nm that both pitches share. The first top route stopped on such pins (run record ``top_route_1``).

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
     - Place
   * - ``u_bank0``
     - 0.432, 121.770
     - R0
     - north-west, top edge on the band
   * - ``u_bank1``
     - 165.726, 121.770
     - MY
     - north-east, top edge on the band
   * - ``u_bank2``
     - 0.432, 0.540
     - R0
     - south-west, below ``u_bank0``
   * - ``u_bank3``
     - 165.726, 0.540
     - MY
     - south-east, below ``u_bank1``

The three ``fakeregfile_32x46`` descriptor macros stand in a row at the band's west end, 2 um from the edge and 4 um apart, mirrored so that their M4 pins face east into the gaps. The ring node and the ring clock's reset synchronizers are placed next to them by the placer, since the ring and reset pins are on the west edge beside the band. The core reset's synchronizer is moved to the column channel's north mouth at the place stage, between the band and the strip, because its output gates the valids and readies of both ports.

The keep-out is the 30 x 30 um square at the die's north-east corner. Its rows are removed, and it carries a hard placement blockage, routing obstructions on M1 to M5 and a pin exclusion. The top's supply straps from M6 upwards cross it.

The channels and the strips beside the partitions keep their rows for repeaters and the clock tree, but soft blockages keep the global placer out of them. Repair buffers may land there, and so do the memory port's port buffers, because the south edge below banks 2 and 3 has no rows. They sit in the row channel, about 110 um from their pins. A soft blockage also covers the band's lowest 8 um from 15 um west of the column channel to 45 um east of it, above the north partitions' control and fill pins and the channel's mouth, where run ``top_route_7d`` left 273 of its router's markers. Its first extent, to 20 um east of the channel, moved the last 85 markers of run ``top_route_8`` to just east of its end, over ``u_bank1``'s fill and read pins.

Pins
----

The pins are grouped by interface. Positions are from the placed database of run top_route_7d, x measured from the die's west edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Count
     - Edge and layers
     - Order and span
     - Reason
   * - ``s_axi_wdata``, ``s_axi_rdata``, ``s_axi_wstrb``, low half (bits 0 to 255, strobes 0 to 31)
     - 544
     - north, M5 and M7
     - lane p above lane p of ``u_bank0``, in four equal spans from the partition's west edge to 12 um short of the channel; in each lane, for each byte its strobe and then each bit's write and read data, evenly spaced (about 0.20 um) and on M5 and M7 in turn
     - each lane's data go straight down to that lane's column of the partition; even spacing keeps the cells under the pins apart (run ``top_route_8``)
   * - the same, high half
     - 544
     - north, M5 and M7
     - lanes 3 to 0 from west to east, in four equal spans from 12 um east of the channel to 1 um short of the keep-out (x up to 221.0 um), each lane in the low half's order reversed
     - ``u_bank1`` is mirrored, so its lanes and bits run east to west
   * - other ``s_axi_*``
     - 130
     - north, M5 and M7
     - over the centre line, x 109.0 to 143.0 um, read address, read response, write address, write data control and write response from west to east, evenly spaced (about 0.26 um) on M5 and M7 in turn
     - the address generator and the directory sit there
   * - ``m_axi_rdata``
     - 256
     - south, M7
     - low half west and high half east of the other memory port pins, x 46.1 to 205.9 um
     - the read data reach only the R slice, whose registers spread along the strip
   * - ``m_axi_wdata``, and the AR, AW, W, R and B control
     - 368
     - south, M7
     - R control, AR, W control, write data, AW and B in that order from west to east, in the middle of the span
     - the write data had the least slack of the port before the slices (run top_place_5), so they take the middle, next to the control
   * - ``ring_*``, ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``scan_in``
     - 35
     - west, M4
     - beside the band, y 311.6 to 394.0 um
     - the ring node, the ring clock's reset synchronizers and the clock roots sit at the band's west end
   * - ``scan_out``
     - 9
     - west, M6
     - y 288.6 to 289.7 um, at the band's foot
     - the chains end in the partitions below the band

The memory port's 624 pins are packed into 160 um around the channel between ``u_bank2`` and ``u_bank3``, each on an M7 track about 0.256 um from the next and fixed. Spread over the whole edge, the farthest took 560 um of wire and 430 ps in run top_place_5. The register slices sit in the 10.8 um strip under them, within 100 um of the centre line. ``make handoff`` writes the full pin list of each level (name, edge, layer, x, y) from its final database.

No pin lies in the keep-out or on the east edge.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width and pitch (um)
     - Covers
   * - M1, M2
     - rails on every row
     - band, channels and margins
   * - M5
     - 0.12, 5.4
     - the same, cut at the partitions and the keep-out
   * - M6
     - 0.288, 5.504
     - the whole die, landing on the partitions' M5 supply pins, a pair centred on each partition row's middle
   * - M7
     - 0.544, 10.8
     - the whole die
   * - M8
     - 2.0, 6.25
     - the whole die
   * - M9
     - 2.0, 12.5
     - the whole die, with the supply pins and bump sites

The drop analysis loads each partition at the middle row of its M5 supply pins. With M6 every 5.4 um from the core's edge, the north partitions' middle lay 2.1 um from a VDD strap, and that length of 0.12 um M5 made 1.8 of the 2.60% of run ``top_route_8``. The M6 pitch is therefore stretched until a whole number of pitches (26, 5.504 um) spans the two partition rows' middles, with a VSS and VDD pair centred on each. M8 every 6.25 um, with 1.125 um between straps for the deck's wide-metal spacing, takes the descriptor macros' share down. Trial analyses with sign-off's solver on the cells and currents of run ``top_route_8`` read 1.65% on VDD and 1.39% on VSS with both changes, against 2.60% and 2.63% (estimates until a routed run confirms them).

The descriptor macros have their own M5 straps every 1.2 um over their M4 supply pins, and M6 straps every 2.16 um above those. The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 one of 0.114 um, which keeps pdngen's via arrays within the deck's spacing. The platform gives M8 and M9 no resistance, so the power stage sets the extraction rules' 8.4e-3 and 8.9e-3 ohm per square for its own checks.

The bump sites are the supply sources for the drop analysis. They form a checkerboard of VDD and VSS bumps 25 um apart, each on every other M9 strap of its net, so that each net has a bump every 50 um up each column and both nets reach the top and bottom rows. A bump is a 16 um pad over its strap; it feeds the strap along 16 um and is written as five feed points 4 um apart. The power stage writes the list as ``build/milkfish_tla/bump_sites.txt`` (net, layer, x, y), 91 bumps of each net on this die, and ``make top-sources`` turns it into ``signoff/milkfish_tla.sources.toml``. The grid and the bumps follow the trial drop analyses of ``runs/top_grid_1.rst``.

Budgets at the top
------------------

The constraints are ``constraints/milkfish_tla.func.sdc`` and ``constraints/milkfish_tla.shift.sdc``, in ps and fF. Port delays count from the mean clock arrival at the registers (``at_mean_arrival``), with a ``BUFx4`` driving every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, max and min (ps)
   * - ``s_axi_*``
     - ``core_clk``
     - 400, 0
   * - ``m_axi_*``
     - ``core_clk``
     - 550, 0
   * - ``ring_in_*``, ``ring_out_*``, ``ring_node_id``
     - ``ring_clk``
     - 5000, 0
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, function
     - ``core_clk``
     - 400, 0
   * - ``scan_in[8]``, ``scan_out[8]``, function
     - ``ring_clk``
     - 5000, 0
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, shift
     - ``core_clk``
     - 5000, 0
   * - ``scan_in[8]``, ``scan_out[8]``, shift
     - ``ring_clk``
     - 5000, 0
   * - ``scan_en``, shift
     - ``core_clk``
     - 5000, 0 (input)

``core_clk`` runs at 1000 ps in function and 10,000 ps in shift, and ``ring_clk`` at 10,000 ps in both. The specification gives the scan ports no budget, so in function they take the 400 ps that sign-off holds every port without an entry of its own to. ``scan_en`` is held at 0 in function. In shift it is held at 1 on the ``SE`` pins of the scan flops and not on the port, because it also drives the ``SE`` pin of every ICG, and OpenSTA passes no rising clock edge through an ICG whose ``SE`` is held at 1. Held on the port, it would leave every register behind a clock gate untimed, and ``check_setup`` does not report such registers. The port takes the scan ports' shift budget instead, against which the gates' ``SE`` pins are timed. The synthesized netlist has no scan flops yet, so there nothing is held in shift. The ring node number is tied at integration and read only in the ring domain, so it takes the ring budget and needs no exception.

The two clocks are asynchronous. Every path between them, and every path from a reset port, has a bound of its own, and none is cut by a clock group.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound (ps)
     - Reason
   * - ``core_rst_n``, ``ring_rst_n``
     - reset synchronizers
     - 1000
     - asynchronous assertion, release timed by the synchronizer
   * - ``ring_clk``
     - first stage of ``u_request_sync``
     - 1000
     - three-stage synchronizer
   * - request fields of the ring node
     - ``core_clk``
     - 1000
     - held by the handshake for at least two core cycles before they are read
   * - ``core_clk``
     - first stage of ``u_acknowledge_sync``
     - 1000
     - two-stage synchronizer
   * - response fields of the register block
     - ``ring_clk``
     - 1000
     - held by the handshake for at least one ring cycle before they are read

Each bound is a ``set_max_delay -ignore_clock_latency`` with a ``set_false_path -hold`` on the same paths. The partitions' pins are timed against their Liberty views, which hold the partition's own input and output registers, so the top needs no budget of its own at those pins. Those views give each input a scalar setup and hold value, taken at the partition's own input slew, and no slew limit. On run ``top_route_9`` the top brought 165 ps of slew on average to the partitions' inputs and 510 ps to the worst of the fill inputs, where flat timing read -129.8 ps against -27.6 ps on the view. ``TOP_PARTITION_PIN_SLEW`` puts a limit on the inputs of run-time copies of the views (``scripts/liberty_pin_slew.py``); at 80 ps the global route overflowed (run ``top_route_10``), and at 200 ps placement's repair on its estimate added 4,669 buffers (run ``top_route_11``), so it is off. Instead the global route stage buffers each input whose slew on the routed estimate is over 100 ps at its pin with the partition's driving cell, so that the partition sees the slew that its view was written at; on run ``top_route_11`` that was 1,881 of the 2,320 inputs.
