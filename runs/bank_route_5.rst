bank_route_5: wider SRAM channels
=================================

The routed partition of ``bank_route_4`` kept 29 markers, most of them read data nets that CUGR took across one or two cells of a macro's M4 to reach free M5 over it. Near the north end of each 5 um channel CUGR counted 80 to 88% of the vertical tracks in use. This run widens every channel to see whether the crossings and the markers go away when the channel has about 40% more tracks.

Setting
-------

The run sets ``MACRO_CHANNEL=7.0`` on the command line. The floorplan keeps each pin edge on the router's 0.57 um grid, so the channel grows in steps of one cell: a setting of 6.5 to 6.7 um gives 6.752 um and a setting of 7.0 gives 7.328 um, which is 46% wider than 5.024 um. Every channel of the row is 7.328 um, and the die is 9.126 um wider and 6.480 um taller::

    floorplan: cells 2653.7 um2, core 164.322 x 116.370 um, die 164.430 x 117.450 um, aspect 1.400
    floorplan: utilization 0.433 of the core (cells and macros), 0.197 of the core beside the macros
    floorplan: lane 0, sub-bank 0 ... MY at x 0.432, sub-bank 1 ... R0 at x 24.480, channel 7.328 um
    power: M5 straps at a pitch of 5.863 um from 5.03 um

The run was made with ``ROUTE_OVERFLOW_LIMIT=500`` on the command line, although both overflows stay below the limit of 120 in the settings. It is reproduced from a clean build folder by::

    make BANK_BUILD=DIR MACRO_CHANNEL=7.0 ROUTE_OVERFLOW_LIMIT=500 global_route
    make BANK_BUILD=DIR MACRO_CHANNEL=7.0 ROUTE_OVERFLOW_LIMIT=500 detail_route final gds views

Results
-------

::

    global_route: after the tree: total wire overflow 71, bottleneck (3, 185, 84)
    detail_route: repaired netlist: total wire overflow 99, bottleneck (3, 185, 84)
    finish: extracted, slow: setup WNS 108.9 ps, TNS 0.0 ps, hold WNS 11.1 ps
    finish: extracted, fast: setup WNS 253.4 ps, TNS 0.0 ps, hold WNS 0.8 ps

The detailed router reached zero markers in its seventh iteration and stopped there::

    6408 804 478 18 1 1 0

The crossings are nearly gone. In the guides of the detailed route, 18 nets of ``bank_route_4`` (14 of them read data) had M4 that reached past the pin cell into a macro, and here 2 read data nets do, each by two cells. In the top 3 um of each channel the mean use of M5 falls from 74 to 88% to 63 to 66%. M3 falls less, from 77 to 87% to 75 to 78%, because CUGR fills M3 before M5.

The overflow total hardly moves, because most of what is left lies above the row, away from the channels. The router's cell grid after the route of the repaired netlist gives the overflow by place. The cell sums count differently from CUGR's total, but they show where it is:

.. list-table::
   :header-rows: 1

   * - Place (cells of 0.57 um)
     - ``bank_route_4``
     - ``bank_route_5``
   * - M3 and M4 in cells wholly over a macro
     - 47.2
     - 15.3
   * - Channels, pin cells included
     - 45.7
     - 16.4
   * - Channel mouths, 8 um above the row
     - 11.4
     - 20.1
   * - M4 in the logic above the row
     - 110.9
     - 141.0
   * - Sum
     - 215.2
     - 192.8

Half of the sum here (99.6) lies on M4 in a single row of cells, y 47.88 to 48.45 um, just above the macros' halo, where most cells carry 14 wires on 12 tracks. Most of those wires belong to repair buffers in the first standard cell rows that drive the address, chip enable or write enable of two lanes' macros, and they run 20 to 60 um along that row. CUGR leaves M2 there almost unused (under 1%). The detailed router cleared this overflow, as it did at 5 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bank_route_4``
     - ``bank_route_5``
   * - Channel
     - 5.024 and 5.072 um
     - 7.328 um
   * - Die
     - 155.304 x 110.970 um
     - 164.430 x 117.450 um
   * - Utilization at the start
     - 48.5%
     - 43.3%
   * - CUGR overflow after the tree, after repair
     - 101, 107
     - 71, 99
   * - Nets with M4 past the pin cell inside a macro
     - 18
     - 2
   * - Markers after detailed route
     - 29 (25 M4 shorts)
     - 0
   * - Setup WNS, SS and FF, extracted
     - +24.0 ps, +201.9 ps
     - +108.9 ps, +253.4 ps
   * - Hold WNS, SS and FF, extracted
     - +22.4 ps, +2.5 ps
     - +11.1 ps, +0.8 ps
   * - Slew, capacitance and fanout violations at SS, extracted
     - 0
     - 0
   * - Cells (without fillers and taps), area
     - 21,831, 3,174.4 um2
     - 21,489, 3,139.3 um2
   * - Detailed route
     - 1031 s, 20 iterations
     - 443 s, 7 iterations

Taken
-----

The 7 um channel is now the setting in ``flow/bank/config.mk``, and this run's database is the partition's. The floorplan check now allows channels of 7.0 to 7.9 um and compares the aspect rounded to six places, so the die at exactly 1.4 passes. One strap pair stays in each channel, as described in the flow document, and the top's floorplan takes the larger partition (339.714 x 301.050 um).

Not run
-------

Sign-off had not been run on this database when this record was written. The hold margin at FF is only 0.8 ps. The congestion and route pictures in ``runs/`` were not redrawn. Only one detailed route was made, at one channel width.
