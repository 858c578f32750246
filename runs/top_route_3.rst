top_route_3: the top with a taller band, placed for routability
==============================================================

This run took the top from synthesis to detailed routing on commit 34ef3b4, with the partition's views of run ``bank_route_6`` (after its ECO). It is the fix of the band fault of run ``top_route_2``, where detailed routing did not converge in the band's lowest rows. Stages ran at 8 threads and detailed routing at 12, with one other top run (``top_band_1``, below) beside it. Figures are from the stage logs under ``build/milkfish_tla/logs``.

Diagnosis
---------

On the global-route database of ``top_route_2``, a count of the cell area in each 10 x 10 um bin of the band gave 65 to 85% in every bin above the lowest row, and 50 to 65% in the lowest. The band had been sized at 0.52 of the synthesized cell area (8,285 um2), but the tree, the port buffers and timing repair had grown the cells by about half, and the global placer had raised its density to 0.68 because the band's free area was too small for 0.60. The lowest rows also take every partition pin's wire as it leaves M3, so they had the least room and the most demand.

Fix
---

- The band is sized at 0.35 of the synthesized cell area in place of 0.52: 73.440 um tall in place of 50.760, and a die of 339.714 x 323.730 um. The partitions keep their places.
- Global placement at a uniform density of 0.50 in place of 0.60, and the timing-driven pass routability-driven as well, so that the placer inflates cells where its wire estimate crowds.

Placement
---------

The placer worked at 43.9% of the band's free area and reported the top 2% of its congestion estimate at 1.05. The same bin count on the placed database (57,891 cells)::

    band, y 260 to 320 um: 37 to 58% in each bin, most 45 to 55%
    band, lowest 10 um (y 250 to 260): 31 to 38%, and 14 to 29% for x 150 to 230 um

Tree and global route
---------------------

::

    cts: 15373 core_clk registers, arrival 218.8 to 521.8 ps, median 451.3 ps
    cts: after repair, slow: setup WNS -65.1 ps, TNS -13662.5 ps, hold WNS 23.6 ps
    cts: after repair, fast: setup WNS 97.0 ps, TNS 0.0 ps, hold WNS 12.5 ps
    global_route: after the tree: total wire overflow 0
    global_route: before repair, slow: setup WNS -142.1 ps, TNS -34156.5 ps, hold WNS -19.0 ps
    global_route: before repair, fast: setup WNS 7.6 ps, TNS 0.0 ps, hold WNS -25.1 ps
        final |       0 |     319 |       27 |     14 |    51 |    +0.0% |  -99.091 |    -5245.3 |   -31650.2 |    614 | u_memside.u_wb.wdata_inverted\[93\]_reg/D

FastRoute's use of M2 to M4 fell from 38 to 40% (``top_route_2``) to 27 to 33%. The failing setup paths after the tree are all from ``m_axi_wready`` to the write data registers of the memory port (``u_memside.u_wb``), as before: 550 ps of input delay, about 115 ps of wire from the south edge, and six to eight cells, into registers clocked about 80 ps before the mean arrival that the port budget counts from.

Detailed route
--------------

The router's violation count after each iteration, against ``top_route_2``::

    top_route_3: 37981 8012 6488 904 325 159 92 76 73 73 51 39 39 19 19 19 16 16 16 16 16
    top_route_2: 68157 27171 24103 11098 8640 7277 (stopped)

The stage took 12,349 s. The first six iterations took about 70 minutes and brought the count to 159; the next fourteen took about 2 h 10 min, mostly on one thread, several at 10 to 25 minutes each, for 159 to 16. After ten iterations the router's report (``route_drc.rpt-10.rpt``) held 51 markers: 35 in the band's lowest rows at x 160 to 230 um, above the channel between the north partitions and the control pins of ``u_bank1``, and 16 at the die's edge. After the last iteration only these 16 were left, none in the band::

    Metal Spacing  M7  12 at y 323.573 (north edge), e.g. s_axi_wdata[7] against VSS
    Short          M7   4 at y 323.573, e.g. s_axi_awaddr[28] against VDD
    Metal Spacing  M6   1 at x 0.000, y 283.168 (west edge), ring_rst_n against VSS

Each is a pin that the pin placer put beside or against an M6 or M7 strap carried to the die's edge by the power grid (``-extend_to_boundary``). No reroute can move them.

Fixes that follow (commits 3fac784 and 3bcc433, not yet run): the M6 and M7 straps end at the core's edge, and the detailed route stops after six iterations, with the ECO stage taking the markers left.

ECO, final database and GDS
---------------------------

The ECO stage (``flow/top/eco_route.tcl``, commit 9f95696) took the 16 markers' 15 signal nets, and its reroute stopped three times with DRT-1231, a pin without an access point, each time on pins of nets that it had not touched (89 pins after the first two attempts, mostly of buffers that drive long wires and of clock buffers, whose nets were then rerouted too). After the third it stopped with an error, as written, and wrote no database. The routed database was then copied by hand in place of the ECO's, and the final stage and the GDS were made from it with make (369 s and 40 s). The final database therefore has the router's 16 markers.

The final stage's timing on the extracted parasitics::

    finish: extracted, slow: setup WNS -236.1 ps, TNS -53585.0 ps, hold WNS 1.7 ps
    finish: extracted, fast: setup WNS -3.4 ps, TNS -3.4 ps, hold WNS -8.6 ps

