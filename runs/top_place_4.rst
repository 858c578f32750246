top_place_4: registered lookup answer and smaller buffers
=========================================================

This run takes the top's RTL after the lookup fix and the size work through the same flow as ``top_place_3``, on 4 threads. The partition abstract was rebuilt from the partition's current placement. Timing is at SS with the functional SDC and ideal clocks.

Cause and fix
-------------

In ``top_place_3`` the directory answered a lookup in the cycle of the request, and the walks used the answer at once. The worst path ran from the slots' dirty bits through the victim's clean test, the compare, the grant and the walk's beat count, 38 cells and 426 ps over. The same structure let the first beat of a miss reach the banks when the slot was taken from a resident victim, because the slot still read as resident in the lookup cycle.

The directory now registers its answer together with the pin and the new slot state (edge 4), and the bank request is issued from that answer (edge 5), so the hit latency is 10 cycles for every bank. A run waits for its answer in a flight register while the next run asks, so a context still looks up one run per cycle, and a freshly allocated slot reads as filling in the answer cycle. Each slot keeps a registered flag of any dirty block, which takes the 64-bit reductions off the clean test.

The size came down from four changes: one-hot pointers and flat AND-OR reads for the R buffer, the W buffer, the writeback W buffer and the fill bus, which map to far fewer cells than a multiplexer tree on a binary pointer; clock gates on the wide enabled registers of the walks, the address generator, the address queues, the engines' slot and tile registers and the dirty blocks; registers that only copied another (the writeback read capture, the bank write data, the fill data); and buffers sized to their loops (run queue 4 entries, writeback W buffer 7). The R buffer grew to 8 entries so that a column walk runs into the next burst without a gap, and its head sits in the R output register.

Results
-------

Cell counts are from ``synth_stat.rpt`` of ``make top-synth``, without the macros. The logic count leaves out buffers and tie cells. The first column is the committed RTL through today's synthesis, the second the RTL of this run.

.. list-table::
   :header-rows: 1

   * -
     - top_place_3
     - top_place_4
   * - Logic cells after synthesis (no buffers, ties or macros)
     - 61,356
     - 50,071
   * - All cells after synthesis (no macros)
     - 66,220, 9,400.7 um2, 16,608 flops
     - 53,996, 8,227.5 um2, 15,505 flops, 92 clock gates
   * - Cells after placement (no taps or macros)
     - 73,582, 10,511.3 um2
     - 55,849, 8,701.4 um2 (5,706 buffers, 72 ties)
   * - Setup WNS and TNS at SS
     - -425.8 ps, -223,188.5 ps (1,859 endpoints)
     - -146.9 ps, -1,876.9 ps (44 endpoints)
   * - Worst path inside the top
     - -425.8 ps
     - -9.2 ps
   * - Hold WNS at SS, ideal clocks
     - +9.4 ps
     - +8.2 ps
   * - Band and die
     - 63.180 um, 321.462 x 296.730 um
     - 53.190 um, 321.462 x 286.740 um
   * - Electrical violations
     - 51 slew
     - 36 slew, all on the memory port's output buffers
   * - Stage times on 4 threads
     - synth 66 s, floorplan 7 s, power 49 s, global_place 427 s, place 93 s
     - synth 56 s, floorplan 8 s, power 51 s, global_place 303 s, place 94 s

The top_place_3 count of 69,367 cells came from an earlier copy of the RTL and ABC script, so the first column was synthesized again.

Failing paths
-------------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Worst slack
     - Endpoints
     - Logic
   * - ``u_memside.u_wb.wdata_inverted[*]_reg``
     - ``m_axi_wdata[*]`` (550 ps budget)
     - -146.9 ps
     - 39
     - none: the flop sits in the band and drives 508 ps of repeated wire and port buffer to the south edge
   * - ``m_axi_wready`` (550 ps budget)
     - ``u_memside.u_wb.reserved[*]_reg``
     - -9.2 ps
     - 5
     - the pop decision selects the next occupancy code

The write data leave the band from a register that already holds the inverted value, so the flop's own output drives the port. The rest of the path is the wire to the pins below banks 2 and 3, which the estimate puts at 400 to 510 ps against the plan's 100 ps. It moved by 70 ps between three placements of nearly the same netlist (-78.6, -123.3 and -146.9 ps). No RTL change can shorten it while the top's cells stay out of the channels. The port registers need a place near the south edge, or the memory port's data pins a place nearer the band. The wready path is 9 ps over with ideal clocks and no timing repair.

After this run the response and last bits of the R output register and the B response entries got a synchronous reset, because the four-state reset check found ``s_axi_rresp``, ``s_axi_rlast`` and ``s_axi_bresp`` unknown after reset. That RTL synthesizes to 49,994 logic cells (54,044 with buffers and ties, 8,239.3 um2) and passes the testbench, but it was not placed again.

Not run: clock tree, routing, hold at FF, the floorplan check, and the flat timing of the round trip to banks 2 and 3.
