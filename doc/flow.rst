Partition flow
==============

The bank partition ``milkfish_bank`` is built by its own Yosys and OpenROAD scripts, one for each stage. Each stage reads the checkpoint of the stage before it from ``build/milkfish_bank`` and writes its own, and ``make`` runs them in order. ``make all`` runs every stage to the GDS, the views and the scan chain order. A stage starts from a stamp file that holds a hash of its inputs (scripts, constraints, the previous checkpoint and the settings in ``flow/bank/config.mk``). The stamp is rewritten only when that hash changes, so ``make`` reruns a stage when the content of an input changes and never because of a file date alone. OpenROAD runs with 8 threads, so a run repeats exactly.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
     - Work
   * - ``synth``
     - ``flow/common/synth.tcl``
     - ``synth.v``, ``synth_stat.rpt``
     - Yosys with ``read_slang`` on the files of the design description, flat, mapped to the LVT library at SS
   * - ``floorplan``
     - ``flow/bank/floorplan.tcl``
     - ``floorplan.odb``
     - Outline from the cell area, SRAM row, scan swap, pins, rows and taps
   * - ``power``
     - ``flow/bank/power.tcl``
     - ``power.odb``
     - M1 and M2 rails, M5 straps, SRAM supply pins joined to the straps
   * - ``global_place``
     - ``flow/bank/global_place.tcl``
     - ``global_place.odb``
     - Global placement, scan stitch, pin placement, timing-driven global placement
   * - ``place``
     - ``flow/bank/place.tcl``
     - ``placed.odb``, ``placed.def``, ``reports/place_*.rpt``
     - Port buffers, ``repair_design``, detailed placement, timing at SS
   * - ``cts``
     - ``flow/bank/cts.tcl``
     - ``cts.odb``, ``reports/cts_*.rpt``
     - Register tree, SRAM clock branch, SDC read again with the tree, repair at SS and FF, detailed placement
   * - ``global_route``
     - ``flow/bank/global_route.tcl``
     - ``global_route.odb``, ``reports/global_route_*.rpt``
     - Global route, repair on its wires at SS and FF
   * - ``detail_route``
     - ``flow/bank/detail_route.tcl``
     - ``routed.odb``, ``route.guide``, ``reports/route_drc.rpt``
     - Global route of the repaired netlist, antenna check, detailed route
   * - ``final``
     - ``flow/common/finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``reports/final_*.rpt``
     - Filler cells, extraction and the timing report at SS and FF
   * - ``gds``
     - ``flow/bank/stream.py``
     - ``final.gds``
     - GDS with the platform's layer map and the kit's cell layouts
   * - ``views``
     - ``flow/common/views.tcl``, ``flow/common/abstract_lef.tcl``
     - ``views/milkfish_bank.lef``, ``views/milkfish_bank_{slow,fast,typical}.lib``, ``.v``, ``.spef``, ``.sdc``, ``.pins.tsv``
     - Views for the top, one OpenROAD session a corner
   * - ``scan-order``
     - ``flow/bank/scan_order.tcl``
     - ``views/scan_chains.tsv``
     - Order of the flops in each chain, for the shift simulation
   * - ``picture``, ``bank-pictures``
     - ``flow/bank/picture.*``, ``congestion.py``, ``congestion_picture.py``, ``route_picture.py``
     - ``runs/bank_place.png``, ``runs/bank_congestion.png``, ``runs/bank_route.png``
     - Pictures of the placed partition, of the guide demand at global route and of the routed partition
   * - ``ci-flow``
     - the stages up to ``global_place``, ``flow/bank/check_mode.tcl``, ``scripts/check_floorplan.py``
     - logs
     - The checks run on every landing
   * - ``test-checks``
     - ``tests/cases/floorplan_bad.tcl``
     - ``floorplan_bad.odb``
     - Shows that the floorplan check refuses a bad floorplan

The RTL is read from the list in ``designs/milkfish_bank.json``. ``make place BANK_RTL=DIR`` reads the bank's files from another directory instead, which serves a trial run on a copy.

Synthesis
---------

Synthesis maps to the LVT cells at SS, 0.63 V and 100 C. SLVT is loaded in the later stages but barred from repair until the clock tree is built, where timing repair may use it within the specification's limit of 35% of the cells. ABC maps for delay at the 1000 ps period (``abc -D``). No adder map is used, so adders are mapped by ABC for delay like the rest of the logic. The SRAM macros, the clock gate and the other cells that the wrappers instantiate are black boxes read from their Liberty.

