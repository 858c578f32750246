Run top_route_18_eco: the timing ECO again on top_route_18's routed database
==============================================================================

The routed database of run top_route_18 (synthesis at commit 0b17f4b, which holds the descriptor repair, on the partition of run bank_route_10) with the timing ECO of commit c4b39bf and later: cells swapped to another threshold voltage of the same size keep their place and wires. On top_route_18 the reroute of 28 such swaps had put the crossing net of ``far_u_bank2_fill_data_177__edge`` on M2 to M5 and taken setup from +2.3 ps on the ECO's estimate to -54.9 ps extracted. Every ECO below ran ``make top-final top-gds`` at twelve threads from the same ``routed.odb``, with the same extraction.

Trials
------

Each trial read, before repair::

    eco_timing: extracted, before repair, slow: setup WNS -37.0 ps, TNS -510.5 ps, hold WNS -9.8 ps
    eco_timing: extracted, before repair, fast: setup WNS 134.7 ps, TNS 0.0 ps, hold WNS -24.8 ps

1. Commit c4b39bf alone. The setup repair met every endpoint on the ECO's estimate (+2.3 ps) with 27 swaps to SLVT, which kept their wires, and 2 larger cells. 106 new or resized cells, 207 nets routed again; the detailed route went to no marker in eight iterations. The stage then stopped in its last lines, because its script was edited while it ran (OpenSTA reads a script line by line), and wrote no database.

