top_place_3: top with the directory and memory side
===================================================

This run takes a later copy of the top's RTL, in which ``mf_memside`` holds the tile directory, the fill and writeback engines and maintenance, through the same flow as ``top_place_2``. It is the first count of the top's whole logic. The ABC script gained ``topo`` after mapping, because ``buffer`` stopped on this netlist with ``node 49707 has no fanout``. Timing is at SS with the functional SDC and ideal clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - top_place_2
     - top_place_3
   * - Cells after synthesis (no macros)
     - 40,151, 5,878.4 um2, 11,081 flops
     - 69,367, 9,887.3 um2, 17,685 flops
   * - Cells after placement (no taps or macros)
     - 41,922, 6,035.0 um2
     - 73,582, 10,511.3 um2 (9,723 repair and port buffers)
   * - Band and die
     - 39.150 um, 321.462 x 272.700 um
     - 63.180 um, 321.462 x 296.730 um
   * - Setup WNS and TNS at SS
     - +4.9 ps, 0 ps
     - -425.8 ps, -223,188.5 ps (1,859 failing endpoints)
   * - Hold WNS at SS, ideal clocks
     - +10.2 ps
     - +9.4 ps
   * - Electrical violations
     - 0
     - 51 slew
   * - Floorplan check
     - all checks pass
     - fails on the die, 296.7 um tall against about 265 um
   * - Stage times on 4 threads
     - 
     - synth 66 s, floorplan 7 s, power 49 s, global_place 427 s, place 93 s

The top's own logic is 3.9 times the 18,000 cells of the estimate and three times the 21,000 to 23,000 that the R and W buffers implied. At 52% it needs a band of 63 um, so the die grows by 24 um in height.

Failing paths
-------------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Worst slack
     - Endpoints
     - Logic
   * - ``u_memside.u_table.dirty[*]_reg``
     - ``u_front.u_read_ctx.u_walk`` (``gen_left``, ``run_beats``, ``run_last``, ``gen_valid``)
     - -425.8 ps
     - 927
     - 38 cells: AND4 and AND5 reductions over a slot's dirty bits (the clean test of the victim choice), the lookup's ready and slot, then the walk's beat count update, all in one cycle
   * - the same
     - ``u_front.u_write_ctx.u_walk``
     - -391.5 ps
     - 637
     - as above
   * - directory state
     - ``lkp_tile[*]_reg``
     - -271.9 ps
     - 56
     - the lookup handshake back into the request register
   * - ``u_memside.u_wb`` state
     - ``u_memside.u_wb.plan_mask[*]_reg``
     - -153.0 ps
     - 10
     - writeback run planning over the dirty mask
   * - ``m_axi_wdata[*]_reg``
     - ``m_axi_wdata[*]`` (550 ps budget)
     - -116.7 ps
     - 56
     - no logic: 460 ps of repeated wire from the band to the south edge
   * - ``u_front.u_write_ctx.b_*``, ``s_axi_bvalid``, ``s_axi_wready``, ``bank_rd_valid``
     - 
     - -119 to -110 ps
     - 24
     - B channel and issue control behind the lookup

The lookup interface is combinational from the request to ``lkp_ready`` and ``lkp_slot``, and the walks use them in the same cycle. The dirty reductions for the victim choice are on that path. Keeping a registered clean flag for each slot, or registering ``lkp_ready`` and ``lkp_slot`` before the walk uses them, would cut the worst path in two. These are RTL changes, and no exception covers them.

The memory port's write data leave registers in the band, about 260 um from their pins. The soft blockages keep those registers out of the row channel, so the estimate buffers the whole distance (two ``BUFx24`` repeaters and the port buffer). The estimate uses the M6 resistance for every signal, and a global route on M7 will show whether the plan's 100 ps of wire holds. Otherwise the port registers need a place in the row channel.

Not run: clock tree, routing, hold at FF, the floorplan with a corrected band height in the plan.