Every flop is mapped to DFFHQNx1. It is the flop whose scan twin, SDFHx1, has the same output, so the scan swap needs no other change. The other flops are on the dont-use list (DFFHQx4, which Yosys picks otherwise and which has no scan twin, DFFHQNx2 and x3, and the negative-edge and reset flops). Registers keep their RTL names with a ``_reg`` suffix (``rd_data[7]_reg``), which the timing reports and the scan stitch rely on.

Floorplan
---------

The floorplan follows the Milkfish-TLA specification, section Floorplan. The width is set by the SRAM row and the height by the area or the aspect limit.

Each of the four lanes takes a column of two fakeram_256x64 macros (16.72 x 42.0 um). The sub-bank 0 macro is mirrored (MY) on the west and the sub-bank 1 macro is unmirrored on the east, so the pins of both, which lie on M4 along the macro's west edge in R0, face a shared channel of 7.3 um. Macro origins are kept on a 0.048 um grid, which puts every macro pin on an M4 track.

The macros are also placed on the global router's grid. CUGR routes on cells of 0.57 um counted from the die's lower left corner, and it ignores ``-grid_origin``. Every pin edge is put 0.024 to 0.072 um inside the macro from a cell boundary, so the column of cells that holds a macro's pins lies in the channel and the next column lies wholly over the macro. The floorplan walks from west to east and takes, for each macro, the first origin on the 0.048 um grid that meets this rule, with at least ``MACRO_CHANNEL`` (7.0 um) between the pin edges of a lane. This gives channels of 7.328 um, the next step of the grid, and the row runs from 0.432 to about 164.3 um. The core therefore reaches to one site (0.054 um) from the die's west and east edges, while the north and south margins stay at 0.54 um.

The core area counts cells and macros at 52% utilization, as the specification and sign-off's placement figure do::

    core height = (cell area + 8 x 702.24 um2) / 0.52 / 164.322 um

The aspect limit of 1.4 applies to the die, which is the partition's outline, so the die must be at least 164.430 / 1.4 = 117.45 um tall, and the core 116.37 um (431 rows of 0.27 um). The first complete bank netlist has 2,653.7 um2 of cells, which asks for a core of only 96.9 um, so the aspect limit binds: the core is 164.322 x 116.370 um, the die is 164.430 x 117.450 um and utilization starts at 43.3%, against the specification's 52%. A netlist would need about 4,300 um2 of cells, 60% more than the function calls for, to reach 52% in this outline. With 5 um channels the die was 155.304 x 110.970 um and utilization 48.5%, still short of 52%, and the router left 29 markers (run records bank_route_4 and bank_route_5).

The macros are found by query, as the instances of master fakeram_256x64, and sorted by hierarchical name. The lane is the index after ``lane`` in the name and the sub-bank is its last number, so ``g_lane[1].u_lane.g_macro[0].u_sram.u_macro`` is lane 1, sub-bank 0. The row stands 4.02 um above the core's south edge (4 um rounded up to the grid), so nets can leave the channels through the south end as well. Its south edge (4.56 um) is also a cell boundary. Rows are cut 1 um around each macro and taps (TAPCELL_ASAP7_75t_R) are placed every 25 um.

Routing room
------------

Each channel carries 278 nets (64 read data, 64 write data, 8 address bits, enable, write enable and clock of each of its two macros). At 5 um it held about 139 vertical tracks on M3 and 104 on M5, so not every net could leave through the north end. At 7.3 um it holds about 203 and 152, and some nets still leave south, run under the macros on M2 and M4 and climb over them on M5, which the macros leave free. The floorplan and the grid keep that path open:

