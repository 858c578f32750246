bank_route_4: SRAM pin edges on the global router's grid
========================================================

The routed partition of ``bank_route_2`` kept 85 markers, 77 of them M4 shorts where an SRAM net comes down from M5 inside a macro outline and runs M4 through the macro's obstruction to its pin. CUGR's overflow was 351 after the tree and 404 after repair.

Cause
-----

CUGR routes on cells of 0.57 um counted from the die's lower left corner. In the old floorplan the columns stepped by 38.496 or 38.448 um, so each pin edge fell at a different depth in its cell. For lane 0, sub-bank 1 (pin edge at x 22.272) the cell that holds the pins spans 22.23 to 22.80 um, 0.042 um of channel and 0.528 um of macro. The guide of a pin net in that cell gives it M5 in a column that lies almost wholly over the macro, so the detailed router comes down from M5 over the macro and runs M4 to the pin. The shorts of ``bank_route_2`` follow that share:

.. list-table::
   :header-rows: 1

   * - Macro (pin edge)
     - Macro's share of the pin cell
     - Shorts
   * - lane 0, sub-bank 1 (22.272)
     - 0.528 um
     - 13
   * - lane 1, sub-bank 0 (55.744)
     - 0.454 um
     - 9
   * - lane 3, sub-bank 0 (132.736)
     - 0.496 um
     - 8
   * - lane 1, sub-bank 1 (60.768)
     - 0.222 um
     - 6
   * - lane 0, sub-bank 0 (17.296)
     - 0.196 um
     - 3
   * - lane 2, sub-bank 0 (94.240) and lane 3, sub-bank 1 (137.760)
     - 0.19 and 0.18 um
     - 0

The 1.2 um M5 strip along the pin edges took M5 from the pin cell and the next one. The cell grid that the router keeps after the route shows what followed: 145 units of M4 overflow in cells wholly over the macros, up to 7 um from the pin edge, because CUGR takes a zero capacity as a cost and not a limit. Without the strip the same placement overflowed by 124 instead of 351.

``global_route -grid_origin`` does not help. With CUGR it leaves the route unchanged and only moves the written guides::

    [INFO GRT-0023] Grid origin: (137, 0)
    Nets with overflow: 3652.
    Total wire overflow:   124

which is the same route as at the origin (0, 0), so the guides would no longer match the router's own cells. Region adjustments and a V4 blockage over the macros also left CUGR's result unchanged, while a layer adjustment does change it.

Fix
---

- The floorplan puts every macro on the router's grid. Each pin edge lies 0.024 to 0.072 um inside the macro from a cell boundary, so the pin cells lie in the channel and the cells beside them lie wholly over the macro. The channels are 5.024 and 5.072 um and the back-to-back columns stand 0.272 um apart. The row then runs from 0.432 to 155.2 um, so the core reaches to one site from the die's west and east edges.
- The aspect limit is taken on the die. The outline is 155.304 x 110.970 um (it was 155.304 x 111.240 um), the core 155.196 x 109.890 um, and utilization starts at 48.5% (it was 48.7%).
- The M5 straps keep out of the channels, at a pitch of 5.536 um with the first pair ending 0.09 um west of the first channel.
- The 1.2 um strip is gone. Vias may land on M1 pins only, so the SRAM pins are reached on M4 from the channel.

Results
-------

The run was made with ``ROUTE_OVERFLOW_LIMIT=500`` on the command line, because the overflow is not yet zero::

    global_route: after the tree: total wire overflow 101, bottleneck (3, 28, 58)
    detail_route: repaired netlist: total wire overflow 107, bottleneck (3, 106, 58)
    finish: extracted, slow: setup WNS 24.0 ps, TNS 0.0 ps, hold WNS 22.4 ps
    finish: extracted, fast: setup WNS 201.9 ps, TNS 0.0 ps, hold WNS 2.5 ps

The detailed router's counts by iteration were::

    6795 978 596 77 60 60 52 38 38 33 30 30 29 29 29 29 29 30 30 29 29

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bank_route_2``
     - ``bank_route_4``
   * - Die
     - 155.304 x 111.240 um
     - 155.304 x 110.970 um
   * - Utilization at the start
     - 48.7%
     - 48.5%
   * - CUGR overflow after the tree, after repair
     - 351, 404
     - 101, 107
   * - Markers after 20 iterations
     - 85 (77 M4 shorts)
     - 29 (25 M4 shorts)
   * - Setup WNS, SS and FF, extracted
     - +19.4 ps, +246.7 ps
     - +24.0 ps, +201.9 ps
   * - Hold WNS, SS and FF, extracted
     - +26.1 ps, +12.0 ps
     - +22.4 ps, +2.5 ps
   * - Slew, capacitance and fanout violations at SS, extracted
     - 1 (``_21262_/Y``, 335 ps against 320 ps)
     - 0
   * - Detailed route
     - 15 min
     - 18 min

The 29 markers are about ten nets. Most are read data nets that CUGR still takes across one or two cells of a macro's M4 to reach M5 over it, which the detailed router builds as M4 from 0.7 to 0.9 um inside the outline::

    Short M4 (16.4530, 28.4160) - (17.1520, 28.4400) net:g_lane\[0\].u_lane.g_macro\[0\].u_sram.rdata\[57\] inst:g_lane\[0\].u_lane.g_macro\[0\].u_sram.u_macro
    Short M4 (60.9600, 26.4480) - (61.8590, 26.4720) net:g_lane\[1\].u_lane.g_macro\[1\].u_sram.rdata\[40\] inst:g_lane\[1\].u_lane.g_macro\[1\].u_sram.u_macro

The guides of the detailed route hold 21 such nets. Near the top of every channel CUGR counts 80 to 88% of the vertical tracks in use, and it takes a read net over the macro's M4 rather than down the channel and under the macro, which is up to 36 um longer for a pin in the middle of the read data. Global route trials did not remove these crossings. They were made on the tree's database of ``bank_route_2`` with the macros moved onto the grid, where the plain route overflowed by 72:

- M5 kept off 0.6, 1.2 or 2.3 um of each macro beside its pin edge: overflow 138, 163 and 334, with fewer crossings but longer ones.
- An M3 and M5 blockage across each channel between the read and the write data pins, so that the read data would leave south: overflow 213 to 297, and about 25 nets a channel were routed through the blockage.
- M5 kept off the half of each macro next to its channel: overflow 587, and M4 up to 12 um into the macros. The rest of the overflow is M4 in the logic above the lanes and at the channel mouths, 1 to 3 tracks in scattered cells. The channel is the limit, and the floorplan check holds it to 5.5 um. The next step would be to give the read data its own way south, for example with the read output registers in the band below the row, so that the north end of each channel carries only the write data, address and control (150 nets).

Not run
-------

Sign-off was not run on this database, and the views were not read by the top. ``runs/bank_congestion.png`` and ``runs/bank_route.png`` still show ``bank_route_2``, because this run does not meet the targets. Only one detailed route was made.
