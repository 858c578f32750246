top_place_2: top placed with its own ABC script
===============================================

This run repeats ``top_place_1`` on the same copy of the RTL and the same partition abstract, with the top's own ABC script, a tie cell for each constant pin, and ``scan_en`` freed for ``repair_design``. It meets the placement target. Timing is at SS with the functional SDC, the derates of the specification's OCV, the partition's slow Liberty view and ideal clocks.

.. image:: top_place.png

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - top_place_1
     - top_place_2
   * - Setup WNS and TNS at SS
     - -226.7 ps, -10,171.7 ps
     - +4.9 ps, 0 ps
   * - Worst register to register
     - -226.7 ps
     - +51.6 ps
   * - Hold WNS at SS, ideal clocks
     - +8.3 ps
     - +10.2 ps
   * - Cells after synthesis
     - 36,882 with the 7 macros
     - 40,158 with the 7 macros, 5,878.4 um2 of cells, 11,081 flops
   * - Cells after placement (no taps or macros)
     - not kept
     - 41,922, 6,035.0 um2 (1,512 tie cells, 3,390 repair and port buffers)
   * - Band and its utilization
     - 37.800 um, 51.9%
     - 39.150 um, 51.7% at the floorplan, 52.2% placed
   * - Electrical violations
     - 378 slew
     - 0
   * - Floorplan check
     - not run
     - all checks pass, 97.0% of cells in the band (the tie cells of the partitions' constant pins stand by those pins)
   * - Stage times on 4 threads
     - 
     - synth 18 s, floorplan 5 s, power 30 s, global_place 156 s, place 55 s

Both modes' constraints load on the placed database with ``check_setup`` clean. In shift the worst setup slack is +833 ps (a crossing bound), and hold +15.7 ps.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack
     - Logic
   * - ``u_front.u_rbuf.head[1]_reg``
     - ``s_axi_rresp[0]`` and ``s_axi_rdata`` (output, 400 ps budget)
     - +4.9 ps
     - 365 ps of buffer tree that takes the head pointer to 512 read multiplexers across 290 um of band, then the 8-way select and the port buffer
   * - ``s_axi_awvalid`` (input, 400 ps budget)
     - ``s_axi_wready_reg/D``
     - +23.8 ps
     - 14 cells: the AW handshake decides the next W ready in the same cycle
   * - ``u_front.u_write_ctx.u_walk.bq_head[0]_reg``
     - ``u_front.u_write_ctx.u_walk.gen_left[8]_reg/D``
     - +51.6 ps
     - 22 cells: burst queue read by the head pointer, then the beat count update of the walk
   * - ``u_front.u_addr_gen.limit3[147]_reg``
     - ``u_front.u_read_ctx.u_walk.run_limit_sum_reg/D``
     - +155.5 ps
     - 19 cells: carry-save levels and the limit add, no longer a ripple chain

The R channel is the tightest. Its data leave the band from a multiplexer on the head pointer, so the pointer's fanout of 512 crosses the whole linear port. A register on ``s_axi_rdata`` and ``s_axi_rresp``, or a copy of the head pointer for each lane, would give it back the 365 ps of distribution. The walk's 22 cells from ``bq_head`` to ``gen_left`` meet only with ideal clocks, and the clock tree will take part of the 51.6 ps.

The memory port has no timed path yet, because ``mf_memside`` is an empty body. For the same reason the partitions' write and fill pins and ``rd_addr`` are driven by constants (hence the 1,503 tie cells), and the cell count will still grow.

We also ran ``signoff run --early`` on ``placed.odb`` with a copy of ``signoff/milkfish_tla.toml`` that adds a ``[[macro]]`` entry for ``milkfish_bank`` (its LEF and slow view), since the configuration has none and the run stops without it. Lock, placement (taps), exceptions and constrained passed, and ``core_rst_n`` and ``ring_rst_n`` were taken as bounded by ``set_max_delay`` alone. The sdc check failed on 8 of 21 items, all in the configuration's coverage of the SDC::

    fail derate/func: u_bank0, u_bank1, u_bank2 and 1 more: derated 5%, with a typical view only (at least 10% each way)
    fail driver/func: core_clk, core_rst_n, ring_clk and 698 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
    fail load/func: ring_out_data[0], ring_out_data[1], ring_out_data[2] and 540 more: no [[timing.port]] gives load_ff (the SDC has 10)
    fail input_delay/shift: ... no [[timing.port]] gives input_ns (the SDC has [0, 5] ns as written at SS)

The partition's entry needs both corners' views, so that it is not taken as typical only. A ``[[timing.port]]`` entry must give the driver and load, and the shift mode's port delays need entries of their own.

Not run: clock tree, routing, hold at FF, IR drop, and the whole ``signoff`` run.