- Every row below the top of the SRAM row plus the 1 um halo is removed, so the channels and the band below the row hold no cells. Their M2 tracks and pin access stay free for the nets.
- The rows are also cut over each channel mouth, 8 um deep and 6 um to either side of the channel. Every SRAM net turns there towards its logic, and the placer packed its registers right at the turn before.
- The M5 straps have seven pairs to a lane column. With 5 um channels their pitch (5.536 um) kept every pair out of the channels. With 7.3 um channels the pitch is 5.863 um and one pair falls in each channel, where it takes about 8 of the channel's 152 M5 tracks. The route is clean with it.
- The detailed router may put vias only on M1 pins. A via on a macro's 24 nm M4 pin puts its enclosure into the macro's obstruction and onto its first supply rail, which starts 48 nm inside the edge, so the macro pins are reached on M4 from the channel.
- The pins on the north edge keep 0.1 um from the M5 straps, which reach the die boundary.

Before the macros were put on the router's grid, the cell that held a macro's pins could lie mostly over the macro (0.53 um of its 0.57 um for lane 0, sub-bank 1). The global route then gave those nets M5 in a column that was mostly over the macro, and the detailed router came down there and ran M4 through the obstruction to the pin. M5 was kept off a strip of 1.2 um along each pin edge for a while, which only moved the descents further in and raised the overflow (run records bank_route_2 and bank_route_4).

With 5 um channels, CUGR still took about 20 nets, most of them read data, up the pin column of the channel and then across one or two cells of a macro's M4, which it sees as a zero capacity that costs but does not forbid, to reach free M5 over the macro. Near the top of each channel it counted 80 to 88% of the vertical tracks in use. These crossings were most of the overflow and all of the 29 markers of run bank_route_4.

A wider channel removes them. With ``MACRO_CHANNEL`` at 7.0 the channels are 7.328 um (the next step of the grid after 6.752 um), and only 2 nets still reach past a pin cell into a macro. The detailed route then has no marker, and timing holds after extraction at SS and FF (run record bank_route_5). CUGR still reports an overflow of 99, most of it on M4 in the row of cells just above the macros' halo, which the detailed router clears. The price is a die of 164.430 x 117.450 um, exactly at the aspect limit, with utilization starting at 43.3%, and one M5 strap pair in every channel, because seven pairs a lane column are then closer together than the channel is wide. The settings now take the 7 um channel, and the floorplan check allows 7.0 to 7.9 um.

Global placement runs at a target density of 0.40. The cells take only about 27% of the core beside the macros, and the lower target spreads the lane logic over the whole area above the row instead of packing it towards the channels.

Pins
----

Every signal pin is on the north edge, on M3. The plan put them on M3 and M5, but the east partitions are mirrored at the top, and a mirrored partition cannot have pins on both layers on the top's tracks (see the top's flow, Floorplan). Each lane's data pins sit above its column, and the control, clock and test pins at the east end.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Region on the north edge (from the core's west edge)
   * - ``rd_data``, ``wr_data``, ``fill_data`` bits [64p+63:64p] and ``wr_strb`` bits [8p+7:8p] of lane p
     - 200 a lane, 800 in all
     - 38.556 p to 38.556 (p + 1) um, lane 3 ending where the control pins start
   * - ``core_clk``, ``rst_n``, ``rd_valid``, ``rd_addr``, ``rd_data_valid``, ``wr_valid``, ``wr_addr``, ``wr_credit``, ``fill_valid``, ``fill_addr``, ``fill_credit``, ``bank_hold``, ``scan_en``, ``scan_in``, ``scan_out``
     - 41
     - the last 8 um before the core's east edge

The pins are placed once in the floorplan and again after the first global placement, so that each pin lands next to its logic within its region.

Power grid
----------

The grid has M1 and M2 rails on every row and M5 strap pairs of 0.12 um across the whole block, at a pitch that puts one pair just west and the next just east of each channel, so that none falls in a channel (see Routing room). On the depth-6 outline the pitch is 8.143 um. The rows between the two macro groups end 2 um short of the macros' inner pin edges, and that pitch left their last 6.4 um (west) and 5.8 um (east) with no strap above them. The SRAM clock buffers of the lower lanes are legalized onto exactly those ends, and the drop there read 1.149% on run bank_route_8. One more pair on the first and on the last site of those rows feeds them (0.51% on run bank_route_9). It stops at the top of the rows, because vias above would sit under the north edge's pins, so the stage holds it there with an M5 obstruction over the band while the grid is made. The straps run over the macros, which block only M1 to M4, and a macro grid with ``add_pdn_connect`` puts vias from the straps to the macros' M4 supply pins. The straps are the partition's supply pins (VDD and VSS on M5), and nothing of the grid goes above M5. The stage fails if any supply pin of a cell or macro has no net, and ``check_power_grid`` must find both nets whole.

