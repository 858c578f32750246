Own checks
==========

Our own checks cover what the sign-off command does not: a four-state simulation of the reset, a scan shift through every chain of the partition and of the whole design, flat timing across both levels, and the targets that add up across the levels. Both are driven by ``make`` and both fail when they cannot run. Each has a bad input under ``tests/cases`` and a target of its own that expects the check to catch it.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
     - Run time
   * - ``make xstate-check``
     - Four-state reset of ``milkfish_tla`` and of ``milkfish_bank`` alone, in Icarus
     - 1 s, or about 10 s with Yosys elaboration
   * - ``make test-xstate-check``
     - The partition's check on a copy of its RTL whose write credit counter has no reset
     - 1 s
   * - ``make scan-shift``
     - Shift simulation of the partition's placed netlist, both chains
     - 105 s
   * - ``make test-scan-shift``
     - The same on a netlist copy with one chain cut
     - 90 s
   * - ``make top-scan-shift``
     - Shift simulation of the top's latest stitched netlist with the final partition in every instance, all nine chains, in Verilator
     - 240 s
   * - ``make test-top-scan-shift``
     - The same on a copy with chain 5 cut in the top's own segment
     - 240 s
   * - ``make flat-timing``
     - Flat timing of both levels with extracted parasitics, both modes at SS and FF
     - about 11 min
   * - ``make test-flat-timing``
     - The slow functional session with an unextracted SPEF for ``u_bank3``
     - about 35 s
   * - ``make target-check``
     - Cells, SLVT share, macros and the IR drop of both levels added
     - 3 s
   * - ``make test-target-check``
     - The same with drops of 1.4% and 1.7% from two report files
     - 3 s

``make checks`` runs ``xstate-check``, ``scan-shift`` and ``top-scan-shift``. The results go to ``build/checks``.

Four-state reset
----------------

