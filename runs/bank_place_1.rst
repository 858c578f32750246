bank_place_1: first placement of milkfish_bank
==============================================

We ran ``make place`` and then ``make ci-flow``, ``make test-checks`` and ``make picture`` on the first complete bank RTL (``milkfish_bank``, ``mf_bank_control`` and ``mf_bank_lane``, with ``WMB_DEPTH`` = 4). The flow went from synthesis through detailed placement on the designed floorplan, with scan swapped and stitched into two chains. Timing is at SS (0.63 V, 100 C) with the functional SDC, 5% derates on cells and nets, 10% on the SRAMs, and ideal clocks, since no clock tree is built yet.

.. image:: bank_place.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup WNS and TNS at SS
     - +104.1 ps, 0 ps
   * - Hold WNS at SS, ideal clocks
     - +10.9 ps
   * - Cells after synthesis
     - 19,714 and 8 macros, 2,653.7 um2 of cells, 3,461 flops
   * - Cells after placement (no taps or macros)
     - 19,860, 2,956.1 um2 (3,461 SDFHx1, 1,863 repair and port buffers)
   * - SLVT cells
     - 0 (barred before the clock tree)
   * - Core and die
     - 154.224 x 110.160 um and 155.304 x 111.240 um, aspect 1.40
   * - Utilization
     - 48.7% at the floorplan (synthesized cells and macros over the core), 50.9% placed with taps
   * - Electrical violations
     - 0 slew, capacitance or fanout
   * - Floorplan check
     - all checks pass, chains of 1,731 and 1,730 flops
   * - Stage times on 8 threads
     - synth 9 s, floorplan 5 s, power 24 s, global_place 123 s, place 35 s

The synthesized cell area is below the 3,220 um2 at which 52% would set the height, so the aspect limit of 1.4 holds the core at 110.16 um and utilization starts at 48.7%.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack
     - Logic
   * - ``rst_n`` (input, 550 ps budget)
     - ``g_lane[0].u_lane.source_entry[4]_reg/D`` and the other ``source_entry`` registers
     - +104.1 ps
     - port buffer, INVx1, BUFx2 (fanout 10), NOR2, AND2: 293 ps inside the partition
   * - ``u_control.rd1_addr[0]_reg``
     - ``g_lane[3].u_lane.entry_data[24]_reg/D``
     - +137.7 ps
     - 17 cells: the read address compare against the write-merge entries, then the byte select of the entry load
   * - ``g_lane[2].u_lane.entry_mask[30]_reg``
     - ``g_lane[0].u_lane.source_fill[2]_reg/D``
     - +138.7 ps
     - 13 cells: the entry-full reduction over the byte masks of every lane, then the choice between a drain and a fill for the macro write
   * - last flop of scan chain 0
     - ``scan_out[0]`` (output, 550 ps budget)
     - +143.4 ps
     - a wire to the east end and the port buffer, 277 ps

The synchronous reset is the port path with the most logic inside the partition. It still keeps 104 ps, so the RTL needs no change for it at this stage. Registering ``rst_n`` once inside the partition would take it off the list, at the cost of one cycle of reset delay. The SRAM read path (218 ps clock to output, 240 ps with the derate, then the forwarding mux into ``rd_data``) ends at 434 ps and keeps 500 ps.

Scan enable left unbuffered
---------------------------

The first pass left ``scan_en`` without a port buffer and its net of 3,461 SE pins unrepaired, because the functional SDC holds it at 0 and the resizer skips a constant net::

    scan_en                               320.00 13931.35 -13611.35 (VIOLATED)
    g_lane[0].u_lane.fill_slot[236]_reg/SE  320.00 31502.95 -31182.95 (VIOLATED)

The placement stage now frees ``scan_en`` for ``buffer_ports`` and ``repair_design`` and holds it again for the reports. Repair then added a buffer tree of 68 cells::

    [INFO RSZ-0038] Inserted 68 buffers in 1 nets.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - Slew violations
     - 3,462 (31.5 ns on SE pins)
     - 0
   * - Setup WNS at SS
     - +104.1 ps
     - +104.1 ps
   * - Design area with macros and taps
     - 8,618 um2
     - 8,648 um2

Global route outside the flow
-----------------------------

A global route of the placed database in a session of its own (M2 to M5, not a stage of the flow, with the clock still one net of 3,470 pins) took 6 minutes and ended with congestion::

    M2              419723        123515           29.43%             2 /  0 / 1576
    M3              538597        204910           38.05%             0 /  3 / 2193
    M4              414817         36803            8.87%             1 /  0 / 164
    M5              396716         22878            5.77%             0 /  4 / 185
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 3,773 congested places, 3,526 lie over the macros between 20 and 46 um, and most of those more than 3 um from a macro's pin edge. The SRAM read data nets lead the list (``g_lane[1].u_lane.g_macro[0].u_sram.rdata[5]`` alone is in 61). Each leaves its channel for the write-merge entries and the output register above the row, and over a macro only M5 is free. The channels themselves hold only 247 of the congested places. This is the risk that the specification names for the macro channels, and it has to be settled before routing, for instance with M5 kept free of straps over the row or with the row's nets steered through the channels' south ends.

Not run
-------

Clock tree synthesis, routing, extraction and the fast corner were not run, so every slack here has ideal clocks and placement parasitics, and hold is judged at SS only. The SRAM timing rests on its typical-only view, so its figures are estimates. ``signoff run --early`` was not run because the partition has no sign-off configuration yet. No scan shift simulation was run on the stitched chains.
