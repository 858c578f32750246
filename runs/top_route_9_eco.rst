Run top_route_9, ECO stages, flat timing and the function checks
=================================================================

This record continues ``top_route_9`` (commit 0fc5e3a) from its routed database. The ECO stages ran at commits 5b40f07 to 3e2d79d, which changed only the ECO scripts, so the stages before them are those of the run. Figures are from the stage logs under ``build/milkfish_tla``, from flat timing and sign-off runs named below, and from probes on the databases whose scripts were not committed.

Function and logic checks
-------------------------

``signoff run signoff/milkfish_tla.toml --only lock,design,bench,coverage,mutants,gatesim,equiv,rtl,crossings,frozen,macros,antenna,sdc,constrained,exceptions -j 4`` on the final netlist that the record of ``top_route_9`` describes (made from the routed database without the ECO stages), 3,302 s:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, crossings, equiv, bench (16 runs), coverage, macros, gatesim (24 items), mutants, exceptions, sdc, constrained
     - pass
   * - rtl
     - 7 of 7 items pass; the check failed only because its pending row no longer had anything under it, and the row was removed (commit 7583486)
   * - frozen, antenna
     - not applicable (nothing frozen; the kit has no antenna rules)

The bench figures: hit latency 10 cycles at minimum and maximum, 2,048 beats in 2,048 cycles, 128 cycles per tile fill with and without alternate dirty blocks. The mutants check passes with four survivors noted: ``mf_rbuf.sv`` line 100 (the output gate's enable), ``mf_addr_gen.sv`` line 71 (``last_write``), ``mf_bank_control.sv`` line 403 (``wait_count``) and ``mf_wb_engine.sv`` line 129 (``plan_busy``). Since then (commit 7629102) the bench catches two of them: in the ``policy`` run a read among 400 full-strobe single-beat writes must get its first beat before the last AW is taken (on a copy with ``last_write`` stuck, the read waited 370 cycles), and in the ``forward`` run the gaps that one bank's ``bank_hold`` makes in a read stream stand at least 6 beats apart (on a copy with bit 1 of a sub-bank's wait count stuck at 1, 4 beats apart). Sign-off's design, bench, coverage and mutants groups on that bench: 29 of 30 and 19 of 20 mutants caught, 12 runs pass, 99.27% of lines and 98.83% of branches. Two survive:

- ``mf_wb_engine.sv`` line 129 is equivalent: ``run_open`` is set only while ``plan_busy`` is set, and ``plan_busy`` clears only when ``run_open`` is clear, so ``run_open && !plan_busy`` never holds. Yosys's ``sat -tempinduct`` proved the invariant on a copy of the module with the reset free; sign-off's own proof does not finish at this size.
- ``mf_rbuf.sv`` line 100 changes only the R payload (``rid``, ``rdata``, ``rresp``, ``rlast``) while ``s_axi_rvalid`` is low, which neither AXI4 nor the interface defines, so no test written from the specification catches it. It stays a listed weakness.

Flat timing before the ECO
--------------------------

``make flat-timing FLAT_OUT=/var/cache/milkfish/flat9`` on the same final database and bank_route_7's partition (about 4.5 minutes a session):

.. code-block:: text

   mode   corner check   WNS (ps)    TNS (ps)  violating
   func   slow   setup     -129.8     -3047.5        163
   func   slow   hold       -20.5      -121.4          8
   shift  slow   setup      485.5         0.0          0
   shift  slow   hold       -13.8       -71.2          7
   func   fast   setup       79.5         0.0          0
   func   fast   hold       -33.2      -393.9         31
   shift  fast   setup      667.2         0.0          0
   shift  fast   hold       -22.5      -196.8         20

The hold misses are the top's own ``m_axi_arready`` paths into the AR slice, which sign-off reports as well. The setup misses are paths into the partitions' inputs: the worst, ``u_memside.u_fill.fill_entry[1]`` to ``u_bank3``'s ``fill_data_q[32]``, reads -129.8 ps flat, while the top on the partition's view reads -27.6 ps at the pin ``u_bank3/fill_data[32]`` (sign-off's timing data of this run). The path::

   wire18951/Y (BUFx24_ASAP7_75t_L)        46.2 fF   16.3 ps   1191.9
   u_bank3/hold3829/Y (HB4xp67_ASAP7_75t_SL)  54.9 ps  322.9 ps  1514.9
   u_bank3/input2567/Y (BUFx2_ASAP7_75t_L)  55.7 ps   51.5 ps  1566.3

The partition's Liberty view gives this pin scalar constraints (setup -100.3 ps, hold 130.8 ps), taken at the partition's own input slew, from a ``BUFx4`` in its SDC. The top brings 509.9 ps of slew to the pin: the net from ``wire18951`` has 146 um of M3 and 65 um of M2 along the channels, and 169 ps of wire delay. Over all 2,320 partition inputs the slew averages 165 ps (2,021 over 60 ps, 592 ps at worst on ``u_bank3/wr_addr[0]``). The view's pins carry no slew limit, so neither the flow's repair nor sign-off's electrical check sees them, and the partition's input delay cell then takes far longer than the view allows.

The fix goes into the next run (``top_route_10``): a run-time copy of each partition view with ``max_transition`` 80 ps on every data input, read by the top's stages from placement on, so that repair buffers these nets.

ECO stages
----------

Marker ECO
   ``make build/milkfish_tla/eco_route.odb``: the 14 markers took obstructions on their layers and the ones above, and 15 nets were routed again. The router's count went 564, 361, 294, 254, 245, 238 and then stayed between 213 and 238 from the fifth iteration to the fourteenth, which alone took over 20 minutes. The run was stopped. The obstructions cover wires of other nets in the column channel's mouth, and the router cannot clear them. The timing ECO now starts from the routed database (commit 983b0e6), and its own detailed route takes the router's markers; the marker ECO stays a target of its own.

Timing ECO, first attempts
   Three stops, each fixed in the script before the next attempt:

   - ``EST-0104`` (inconsistent parasitics state) at electrical repair, when the clock pins were moved after the extracted parasitics had been read. The moves now come first, then the estimate and the extracted values.
   - ``GRT-0703`` (no segment at a pin position) at setup repair's first move, buffer removal, which joins nets whose routes the incremental router does not hold. Setup repair now runs with ``-skip_buffer_removal`` (commit 7667ffe).
   - The detailed route read 3,866,627 violations after its first iteration, with 12,055 nets broken (``checkConnectivity``) and ``bp.y() >= ep.y()`` errors on reading the wires. Extraction leaves its wire segmentation in the database; the ECO's route then misreads every wire. Extraction now runs in a session of its own (``flow/top/eco_extract.tcl``, commit 3e2d79d); with it the first iteration read 25,349 violations.

Timing ECO, repair (the stage's log)::

   eco_timing: extracted, before repair, slow: setup WNS -67.7 ps, TNS -1099.5 ps, hold WNS -22.0 ps
   eco_timing: extracted, before repair, fast: setup WNS 66.1 ps, TNS 0.0 ps, hold WNS -44.4 ps
   clock_balance: 13 registers moved from inner tree nets to leaves
   clock_balance: u_front.u_ar_queue.g_entry[0].u_gate.u_icg, 51 registers 72.3 ps after the mean, clock pin at 477.9 ps, goal 405.5 ps
   clock_balance:   moved from clknet_leaf_8_core_clk to delaynet_38_core_clk, driver at 416.1 ps
   clock_balance: u_front.u_ar_queue.g_entry[1].u_gate.u_icg, 51 registers 71.8 ps after the mean, clock pin at 475.7 ps, goal 404.0 ps
   clock_balance: u_front.u_aw_queue.g_entry[1].u_gate.u_icg, 51 registers 32.3 ps after the mean, clock pin at 439.8 ps, goal 407.6 ps
   [INFO RSZ-0038] Inserted 151 buffers in 158 nets.
   [INFO RSZ-0032] Inserted 1034 hold buffers.
   [INFO RSZ-0051] Resized 111 instances: 64 up, 0 up match, 0 down, 47 VT
   eco_timing: after repair, unchanged wires extracted, slow: setup WNS -33.8 ps, TNS -76.6 ps, hold WNS 15.1 ps
   eco_timing: after repair, unchanged wires extracted, fast: setup WNS 89.8 ps, TNS 0.0 ps, hold WNS -7.4 ps
   eco_timing: 1341 new or resized cells, 26 clock nets changed, 2677 nets routed again

Setup repair left five endpoints, all ``m_axi_wdata``, at -33.8 ps. On that path the last repeater, a ``BUFx24``, drives 181 um of M7 to the port's ``BUFx2`` output buffer, and the wire and buffer take 168.5 ps together; the register is clocked 41 ps after the budget's reference register.

Timing ECO, detailed route
   21 iterations (the stage's limit of twenty after the first), 5,885 s for the whole stage at 8 threads. The router's counts::

      25349 4799 3400 2320 2033 1853 1651 1560 1480 1318 900 613 338 143 101 56 36 43 35 35 35

   The last report holds 35 markers (30 metal spacing, 5 shorts), against the 14 of the routed database.

Final database
   ``make -o build/milkfish_tla/routed.odb build/milkfish_tla/final.odb`` (220 s), then the GDS (44 s). Extracted, the stage's own report::

      finish: extracted, slow: setup WNS -111.6 ps, TNS -5038.2 ps, hold WNS -16.6 ps
      finish: extracted, fast: setup WNS 9.8 ps, TNS 0.0 ps, hold WNS -50.1 ps

   The ECO made the top worse: before it the same extraction read -71.0 ps of setup at SS and -44.1 ps of hold at FF. The worst setup path is again ``u_memport.u_w.out_data_n[111]`` to ``m_axi_wdata[110]``, now with the strip's register clocked 50 ps later (585.7 ps against 535.0 ps). On the strip's root, the net between the repeaters ``wire27588`` and ``wire27587`` was routed again: 70 um of M7 in the routed database, 36 um of M5, 37 um of M4, 26 um of M3 and 8 um of M7 after the ECO, and the stage after it takes 97.1 ps in place of 46.3 ps. The strip's later clock also costs the hold of ``m_axi_awready`` into the AW slice (-50.1 ps at FF). The slew report still lists ``wire21467/A`` at 930 ps and 108 more pins over their limits, although electrical repair on the extracted wires reported none left: the nets it changed were timed on the placement estimate and then routed again. Which step released the strip's root net was not found; the repair changed no clock buffer's cell. The reroute of 2,677 nets by the incremental global route and the router, on the crowded column channel and band foot, is the common cause of both, since that route assigns layers without the resistance-aware setting of the global route stage.

   No sign-off run was made on this database, since the stage's own report is worse on every count than the database before the ECO, whose sign-off figures stand in the record of ``top_route_9``.

Own checks on the final database from the detailed route
--------------------------------------------------------

With the final stage back on the detailed route (commit 70e12e8), the final database equals the one of the run's record (-71.0 ps at SS, -44.1 ps of hold at FF). On it: ``make top-scan-shift`` passes all nine chains (135 to 3,802 flops, 269 s); ``make target-check`` with sign-off's report of the run passes (cells 77,566 at the top and 163,602 in all, SLVT 8.78% and 6.69%, 35 macros, drop over both levels 2.43% on VDD and 2.18% on VSS); ``make top-check`` passes once fill cells are left out of its count of the top's own cells (commit 17869f6; with them it read 83.3% in the band and strip against its bar, without them 96.0%); the hand-off views were written and read back (``runs/handoff_views.rst``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (final stage's extraction)
     - top_route_9 without ECO
     - top_route_9 with the timing ECO
   * - Setup at SS
     - -71.0 ps, TNS -1,131 ps
     - -111.6 ps, TNS -5,038 ps
   * - Hold at SS, FF
     - (not recorded), -44.1 ps
     - -16.6 ps, -50.1 ps
   * - Router markers
     - 14
     - 35
   * - Worst slew
     - 890 ps (``wire21467/A``)
     - 930 ps (``wire21467/A``), 109 pins listed

Next
----

- The timing ECO must not reroute what it did not change, and what it reroutes must keep the global route stage's layer assignment. Candidates: the incremental global route with the resistance-aware setting, or routing the changed nets' guides from the global route stage's own route, and locking the clock nets' wires.
- Limit the ECO's changes to what the reports call for: hold on the memory port's inputs, the W slice's output buffers, the B slice's select.
- The partition inputs' slew: the limit at 80 ps (``runs/top_route_10.rst``) overflowed the global route; the nets into the far partitions need upper layers by rule rather than more repeaters.

Hold alone, clock nets held (commit 0ef32c6)
--------------------------------------------

The ECO was run again on top_route_9's routed database with ``ECO_MODE=hold``: no clock pin moved, no electrical or setup repair, every one of the 1,653 clock nets set dont_touch, and hold repair at both corners on the extracted wires (4 threads, beside other runs, 7,427 s). The flow's final stage was then run on its database in a folder of its own (``FINISH_STAGE=eco_timing``, 4 threads).

- On the extracted wires before repair: hold -22.0 ps at SS and -44.4 ps at FF, setup -67.7 ps at SS (TNS -1,099.5 ps). Repair found 1,225 endpoints and left +15.1 ps at SS and +15.0 ps at FF on its estimate, setup WNS unchanged.
- 1,071 new cells, 2,141 nets routed again. The detailed route's violations by iteration: 1,372, 216, 214, 18, 14, 14, 11, 11, 11, 11, then 8 from the eleventh iteration to the twentieth.

.. list-table::
   :header-rows: 1

   * - Figure (final stage's extraction)
     - top_route_9 without ECO
     - full ECO
     - hold ECO
   * - Setup at SS
     - -71.0 ps, TNS -1,131 ps
     - -111.6 ps, TNS -5,038 ps
     - -70.6 ps, TNS -1,982.1 ps
   * - Setup at FF
     - (not recorded)
     - (not recorded)
     - +66.1 ps
   * - Hold at SS, FF
     - (not recorded), -44.1 ps
     - -16.6 ps, -50.1 ps
     - +16.1 ps, +14.2 ps
   * - Router markers
     - 14
     - 35
     - 8

Holding the clock nets and leaving setup alone kept the route that the setup figure rests on, and the hold misses at the memory port's inputs are gone on the flow's extraction. Sign-off was not run on this database. The setup TNS grew by 851 ps over endpoints that were already failing, through delay cells on paths that share them. The timing ECO now runs in this mode by default (``TOP_ECO_MODE``), and the final stage takes the detailed route until a run's ECO is judged on its own extraction.