The testbench starts the design with no state initialized, so Icarus begins every register and memory word at X. Every input is held at a known value (valids low, ``s_axi_bready`` and ``s_axi_rready`` high, the memory port's readies high, data and scan inputs zero, ``scan_en`` low). Both clocks run, ``core_clk`` at 1 ns and ``ring_clk`` at 10 ns. ``core_rst_n`` and ``ring_rst_n`` are held low for 20 ring cycles and released together, off the clock edges. The check starts 4 ring cycles later, when both synchronized resets have ended, and samples the outputs below on every falling edge of ``core_clk`` for 30 ring cycles. Each output that is ever unknown is printed once by name, with the time, and the check fails.

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs that must be 0 or 1
   * - ``milkfish_tla``
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rresp``, ``s_axi_rlast``, ``m_axi_arvalid``, ``m_axi_rready``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_wlast``, ``m_axi_bready``, ``ring_out_valid``, ``scan_out``
   * - ``milkfish_bank``
     - ``rd_data_valid``, ``wr_credit``, ``fill_credit``, ``bank_hold``, ``scan_out``

The SRAM and descriptor macros are simulated from their models in ``tb/macros``, and the partitions inside the top from their RTL; a macro with neither fails the check. The partition receives ``rst_n`` already synchronized, so its testbench holds it low for 20 cycles, releases it on a falling edge and checks for 200 cycles. ``scan_out`` is tied low in the RTL at both levels, since the chains are stitched after placement, so it is held to the same rule. The wrapper ``mf_clock_gate`` instantiates the kit cell ``ICGx1_ASAP7_75t_L``. Its model is taken at run time from the kit's RVT Verilog model of the same cell, with its latch primitive, and renamed to the LVT cell. The copy is written to ``build/checks`` only.

Icarus 13 cannot elaborate this RTL with ``-g2012``, and ``-g2009``, ``-g2005-sv``, ``-gxtypes``, ``-gno-strict-expr-width`` and ``-gno-io-range-error`` give the same errors. The check then prints each place once and fails. There are 17 places in ``rtl/bank`` and 17 more in ``rtl/top``, of three kinds.

.. list-table::
   :header-rows: 1

   * - Construct
     - Example
     - Places
   * - A variable index on an outer dimension of a packed array of more than one dimension, read or written
     - ``older[f][e] <= ...`` in ``mf_bank_control``
     - ``mf_bank_lane.sv``, ``mf_bank_control.sv``, ``mf_dir_lru.sv``, ``mf_dir_table.sv``, ``mf_fill_engine.sv``
   * - An unpacked array assigned whole
     - ``s2_tree <= level3`` in ``mf_addr_gen``
     - ``mf_addr_gen.sv``
   * - A conditional expression assigned to an enumerated variable
     - ``step <= ... ? DRAIN : SELECT`` in ``mf_maint``
     - ``mf_maint.sv``

Icarus stops after elaboration errors, so more places may appear once these are gone. No command-line option of Icarus avoids them. With ``XSTATE_ELABORATION=yosys`` the check simulates the RTL as Yosys elaborates it with ``read_slang`` and writes it back as Verilog. Note that this is stricter than the RTL, because a multiplexer whose select is unknown gives X wherever its inputs differ, where an ``if`` in the RTL takes one branch. With that option the results are as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Unknown outputs
   * - ``milkfish_tla``
     - fail
     - ``s_axi_bresp``, ``s_axi_rresp``, ``s_axi_rlast``
   * - ``milkfish_bank``
     - pass
     -

The three outputs of the top come from registers that have no reset. ``s_axi_rresp`` and ``s_axi_rlast`` are bits of the R output register in ``mf_rbuf``, which is loaded only through its clock gate, and ``s_axi_bresp`` is read from the B response store of ``mf_write_ctx``. They stay unknown until the first beat or response passes.

The bad input ``tests/cases/xstate_no_reset.patch`` takes the reset off the write credit counter ``owed`` in ``mf_bank_control``. ``make test-xstate-check`` applies it to a copy of ``rtl`` in ``build/checks`` and passes only when the check fails and names ``wr_credit``. It therefore passes only with ``XSTATE_ELABORATION=yosys``, because Icarus cannot reach the simulation otherwise.

Scan shift
----------

The check takes the latest database of the partition from ``global_place`` onwards (``SCAN_DB`` selects another) and writes its netlist. The chain order is the ``scan_chains.tsv`` that ``make scan-order`` writes for ``final.odb``. For an earlier stage the same tracer, ``flow/bank/scan_order.tcl``, reads the database, so the check works before the partition is routed. A database without scan flops, or whose chains do not reach ``scan_out``, fails the check with a message saying so.

The netlist is simulated in Icarus with the kit's Verilog cell models. These exist only as RVT, so a run-time copy in ``build/checks`` renames them to the LVT and SLVT cells. The flops' outputs get 10 ps of delay in that copy because the models have no delay otherwise, and a flop behind a deeper branch of the clock tree would take the new value of the flop before it. The SRAMs use the project's own macro model.

The testbench holds ``scan_en`` high, runs ``core_clk`` at 10 ns and feeds one stream into both ``scan_in`` bits: ``0011`` repeated for the longest chain plus 16 cycles, then a single one followed by zeros for as long again. Every SDFHx1 stage inverts, since the cell has only ``QN``, so a chain with an odd parity of inversions from its input to ``scan_out`` delivers the stream inverted. For each chain the check compares ``scan_out`` from cycle L on with the stream delayed by L cycles, where L is the length from the chain order, inverted by that parity. Any difference fails. The delay at which the whole output matches the stream is reported as the measured length.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops in the order
     - Measured length
     - Output
     - Result
   * - 0
     - 1731
     - 1731
     - inverted
     - pass
   * - 1
     - 1730
     - 1730
     - true
     - pass

These figures are the same for the partition's ``global_route.odb``, ``routed.odb`` and ``final.odb``. The order of flops within a chain cannot be seen from the ports, so two flops swapped in a chain give the same stream and only the lengths and the inversion are compared with the order.

``tests/cases/scan_cut.py`` writes a copy of the netlist in which the ``SI`` pin of the middle flop of chain 0 is tied low. ``make test-scan-shift`` passes only when the check fails on that copy and names chain 0. On ``global_route.odb`` and on ``final.odb`` the check reports chain 0 with no measured length and 890 wrong bits.

Scan shift of the top
---------------------

The top's check takes the latest stitched database of ``milkfish_tla`` (``TOP_SCAN_DB`` selects another) and the partition's ``final.odb``, and writes a netlist of each. ``flow/top/scan_order.tcl`` follows every chain from ``scan_in[k]`` through buffers and inverters, counting inversions, to the next ``SI`` pin. When it reaches the ``scan_in[j]`` pin of a partition instance, it inserts that partition chain from the partition's own order, with the instance name before a slash, and goes on from the ``scan_out[j]`` pin of the same instance. The last row of each chain is its ``scan_out`` port with the inversion seen there. The tracer fails when a chain does not reach its port, or when the chains do not hold every scan flop of the top and every partition chain exactly once.

The testbench is the partition's, with the top's ports. Functional inputs are held at zero, both resets are released and ``scan_en`` is high, which also opens every ICG through its ``SE`` pin. ``core_clk`` and ``ring_clk`` both run at 10 ns, in phase, so one falling edge serves all nine chains. The stream and the comparison are the same as for the partition.

Icarus took 44 minutes on the whole design, so the top runs in Verilator (``TOP_SCAN_SIMULATOR=icarus`` selects Icarus). Verilator cannot read the kit's primitives, so the cell models are written by Yosys from the functions in the slow LVT and SLVT Liberty views. Liberty gives the clock gates no function, so they get a small latch model, and the tap and filler cells are empty. The C++ is compiled without optimization. The build then takes about 3.5 minutes and the run about a second. Note that Verilator is two-state, so an undriven ``SI`` reads as 0 rather than X. Such a chain still fails, because the stream never matches a constant. On the partition alone, Verilator gives the same result as Icarus, and Icarus gave the same nine results as the table below on the top's placed database.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops of the top
     - Partition chain
     - Measured length
     - Output
   * - 0, 2, 4, 6
     - 1921
     - chain 0 of ``u_bank0`` to ``u_bank3``, 1731 flops
     - 3652
     - true
   * - 1, 3, 5
     - 1921
     - chain 1 of ``u_bank0`` to ``u_bank2``, 1730 flops
     - 3651
     - inverted
   * - 7
     - 1917
     - chain 1 of ``u_bank3``, 1730 flops
     - 3647
     - inverted
   * - 8
     - 135 (``ring_clk``)
     -
     - 135
     - inverted

These figures are from a trial of the top before its last floorplan change (placed and clock tree databases), with the partition of run bank_route_2. ``make test-top-scan-shift`` ties low the ``SI`` pin of the middle flop of the top's own segment of chain 5 (``tests/cases/scan_cut.py --chain 5``). It passes only when chain 5 fails and the other eight chains pass. On that database chain 5 had no measured length and 1835 wrong bits.

Flat timing
-----------

The sign-off command times the top with each partition as its Liberty view, so a path that crosses a partition pin is never timed on its real wires. ``make flat-timing`` times the whole design flat in OpenSTA instead. Each session links ``milkfish_tla`` with ``u_bank0`` to ``u_bank3`` from the routed netlists of both levels and reads the top's SPEF and the partition's SPEF once for each instance. There is one session for each mode and corner, with the LVT and SLVT cells of that corner only (SS at 0.63 V and 100 C, FF at 0.77 V and 0 C). ``fakeram_256x64`` and ``fakeregfile_32x46`` have only a typical view, so every figure through them is an estimate.

The top's SDC for the mode is read once the clock tree counts as built, so ``at_mean_arrival`` propagates every clock. Note that in OpenSTA this mean covers every register and macro clock pin of both levels, and the report also gives the mean over the top's own registers. The SPEF files are read again after the SDC, because a load set after them is timed wrongly. Of the partition's SDC only its derates on library cells still apply flat. Its clock, case analysis, drivers, loads and port delays give way to the top's clock and the real paths, and its port delays, period and setup uncertainty are kept as the budgets. A command there that the script does not know fails the check, so a new constraint must be sorted into one group or the other.

In shift mode the top's SDC holds ``scan_en`` at 1 on the ``SE`` pins of every scan flop it finds, and flat these include the partitions' flops, so every chain is timed across both levels.

.. list-table::
   :header-rows: 1

   * - Part
     - Sessions
     - Contents
   * - Slack
     - all
     - Setup and hold WNS, TNS and violating endpoints in each mode at both corners
   * - Clock
     - ``func``
     - Earliest and latest ``core_clk`` arrival, and the skew of the latest, at the top's registers, the descriptor macros, and each partition's registers and SRAM clock pins
   * - Read round trip
     - ``func``
     - For each partition, four legs with data delay and slack (setup at SS, hold at FF): request register to input register, input register to SRAM, SRAM to output register, output register to the top's capture register
   * - Placement
     - ``func`` at SS
     - The partition whose request and return legs take longest, and the places of each partition, its legs' registers and pins, from the top's DEF and the partition's LEF
   * - Budgets
     - ``func`` at SS
     - The worst path into and out of each instance, and the path that uses most of a budget, split at the partition pin

The budgets are the partition's own: 550 ps outside, and the period less 550 ps and the setup uncertainty inside (420 ps), both from the mean clock arrival at the partition's registers. For an input the outside part ends at the first pin inside the partition. For an output the inside part ends at the last pin inside. The net that crosses the pin counts as outside, and the two margins add up to the path's slack.

The check fails, with a line that starts with FAIL and gives the reason, on a missing input, a cell or module that does not link (fill and tap cells aside), a loaded net without full parasitics, a warning while reading the SPEF files or the top's SDC, a clock that is not propagated, any warning of ``check_setup``, negative slack in any mode at either corner, or a report part that cannot be made. A session takes about 3 minutes in ``func`` and 2.5 in ``shift`` and uses about 3 GB. ``tests/cases/flat_unextracted.spef`` is a partition SPEF that holds one net of its port. ``make test-flat-timing`` reads it for ``u_bank3`` and passes only when the check fails and names the parasitics of ``u_bank3``. It takes about 35 s and needs the routed top.

Targets across both levels
--------------------------

``make target-check`` holds both levels to the targets that sign-off does not add up across the hierarchy. It reads the final database of each level and the ``report.json`` of each level's sign-off run. ``TARGET_BANK_DB``, ``TARGET_TOP_DB``, ``TARGET_BANK_REPORT`` and ``TARGET_TOP_REPORT`` select other files. The cell limits come from the locked limits. A cell is any instance except a macro, a partition, a filler or decap (LEF class ``CORE SPACER``), a tap or an end cap, which is the rule of sign-off's ``placed_cells`` figure. A cell is SLVT when its master name ends in ``_ASAP7_75t_SL``. The whole design counts the partition's database once for each partition instance at the top, and adds the top's own cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - ``cells``
     - At most 42,000 in the partition, 108,000 of the top's own and 276,000 in all, the planned counts of the locked limits
   * - ``SLVT``
     - At most 35% of cells at each level and in all
   * - ``macros``
     - 8 ``fakeram_256x64`` in the partition, 3 ``fakeregfile_32x46`` and four partitions at the top, 35 in all
   * - ``ir drop sum``
     - At most 3% on each rail for the partition's drop and the top's added

Each level's own share of the drop (1% in the partition, 2% at the top) is sign-off's bar at that level, so the check only prints it. The drop of each rail is read from the ``drop/VDD`` and ``drop/VSS`` items of the report's ``ir`` check, because its figures give only the worse rail. A report counts only if it lists, by hash, the database that the check reads, and the two drops are added only when both levels were run at one supply. A missing or unreadable database or report fails its items, so the top fails until it has been routed and signed off. ``make test-target-check`` runs the check with the two reports in ``tests/cases``, where the partition drops 1.4% on VDD and the top 1.7%, and passes only when the check fails on the sum of 3.1%.
