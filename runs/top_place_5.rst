top_place_5 to top_place_8: the memory port's write data
========================================================

After ``top_place_4`` every failing path at the top's placement but one ended at ``m_axi_wdata``. The data leave the band from the writeback engine's output register, whose own output drives the port, and the rest of the path is wire. These four runs kept the RTL of ``top_place_4`` (with the reset of the R and B response registers added) and changed only the placement stage and the pin plan. Timing is at SS with the functional SDC, the partition's slow view and ideal clocks, on 4 threads.

Cause
-----

The worst path of ``top_place_5`` shows the wire::

    u_memside.u_wb.wdata_inverted[254]_reg/QN  (DFFHQNx1)   93.8
    wire9818/Y   (BUFx10,  48.7 fF)                         156.7
    wire1104/Y   (BUFx24,  47.2 fF)                         298.0
    wire9813/Y   (BUFx24,  32.5 fF)                         429.4
    output9147/Y (BUFx12f, 30.0 fF)                         503.3
    m_axi_wdata[254] (out)                                  527.7   required 420.0, slack -107.7

About 160 fF of M6 wire, or roughly 560 um: the pins were spread along the whole south edge under banks 2 and 3, so a write data bit near the east end ran 270 um down and up to 290 um across. Every net of the memory port runs north through the channel between the partition columns and over the partitions on M6 and M7, so the pins' distance from that channel is the part that can be saved.

Changes and results
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS, TNS at SS
     - Failing endpoints
   * - top_place_4
     - (before)
     - -146.9 ps, -1,876.9 ps
     - 44
   * - top_place_5
     - ``repair_timing -setup`` after ``repair_design``, before legalization
     - -107.7 ps, -609.4 ps
     - 12, all ``m_axi_wdata``
   * - top_place_6
     - memory pins packed into 160 um around the centre channel
     - -68.7 ps, -314.5 ps
     - ``m_axi_wdata`` only
   * - top_place_7
     - write data in the middle of that span, read data split to its sides
     - -76.1 ps, -233.3 ps
     - 9 (8 ``m_axi_wdata``, 1 ``m_axi_araddr``)
   * - top_place_8
     - SLVT cells allowed to the setup repair
     - -38.8 ps, -123.0 ps
     - 7, all ``m_axi_wdata``

Runs 6 and 7 differ by less than the spread that three placements of nearly the same netlist showed in top_place_4 (-78.6 to -146.9 ps), so the order of the pins inside the span is not what decides. The SLVT repair used 25 SLVT cells of 55,965, 0.04%. Hold at SS with ideal clocks is +8.5 ps.

The placed top meets the goal of a WNS within 50 ps of the period at SS. The floorplan check passes (``make top-check``): channels of 9.99 um, the keep-out empty of cells, pins and wires below M6, every pin on its edge, and 98.5% of the cells in the band, whose utilization is 54.4% placed. The check now derives the die from the array, since the band is sized from the synthesized area.

.. image:: top_place.png

Open
----

``place_electrical.rpt`` lists 16 slew violations, most of them at the memory port's output buffers, up to 411 ps against 320 ps. Clock tree, routing, hold at FF, the flat timing across both levels and the round trip to banks 2 and 3 were not run. The estimate of the port wires rests on M6's resistance and capacitance, and global routing, which puts them on M6 and M7, was not run on the top.