Setup at SS is 137 ps worse than at global route. The worst paths now run from ``m_axi_rdata`` to the fill queue (``u_memside.u_fill.queue_data``): hold repair at FF put a delay cell (``HB4xp67``) at the input's pin on the south edge, and that weak cell drives the 250 um wire up to the band, 297 ps and 142 ps at SS. The only hold miss at FF, -8.6 ps, is on the same path (``m_axi_rdata[72]``). Hold delay on the memory port's inputs belongs beside the registers in the band, after the long wire's repeater.

Beside it: ``top_band_1``
-------------------------

The same inputs with the band at 0.30 (85.050 um, die 339.714 x 335.340 um) and 4 threads, with detailed routing at 8 threads and capped at six iterations. Its router converged more slowly than that of ``top_route_3`` (37,904, 10,214, 8,687, 2,988 and 2,235 after five iterations), and it was stopped in its sixth and not adopted. Its timing was better at every stage, which shows how much of the remaining setup miss is placement variation::

    cts: 15373 core_clk registers, arrival 222.6 to 497.7 ps, median 459.0 ps
    cts: after repair, slow: setup WNS -36.6 ps, TNS -7086.4 ps, hold WNS 17.7 ps
    global_route: before repair, slow: setup WNS -115.8 ps, TNS -29853.9 ps, hold WNS 7.7 ps
        final |       0 |     507 |       33 |     19 |    60 |    +0.0% |  -65.942 |    -4440.1 |   -13160.9 |    351 | u_memside.u_wb.wdata_inverted\[124\]_reg/D

GDS placement of the mirrored partitions
----------------------------------------

A partial sign-off run on this GDS (``--only timing,placement,macros,grid,routing,antenna,lvs,structure,size,levels``) failed ``lvs`` before tracing: ``u_bank1 (milkfish_bank) is not at its place in the GDS``, and so ``u_bank3``. In the GDS both mirrored partitions stood as ``m90`` at x 174.852 um, covering 10.422 to 174.852 um, over ``u_bank0`` and ``u_bank2``: KLayout's DEF reader had placed the FN partitions at their DEF location without adding their width, while it placed the partition's own mirrored SRAMs right. ``flow/top/gds_place.py`` now moves each instance of the partition to its DEF location in the written GDS and fails when any instance is at no DEF location (seen to fail with ``u_bank3`` moved 54 nm in a copy of the DEF). On the GDS made again with it, ``lvs`` and ``structure`` were run once more in a run of their own.

Partial sign-off and flat timing
--------------------------------

From the partial run (before the structure allowances were added to the configuration)::

    PASS  size, placement, grid, macros, parasitics, corners
    N/A   antenna      the kit has no antenna rules
    FAIL  structure    18 constant outputs (m_axi_araddr[11:0], m_axi_awaddr[5:0]) and 3 unread inputs (m_axi_rresp[0], m_axi_bresp[0], m_axi_rlast) not listed
    FAIL  lvs          the mirrored partitions' places in the GDS (above)
    FAIL  routing      the 16 router markers at the die's edge (above): 11 M7 spacing, 4 M7 shorts, 1 M6 spacing
    FAIL  electrical   slew up to 0.77 ns (at most 0.32) at place12138/A, 1,001 pins at SS; capacitance up to 30.6 fF (at most 23.04) at hold delay cells
    FAIL  slack        setup/func/SS -0.2349 ns, m_axi_rdata[76] to u_memside.u_fill.queue_data[76]_reg/D, 786 of 33684 endpoints
                       output_setup/func/SS -0.0975 ns, u_memside.u_wb.wdata_inverted[80]_reg/QN to m_axi_wdata[80], 55 of 888
                       hold/func/FF -0.0081 ns, m_axi_rdata[72] to u_memside.u_fill.queue_data[72]_reg/D, 1 endpoint

The groups ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and ``levels`` of that run had not finished when the session ended, and have no result. The structure items are the memory port's tied address bits and unused response inputs, which the interface specifies; they are now listed under ``[[allow]]`` with their reasons, and the run of ``lvs`` and ``structure`` alone passed ``structure``; its ``lvs`` traced the GDS and passed 6 of 7 items, failing ``shorts`` on the router's M7 shorts of pins against straps (VSS to ``s_axi_rdata[440]`` and ``s_axi_wdata[151]``, VDD to ``s_axi_awaddr[28]`` and ``s_axi_rdata[305]``). The rest stands in ``signoff/pending``. ``drc``, ``ir``, ``power`` and the function and project groups were left out of the partial run for time; the top's whole run has not been made.

``make flat-timing`` on this run's final netlist and SPEF with the partition's (``build/flat``): slow func setup WNS -286.5 ps on 1,048 endpoints; fast func setup WNS -15.3 ps on 4 endpoints; both shift sessions failed their constraints check (one input without an input delay, 91 unconstrained endpoints), which the script treats as a failure, so ``make flat-timing`` failed as a whole. The read round trip from the top's request registers through each partition's SRAM and back has positive slack on every leg; the farthest partition is ``u_bank2``, with 1,197.2 ps on its request and return legs together and 81.1 ps of slack on its return leg. The clock arrives at the top's registers from 333.1 to 517.2 ps and at the partitions' registers from 384.4 to 496.0 ps (198.6 ps of skew over all levels, slow corner).