2. Port skew (commit 3182046, ``TOP_ECO_PORT_SKEW=1``). On top_route_18 sign-off had read 71.5 ps of port skew at SS. Its per-register arrivals show three causes: the write buffer's five gated entries (2,890 port registers) lie 17 to 52 ps before the mean of all ``core_clk`` registers on average, up to 67.1 ps (285 registers over 50); the read walk's ``gen_id[5]``, which ends a scan chain, lies 71.5 ps after it behind its burst gate; and the read buffer's pointers lie 45.4 to 48.9 ps before it on leaves of the register tree, so that moving the write buffer alone, which takes the mean about 5 ps later, would put them outside. The trial put 2 or 3 delay buffers after four of the write buffer's gates, one after each of six leaves (the read buffer's pointers, the address queues' counts, ``write_wait``, the writeback engine's ``error_tile``), and moved ``gen_id[5]`` to its gate's output net. On the ECO's estimate the worst port register then lay 28.6 ps from the mean, and the setup repair met every endpoint (+2.3 ps). An earlier form that delayed every leaf whose mean lay 25 ps early took the core reset synchronizer's paths to ``m_axi_bready`` and ``m_axi_awvalid`` to -55.2 ps after repair, since repair cannot shorten a path into a port's budget; the committed form leaves a group whose paths to output ports would keep less than 10 ps. The hold repair then found 840 endpoints and added 385 delay cells (trial 1: 24), 483 new or resized cells in all, 956 nets routed again, and the detailed route ended its ten iterations with 225 markers (111 shorts), most of them at the band's foot, y 290 to 300 um, from x 60 to 210 um. The first round of routing the markers' nets again (about 260 nets) started from 3,762 violations, and the trial was stopped there. ``TOP_ECO_PORT_SKEW`` is off by default since; the port skew is to be met by the tree stage, before the route, where hold delay cells can be placed before the global route.

3. The flow as committed (``TOP_ECO_PORT_SKEW=0``): trial 1 again, to its end. This is the present layout of the top.

Result
------

The ECO (2,569 s, beside other sessions) repeated trial 1: 27 swaps kept their wires, 106 new or resized cells, 207 nets routed again, and its route ended with no marker::

    eco_timing: after setup repair, slow: setup WNS 2.3 ps, TNS 0.0 ps, hold WNS -9.8 ps
    eco_timing: after repair, unchanged wires extracted, fast: setup WNS 134.7 ps, TNS 0.0 ps, hold WNS 3.7 ps
    eco_timing: 0 markers left
    finish: extracted, slow: setup WNS -15.7 ps, TNS -42.7 ps, hold WNS 11.4 ps
    finish: extracted, fast: setup WNS 134.8 ps, TNS 0.0 ps, hold WNS 5.1 ps

Final stage 322 s, GDS 55 s. Picture: ``runs/top_route_18_eco.png`` (M5 to M7 and the partitions' outlines).

The whole sign-off run (``signoff run signoff/milkfish_tla.toml -j 12 --record``, 5,375 s, beside ``make flat-timing``, ``top-check``, ``top-scan-shift`` and ``handoff handoff-check`` at two threads each)::

    PASS  lock, size, structure, equiv, design, placement, crossings, grid, coverage, bench (16 of 16), rtl, gatesim (24 of 24),
          macros, parasitics, corners, mutants, drc, exceptions, constrained, sdc, goals
    FAIL  lvs       pending/shorts: nothing fails under the pending row milkfish_tla:lvs:shorts: remove the row
    FAIL  routing   pending/*: nothing fails under the pending row milkfish_tla:routing:*: remove the row
    ERROR power, ir, levels   macro.report: there is no file build/signoff/milkfish_bank/report.json
    OPEN  electrical  slew 0.3634 ns at SS on wire21904/A (at most 0.32), 1 pin at each corner in both modes
    OPEN  slack       setup/func/SS -0.015702 ns, u_memside.u_fill.fill_entry[0]_reg/QN to u_bank3/fill_data[90]; 11 of 37100 endpoints, -0.04378 ns in all
    OPEN  clocks      port_skew SS 0.071485 ns (gen_id[5]_reg at 0.536, mean 0.4645; 319 of 4559), TT 0.051615 ns (24 of 4559);
                      slew TT 62.179 ps on u_front.u_ar_queue.entry[42]_reg/CLK (func and shift)
    SIGNOFF FAIL milkfish_tla (not signed off): 21 passed; failed: routing, power, ir, lvs, levels; open: slack, clocks, electrical

lvs finds no short and routing no rule miss, so their pending rows are removed. Hold passes at every corner in both modes. The mutants group passes with the two survivors noted before (``mf_dir_table.sv:297``, ``mf_wb_engine.sv:129``). ``power``, ``ir`` and ``levels`` read the partition's whole sign-off report, which the build folder, built anew this session, did not hold, so they did not run on this layout; ``make target-check`` reads it too and was not run.

Own checks on the final database: ``check_top_floorplan.py`` passes (band utilization 0.524), ``make top-scan-shift`` passes (626 s), ``make handoff handoff-check`` wrote the hand-off views of both levels and read them back, 10 of 10. ``make flat-timing`` fails on setup and passes hold::

    func slow setup -60.4 ps (TNS -1636.8 ps, 97 endpoints), hold +11.4 ps; func fast hold +5.1 ps; shift passes
    u_bank2 in fill_data[204] -60.4, u_bank3 in fill_data[204] -44.5, u_bank0 in fill_data[193] -21.5, u_bank1 in fill_data[44] -15.4 ps

.. list-table::
   :header-rows: 1

   * - Measured
     - top_route_12
     - top_route_18
     - top_route_18_eco
   * - Setup at SS (sign-off)
     - -33.6 ps
     - -54.9 ps
     - -15.7 ps, 11 endpoints
   * - Flat setup at SS
     - -85.6 ps
     - -83.8 ps
     - -60.4 ps
   * - Hold, output setup
     - -20.6 ps, -16.7 ps
     - met, met
     - met, met
   * - Slew
     - 0.416 ns
     - 0.369 ns
     - 0.363 ns, 1 pin
   * - Port skew at SS
     - 50.4 ps
     - 71.5 ps
     - 71.5 ps
   * - Clock slew at TT
     - 86.0 ps
     - 62.2 ps
     - 62.2 ps
   * - Routing rule misses / lvs shorts
     - 5 / 1
     - 4 / 2
     - 0 / 0
