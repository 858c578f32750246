bank_route_2: M5 kept off the SRAM pin edges, and the first sign-off
=====================================================================

After ``bank_route_1`` the detailed router stalled on shorts where it had dropped vias from M5 onto the SRAMs' 24 nm M4 pins. The via's M4 enclosure lies 48 nm inside the macro, in its obstruction and on its first supply rail. This run kept M5 off a strip along each macro's pin edge, on the macro side, so that the pins would be reached on M4 from the channel.

Strip of 0.3 um
---------------

The vias on the pins went, but the router then brought nets down from M5 further inside the macro and ran M4 through the obstruction to the pin::

    Short M4 60.7680 38.0160 61.8110 38.0400 net:net1258 inst:g_lane\[1\].u_lane.g_macro\[1\].u_sram.u_macro
    Short M4 60.8160 38.0160 61.8110 38.0400 net:net1258 net:VDD

The router stood at 106 markers after 6 iterations, 90 of them M4 shorts of this kind, and 13 M5 spacing markers between signal pins on the north edge and the M5 straps, which reach the die boundary. The run was stopped. The pins now keep 0.1 um from the straps.

Strip of 1.2 um
---------------

A strip of two routing cells pushed the descents further in but did not stop them. CUGR's overflow rose to 351 after the tree and 404 after repair, because the strip takes M5 from the routing cells that straddle the pin edge, and the stage was forced on with ``ROUTE_OVERFLOW_LIMIT=500``. The detailed router settled near 55 markers from iteration 13 on and then swung between 53 and 103, with iterations past 40 taking minutes each::

    [INFO DRT-0199]   Number of violations = 55.
    [INFO DRT-0199]   Number of violations = 90.
    [INFO DRT-0199]   Number of violations = 67.
    [INFO DRT-0199]   Number of violations = 103.
    [INFO DRT-0199]   Number of violations = 53.

The flow now ends detailed routing at a set iteration. Run with 20 iterations, it finished at 85 markers (77 M4 shorts) and went on to the final database, the GDS, the views and a whole sign-off run.

The guide demand of this route, drawn as for ``bank_route_1``, keeps the macros clear except at their pin edges. 977 routing cells are over their track count, against 6,394 under FastRoute's first route:

.. image:: bank_congestion.png

.. image:: bank_route.png

Timing after extraction was met at both corners::

    finish: extracted, slow: setup WNS 19.4 ps, TNS 0.0 ps, hold WNS 26.1 ps
    finish: extracted, fast: setup WNS 246.7 ps, TNS 0.0 ps, hold WNS 12.0 ps

Reaching the pins without the strip
-----------------------------------

One more run left M5 free at the pin edges and instead allowed vias on pins only on M1 (``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``), so that the SRAM pins had to be reached on M4. CUGR's overflow fell to 71 after repair, but the detailed router still ran M4 into the macros from M5 in the routing cells that straddle the pin edge, and stood at 184 markers (171 M4 shorts) after 10 iterations. It was stopped, and the flow and the database went back to the 1.2 um strip.

Sign-off
--------

``signoff run signoff/milkfish_bank.toml`` on the 1.2 um strip's database, first whole run, took 4 minutes and ended with SIGNOFF FAIL. The bench did not build, because the top's testbench needs the descriptor macro's model, which the partition's configuration did not name. The configuration now names ``fakeregfile_32x46`` with its model, and the second whole run took 14 minutes::

    SIGNOFF FAIL milkfish_bank (not signed off): 24 passed; failed: routing, lvs, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup slack, SS, FF (both modes)
     - +19.4 ps, +246.7 ps
   * - Hold slack, SS, FF (both modes)
     - +26.1 ps, +11.9 ps
   * - Clock latency, skew, slew
     - 244 ps at SS, 42 ps, 33 ps
   * - Port skew
     - 7 ps
   * - Power, IR drop
     - 43.2 mW, 0.35%
   * - Cells, cell area, utilization
     - 17,995 logic cells (21,443 placed), 3,134 um2, 51.7%
   * - Wire length
     - 246,300 um (M2 10,208, M3 98,928, M4 86,905, M5 50,259)
   * - KLayout DRC
     - 0 markers beyond the 10,956 that stock blocks show too
   * - Bench through ``dut.u_bank0`` to ``u_bank3``
     - 13 runs pass, hit latency 10 cycles, 2,048 beats in 2,048 cycles, 128 cycles per tile fill

Bench, coverage, mutants, gatesim, equiv, rtl, crossings, slack, clocks, sdc, constrained, exceptions, power, ir, drc, placement, grid and macros passed.

.. list-table::
   :header-rows: 1

   * - Failed
     - Result
     - Cause
   * - routing
     - 94 markers (85 M4 shorts), 30 shorted net groups
     - M4 run through the SRAM obstructions from M5, as above
   * - lvs
     - 1 short (VDD, VSS and two read data nets of lane 0)
     - the same wires, which touch the macros' supply rails
   * - electrical
     - 1 pin, ``_21262_/Y`` at 335 ps against 320 ps at SS
     - an INVx1 that drives lane 2 write data over a net that climbs over the SRAMs
   * - record
     - no row in ``runs/signoff.csv``
     - first run of the level, not recorded while routing and LVS fail

Each stands in ``signoff/pending``. The shorts need the SRAM nets to reach their pins from the channel without M4 inside the outline. Two ways remain to be tried: a second detailed route of only the shorted nets after their wires are destroyed, and a routing cell grid aligned to the pin edges, so that no cell straddles a macro edge. The slew miss should go with a margin on ``repair_design`` after global routing, which has not been run yet.

Not run
-------

No ECO was made on this database. The scan shift simulation through the chains in ``views/scan_chains.tsv`` was not run, and the views were not read by the top.
