Partition flow
==============

The bank partition ``milkfish_bank`` is built by its own Yosys and OpenROAD scripts, one for each stage. Each stage reads the checkpoint of the stage before it from ``build/milkfish_bank`` and writes its own, and ``make`` runs them in order. A stage starts from a stamp file that holds a hash of its inputs (scripts, constraints, the previous checkpoint and the settings in ``flow/bank/config.mk``). The stamp is rewritten only when that hash changes, so ``make`` reruns a stage when the content of an input changes and never because of a file date alone. OpenROAD runs with 8 threads, so a run repeats exactly.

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
   * - ``picture``
     - ``flow/bank/picture.tcl``, ``flow/bank/picture.py``
     - ``runs/bank_place.png``
     - Picture of the placed partition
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

The floorplan follows the Milkfish-TLA specification, section Floorplan. The width is set by the SRAM row and the height by the area.

Each of the four lanes takes a column of two fakeram_256x64 macros (16.72 x 42.0 um). The sub-bank 0 macro is mirrored (MY) on the west and the sub-bank 1 macro is unmirrored on the east, so the pins of both, which lie on M4 along the macro's west edge in R0, face a shared channel of 5 um. Columns abut back to back, where the macros have no pins. Macro origins are kept on a 0.048 um grid, which puts every macro pin on an M4 track, so the columns step by 38.496 or 38.448 um and the row is 154.224 um long once the core is rounded to 8 sites (0.432 um).

The core area counts cells and macros at 52% utilization, as the specification and sign-off's placement figure do::

    core height = (cell area + 8 x 702.24 um2) / 0.52 / 154.224 um

For the estimated 2,900 um2 of cells this gives 106.2 um, so the aspect limit of 1.4 binds first. It raises the core to 110.16 um (408 rows of 0.27 um), where utilization starts at 50.1%. A netlist of more than about 3,220 um2 of cells makes the core taller than that limit, and the core then grows with the cells at exactly 52%. The first complete bank netlist has 2,653.7 um2 of cells, which asks for 103.4 um, so its core is also held at 110.16 um and utilization starts at 48.7%. The die adds a margin of 0.54 um on every side, which makes it 155.304 x 111.240 um.

The macros are found by query, as the instances of master fakeram_256x64, and sorted by hierarchical name. The lane is the index after ``lane`` in the name and the sub-bank is its last number, so ``g_lane[1].u_lane.g_macro[0].u_sram.u_macro`` is lane 1, sub-bank 0. The row stands 4.02 um above the core's south edge (4 um rounded up to the grid), so nets can leave the channels through the south end as well. Rows are cut 1 um around each macro and taps (TAPCELL_ASAP7_75t_R) are placed every 25 um.

Pins
----

Every signal pin is on the north edge, on M3 or M5. Each lane's data pins sit above its column, and the control, clock and test pins at the east end.

.. list-table::
   :header-rows: 1

   * - Pins
     - Region on the north edge (from the core's west edge)
   * - ``rd_data``, ``wr_data``, ``fill_data`` bits [64p+63:64p] and ``wr_strb`` bits [8p+7:8p] of lane p
     - 38.556 p to 38.556 (p + 1) um, lane 3 ending where the control pins start
   * - ``core_clk``, ``rst_n``, ``rd_valid``, ``rd_addr``, ``rd_data_valid``, ``wr_valid``, ``wr_addr``, ``wr_credit``, ``fill_valid``, ``fill_addr``, ``fill_credit``, ``bank_hold``, ``scan_en``, ``scan_in``, ``scan_out``
     - the last 8 um before the core's east edge

The pins are placed once in the floorplan and again after the first global placement, so that each pin lands next to its logic within its region.

Power grid
----------

The grid has M1 and M2 rails on every row and M5 straps of 0.12 um at a pitch of 5.4 um across the whole block. The straps run over the macros, which block only M1 to M4, and a macro grid with ``add_pdn_connect`` puts vias from the straps to the macros' M4 supply pins. The straps are the partition's supply pins (VDD and VSS on M5), and nothing of the grid goes above M5. The stage fails if any supply pin of a cell or macro has no net, and ``check_power_grid`` must find both nets whole.

Scan
----

OpenROAD has no usable scan replacement for ASAP7, so the flow swaps flops itself. After the floorplan, each DFFHQNx1 is rebuilt as an SDFHx1 of the same name on the same nets, with SE on ``scan_en``. After the first global placement the flops are stitched by location into two chains of equal length, in a serpentine over bands 10 um tall. Chain c starts at ``scan_in[c]`` and ends at ``scan_out[c]``, replacing the tie that the RTL puts on that port. SDFHx1 has only QN, so the data is inverted at every stage of a chain. The partition has no synchronizer, so no chain ends on one.

Placement
---------

Global placement runs first without the pins, then with the chains and pins in place and timing-driven at a target density of 0.62. The placement stage then buffers every port, repairs slew, capacitance and fanout (``repair_design``), places in detail and mirrors cells for wire length. Timing is reported at SS with the functional SDC, its 5% derates on cells and nets and 10% on the macros, and ideal clocks. Routing layers are M2 to M5 for signals and clocks.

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