Scan
----

OpenROAD has no usable scan replacement for ASAP7, so the flow swaps flops itself. After the floorplan, each DFFHQNx1 is rebuilt as an SDFHx1 of the same name on the same nets, with SE on ``scan_en``. After the first global placement the flops are stitched by location into two chains of equal length, in a serpentine over bands 10 um tall. Chain c starts at ``scan_in[c]`` and ends at ``scan_out[c]``, replacing the tie that the RTL puts on that port. SDFHx1 has only QN, so the data is inverted at every stage of a chain. The partition has no synchronizer, so no chain ends on one.

Placement
---------

Global placement runs first without the pins, then with the chains and pins in place and timing-driven at a target density of 0.40. The placement stage then buffers every port, repairs slew, capacitance and fanout (``repair_design``), places in detail and mirrors cells for wire length. Timing is reported at SS with the functional SDC, its 5% derates on cells and nets and 10% on the macros, and ideal clocks. Routing layers are M2 to M5 for signals. From the global route on, the clock is routed on M4 and M5.

Clock tree
----------

The registers get a tree of LVT buffers (BUFx16f at the root, BUFx4, BUFx8 and BUFx12 below) built by ``clock_tree_synthesis`` with sink clusters of 20 and at most 19 um across, half a lane column, so a cluster never reaches over a channel mouth. Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``) because the platform's estimate of 51 ohm/um is M2's, and M5 has 19 ohm/um. The tree is routed on M4 and M5.

The SRAM clock pins are taken off the clock net before the tree is built, since the tree builder would balance them with the registers. The two macros of a lane have their clock pins side by side at the top of the shared channel, so one BUFx4 at the mouth serves both, and the four lane buffers hang on the net after the tree's root buffer. In the routed partition the macros are clocked about 70 ps ahead of the registers' mean arrival at SS (172 against 244 ps) and about 50 ps ahead at FF (108 against 157 ps). The macros' 50 ps hold on address, data and enables is met by that lead plus the registers' clock-to-output, and no hold buffer drives a macro pin in the routed partition. The price is setup time on the register to macro paths, which are one register and a short wire and keep several hundred ps. The macro's read data is launched early by the same amount, which helps the read path into the output register.

After the tree the SDC is read again with ``::clock_tree_built`` set, so the port budgets count from the registers' mean clock arrival, and timing is repaired at SS and FF together with SLVT and the HB delay cells allowed. Scan enable is released for the repair, so the shift paths of the chains (one QN to the next SI) get hold repair at FF as well. It is static in functional operation and shifts at 10 ns, so its own setup paths are left out of the 1 ns repair with a false path that exists in the flow session only. The repair margins are 10 ps for setup and 15 ps for hold.

Routing
-------

Global routing uses CUGR (``global_route -use_cugr``). FastRoute, the default router, takes M5 over the macros as blocked although their LEF obstructs only M1 to M4, so in its model the channel nets can only leave north and the channels overflow. With the macros present FastRoute counts 396,716 M5 resources, and 592,219 with them removed, the 32% of the die that they cover. CUGR routes the partition in a few seconds and puts about 190 nets onto M5 over the macros and about 210 into the band below them. It runs once per session, because a second run in one session lost the guides of some nets (GRT-0076). Region adjustments have no effect on CUGR. Layer adjustments do change its result, but none is set.

The ``global_route`` stage routes the tree's result, repairs timing on the routed wires at SS and FF and legalizes. The ``detail_route`` stage then routes the repaired netlist again, checks antennas and runs the detailed router on 8 threads for 20 iterations. The router settles within about 15 iterations here, and the later ones, with their wider windows, take minutes each without gain. Both stages stop when CUGR reports more total wire overflow than ``ROUTE_OVERFLOW_LIMIT`` (120). CUGR reports some overflow on this partition even with the macros removed, and the detailed router clears it (run ``bank_route_6``: 72 after the tree, 48 on the repaired netlist). ASAP7's technology LEF has no antenna rules, so ``check_antennas`` can only confirm that nothing is found.

