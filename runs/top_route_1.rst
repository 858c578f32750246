top_route_1: the top from the clock tree to GDS
===============================================

These runs took the top with all four partitions from its clock tree through global route, detailed route, fill, extraction and GDS for the first time. The partition views were those of run bank_route_5 (SRAM channels of 7.3 um). Figures are from the stage logs under ``build/milkfish_tla/logs``.

Write data registers of the memory port
---------------------------------------

After the clock tree, the worst setup path at SS ran from ``m_axi_wready`` on the south edge to the enable of the 256 write data registers in the band, 65 to 78 ps short. Two placements of those registers were tried at placement and after the tree, and both were taken out again (commit 93dc3a0):

.. list-table::
   :header-rows: 1

   * - Trial
     - Registers' clock arrival at SS
     - Setup WNS at SS
   * - registers in the band (kept)
     - median 423 to 443 ps
     - -65 to -78 ps after the tree and repair
   * - the 256 registers alone in the south strip, beside their pins
     - not reached
     - -239 ps at placement: the enable and data gates stayed in the band, so both paths crossed the die
   * - the registers with their data and enable gates in the strip
     - 183 to 933 ps, median 720 ps
     - -288 ps after repair, hold -324 ps before repair: the tree builder drew the whole register tree down to the strip

A strip register needs a clock branch of its own, balanced to the band's registers, or the W channel needs a register stage at the edge in the RTL. Neither is built, and the path stays open.

Global route: CUGR and FastRoute
--------------------------------

CUGR, which the partition uses, reported a large overflow on the top's database after the tree, in two runs with different placements::

    global_route: after the tree: total wire overflow 32563, bottleneck (3, 294, 211)
    global_route: after the tree: total wire overflow 46675, bottleneck (3, 317, 527)

FastRoute on the same database, with the same layers (M2 to M7 for signals, M4 to M7 for the clock) and no layer adjustment, routed it with no overflow, the most used layer being M4 at 41%::

    M2   782299   295484   37.77%   0 /  0 /  0
    M3  1100082   390030   35.45%   0 /  0 /  0
    M4   835702   340917   40.79%   0 /  0 /  0
    M5   810803   147988   18.25%   0 /  0 /  0
    M6  1489710   232702   15.62%   0 /  0 /  0
    M7  2479537   492906   19.88%   0 /  0 /  0

The cause of CUGR's figure was not found; the top uses FastRoute (``flow/top/fastroute.tcl``), stopped at any overflow as before, and the detailed router judges the result. A trial with adjustments of 0.5 on M2, 0.3 on M3 and 0.15 above was still removing overflow after four extra iterations and was stopped.

Global route and repair
-----------------------

With FastRoute the stage passed (commit b0052b0, 1,164 s at 4 threads). Setup at SS was -182.4 ps before repair on the routed wires and -99.2 ps after it, the worst endpoint being the memory port's output ``m_axi_wdata[248]``; 464 endpoints were left. Hold at FF was -7.0 ps before hold repair on 855 endpoints. The stage's closing report re-estimates the wires from placement and reads -278.5 ps; it takes the platform's default wire values for the 240 um from the band to the south edge and is not a figure of the routed wires::

    global_route: before repair, slow: setup WNS -182.4 ps, TNS -52091.2 ps, hold WNS 24.4 ps
    global_route: before repair, fast: setup WNS -66.8 ps, TNS -317.1 ps, hold WNS -7.0 ps
    final |  28 | 1168 | 186 | 27 | 137 | +0.0% | -99.189 | -7666.0 | -18702.8 | 464 | m_axi_wdata[248]

Detailed route: the mirrored partitions' pins are off the tracks
----------------------------------------------------------------

Detailed routing stopped in its first iteration, at 10%, on three nets that end on pins of ``u_bank1``::

    [ERROR DRT-0255] Maze Route cannot find path of net bank_wr_addr\[12\] in worker of routeBox ( 175560 247380 ) ( 179550 251370 ).
    [ERROR DRT-0255] Maze Route cannot find path of net bank_rd_data\[452\] in worker of routeBox ( 207480 247380 ) ( 211470 251370 ).

Before that the router had warned 626 times that no track passes through the centre of a pin, 313 times for ``u_bank1`` and 313 for ``u_bank3``, the two mirrored (MY) partitions; none for ``u_bank0`` and ``u_bank2``. The partition has 528 pins on M3 and 315 on M5, each on a track of its own grid. The top's tracks start at 9 nm on M3 (pitch 36 nm) and at 12 nm on M5 (pitch 48 nm). Mirroring maps a pin at x to the instance's left edge plus the width less x, so its M3 pins land on the top's tracks when the left edge plus the width is 18 nm modulo 36, and its M5 pins when it is 24 nm modulo 48. Both cannot hold at once: taken modulo 12 nm they ask for 6 and 0. At the edge used (174.852 um, so 339.282 um for edge plus width) the M3 pins are on track and the M5 pins lie 6 nm off it, as the failing pin ``u_bank1/wr_addr[3]`` (centre 179.526 um) shows.

The fix is not built. Its choices are: east partitions in R0 with the band's lane order reversed above them, which the plan's floorplan does not have; an edge that puts M5 on track and leaves the 528 M3 pins 6 nm off, which may fail the same way; or tracks of the top's own, or partition pins whose grid is symmetric about the partition's centre line, which needs the partition to be routed again. Not run: detailed route to completion, fill, extraction, GDS and sign-off of the top, the top's flat timing and the own checks that read the routed top.