The ``eco_route`` stage is an ECO on the routed database, and ``final`` reads its result. With ``ECO_SCOPE := marked`` it reroutes the nets of the detailed router's last report, with an obstruction over each marker on its layer and the next, 0.1 um larger all round, and with V4 blocked over the SRAMs; the obstructions hold for the reroute only. That cleared the one marker that run ``bank_route_6`` left. With ``ECO_SCOPE = sram`` every SRAM net is rerouted as well, which did not remove the M4 shorts inside the SRAM outlines of run ``bank_route_3``.

The ``final`` stage fills every gap in the rows with FILLER and FILLERxp5 cells, writes the database, the DEF and the netlist before extraction (which drops the router's patches), extracts with the platform's RCX rules and reports timing at SS and FF with the SPEF read for each corner. The GDS is streamed by KLayout from the DEF with the platform's layer map and the flow's own LEF files, and the kit's cell layouts are merged in. The SRAMs have no layout and stay empty cells, which sign-off takes as black boxes.

Views for the top
-----------------

``make views`` writes the partition's views to ``build/milkfish_bank/views``. Each Liberty view (``slow``, ``fast`` and ``typical``) is written by ``write_timing_model`` in an OpenROAD session that loads only that corner's libraries, since with several corners loaded the fast view would get the slow clock-to-output. The SDC for the views is the functional one without ``set_driving_cell``, which ``write_timing_model`` would otherwise count into every arc, and scan enable is left free so that the model keeps the shift arcs of ``scan_in``. The slow session also writes the netlist. The LEF abstract (``write_abstract_lef``) and the pin list are written in a session of their own, and the SPEF of the final extraction is copied beside them.

``make scan-order`` writes ``views/scan_chains.tsv``. It follows each chain from ``scan_in[c]`` through buffers and inverters to every SI pin in turn and on to ``scan_out[c]``, and fails if a chain is broken or if the chains do not hold every scan flop once. For each flop it gives the chain, the position from ``scan_in`` (0 first), the instance and whether the data at its SI is inverted with respect to ``scan_in``. SDFHx1 inverts again on QN.

Hand-off views
--------------

``make handoff`` writes the views that chip integration takes for both levels into ``build/handoff/milkfish_bank`` and ``build/handoff/milkfish_tla``. It reads each level's ``final.odb`` and, from the same folder, ``final.gds``, ``final.spef`` and the top's ``bump_sites.txt``. By default these are the final files of ``build/milkfish_bank`` and ``build/milkfish_tla``, and ``HANDOFF_BANK_DB`` and ``HANDOFF_TOP_DB`` can name another final database. The files are hashed into the stamps and are no prerequisites, so the target never starts a level's flow, and a missing file stops it. The Liberty and LEF views are written by the same scripts as the partition's views for the top.

.. list-table::
   :header-rows: 1

   * - View
     - File (``LEVEL`` is ``milkfish_bank`` or ``milkfish_tla``)
     - Written by
   * - GDS
     - ``LEVEL.gds``
     - copy of ``final.gds``
   * - LEF abstract
     - ``LEVEL.lef``
     - ``flow/common/abstract_lef.tcl``
   * - Pin list (name, edge, layer, x, y in um, tab separated)
     - ``LEVEL.pins.tsv``
     - ``flow/common/abstract_lef.tcl``
   * - Liberty at SS, TT and FF
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``flow/common/views.tcl``, one session a corner
   * - Netlist
     - ``LEVEL.v``
     - ``flow/common/views.tcl``, slow session
   * - SPEF
     - ``LEVEL.spef``
     - copy of ``final.spef``
   * - SDC of the ``func`` and ``shift`` modes
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``flow/common/mode_sdc.tcl``

Beside them each Liberty session leaves the SDC that it wrote the view with (``LEVEL.slow.sdc`` and so on) and the clock latency at its corner (``clock_latency_slow.rpt`` and so on). The top's Liberty at each corner times the partitions by their own hand-off view of that corner. The platform has one set of extraction rules, so one SPEF serves every corner. The netlist holds the fill and tap cells, which have no Liberty view.

The SDC of a mode is the committed one as the timer holds it on the final database with SS and FF loaded, written by ``write_sdc``. Every name in it is resolved and each port budget counts from the register that ``at_mean_arrival`` chose, named by ``-reference_pin``, so the file reads in any OpenSTA session without the sign-off's procedures. Its units are ps and fF. Note that ``write_sdc`` drops the comments, so the reason of each timing exception stands only in the committed constraints.

Every layer that a level uses is obstructed whole in its LEF. The partition's supply pins are its M5 straps. The power stage of the top makes pins of its M9 straps and only of the M8 straps' ends, so the hand-off adds every M8 strap to the supply pins, and each bump site becomes a port of class BUMP on its M9 strap, as wide as the strap and as long as the span of the bump's feed points. On each layer up to M5 the top's obstruction is split so that the 30 x 30 um keep-out is a rectangle of its own, with a comment that reserves it for the SoC's monitor. It stays obstructed (Integration notes, section Keep-out). The script stops if the block's routing obstructions are not exactly that square at the north-east corner, or if a cell or a signal pin lies in it.

``make handoff-check`` reads the views back in fresh sessions and builds nothing. Each LEF is read into OpenROAD with the technology LEF. Its signal pins must match the pin list, its supply pins must have shapes on M5 (partition) or on M8 and M9 (top), and the top's keep-out must be an obstruction of its own on M1 to M5 with no pin in it. Each Liberty view is read into OpenSTA with the level's netlist, the cell and macro views of its corner, the SPEF and the ``func`` SDC at every corner, and the ``shift`` SDC at SS. Every instance but the fill and tap cells must link, and the view's pins must match the netlist's ports in name and direction. VDD and VSS are the exception, because ``write_timing_model`` gives them as inputs without arcs and the netlist has no supply ports. ``report_checks`` then runs for setup and hold. The last line counts the sessions that passed and failed.

Port budgets
------------

The budget of every partition port is 550 ps for the outside and 0 ps as its minimum, counted from the mean clock arrival at the partition's registers, for inputs and outputs alike. The outside path of the far banks is derived in the Milkfish-TLA specification, section Timing budgets, and takes about 145 ps into a partition and about 200 ps out of it. The inside of the partition then has 1000 - 30 - 550 = 420 ps for each port path. Every port is registered inside the partition, so an inside path is a port buffer and a wire to the register's D pin, or a register, a wire and a port buffer. After placement these take at most 115 ps for data inputs and 277 ps for outputs, against the 420 ps. ``rst_n`` is the exception, because the synchronous reset passes three gates before the registers, and it takes 293 ps in the first placement.

``rst_n`` is synchronous and already synchronized, so it gets the data budget. The inputs, the clock among them, are driven by BUFx4 and the outputs carry 10 fF, about 60 um of M6 and M7 wire and the top's repeater. In the ``func`` mode ``scan_en`` is held at 0, and in ``shift`` at 1 with the clock at 10 ns and the same budgets.

Checks
------

The flow stops on any of these faults:

- An SDC name that matches nothing, in either mode (``global_place`` for ``func``, ``ci-flow`` for both).
- An unconstrained endpoint or another ``check_setup`` finding, once the chains are stitched.
- A macro off the 0.048 um grid, outside the core or over another macro (``floorplan``), or any illegal cell after legalization (``check_placement`` on a legalized copy in ``global_place``, and on the result in ``place``).
- A supply pin without a net, or a supply net that is not whole (``power``, and ``check_power_grid`` again in ``place``).

``scripts/check_floorplan.py`` then holds the database and the settings to the floorplan and scan targets.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
   * - utilization
     - cells of the synthesized netlist and macros over the core within 2 points of 52%, or below that with the core held at the aspect limit
   * - aspect
     - 1.0 to 1.4
   * - macro row
     - eight macros in one row, 3.5 to 4.5 um above the core's south edge, on the 0.048 um grid, fixed, inside the core, no overlap
   * - orientation and lane column
     - sub-bank 0 MY west of sub-bank 1 R0 in every lane, channel 4.5 to 5.5 um
   * - pin side, layer, lanes and control
     - signal pins on the north edge on M3 or M5, data pins over their lane's column, the rest within 10 um of the east end
   * - routing and supply layers
     - settings within M1 to M5, supply pins and shapes on M5 and below
   * - scan chains
     - two chains from ``scan_in`` to ``scan_out`` that hold every scan flop once, through buffers and inverters

``make test-checks`` writes a copy of the placed database with lane 0's sub-bank 0 macro turned to R0 and ``rd_valid`` on the south edge, and passes only if the checker fails on the orientation and the pin side.
