bank_route_3: rerouting the shorted SRAM nets on the routed partition
=====================================================================

The routed partition of ``bank_route_2`` (1.2 um strip, 20 iterations) keeps M4 shorts where SRAM nets come down from M5 inside a macro outline and run M4 through the macro's obstruction to the pin at the channel edge. This run tried to remove them without a new global or detailed route of the whole block. The new ``eco_route`` stage reads ``routed.odb``, counts the markers with ``drt::check_drc``, destroys the wires of the nets that they name, and routes those nets again with ``detailed_route`` while every other net keeps its wiring and every net keeps its guides. For the reroute, V4 is blocked over each SRAM outline, so that a net can leave M5 only in the channel and must reach its pin on M4 from there. The blockage is removed before the checkpoint ``eco_route.odb`` is written. Because the reroute did not remove the shorts, ``final`` still reads ``routed.odb``, and ``make eco_route`` runs the stage on its own.

The starting database is the one that ``final.odb`` was made from (its hash stands in ``final.stamp``). ``drt::check_drc`` over the whole block counts more than the router's last iteration (85), because it also reports end-of-line keep-outs and corner spacing next to the shorts::

    eco_route: before: 237 markers on 77 signal nets

Marked nets only
----------------

Rerouting the 77 marked nets for 20 iterations took 15 minutes on 8 threads. The router came down from 616 to 72 and ended at 95, and the V4 blockage did not keep it out of the outlines. It still put 37 cuts on V4 inside the macros, from 1.3 to 5 um behind the pin edge, and ran M4 from them to the pins::

    eco_route: round_1: 199 markers on 51 signal nets

Of the 199, 37 are the cuts on the blockage and 92 are M4 shorts, 46 of them against VDD or VSS. The run was stopped before its second round.

Every SRAM net
--------------

The channels stay filled by the SRAM nets that were already routed, so the second run freed all 1,116 SRAM nets together with the marked ones. Its first start stopped after two iterations with DRT-1231 on ``g_lane[0].u_lane.fill_data_q[23]_reg/D``, a pin of a net that was not touched. The stage now destroys that net's wire as well and starts the route again, and the second start ran through. The router's counts by iteration::

    2042 345 300 244 229 227 223 221 219 210 204 197 197 197 197 197 196 237 201 200 200

It ended at 200, more than twice the 85 it started from, and then stopped before the checkpoint, because ``-output_drc`` was given its report path in braces, unsubstituted (ODB-0269). The path is now passed as a list. The run was not repeated, so no ``eco_route.odb`` exists and ``drt::check_drc`` was not run on this result.

.. list-table::
   :header-rows: 1

   * - Database
     - ``drt::check_drc``
     - Router's last iteration
     - Run time
   * - ``routed.odb`` (``bank_route_2``)
     - 237 markers, 114 M4 shorts, 77 nets
     - 85
     - 15 min
   * - marked nets rerouted, V4 blocked
     - 199 markers with the blockage, 92 M4 shorts, 51 nets
     - 95
     - 15 min
   * - every SRAM net rerouted, V4 blocked
     - not counted (no checkpoint)
     - 200
     - 16 min, with the start that stopped on DRT-1231

Neither reroute comes near zero, so ``final``, the GDS and sign-off were not run on the new checkpoint, and ``final.odb``, ``final.gds`` and the sign-off figures of ``bank_route_2`` (94 markers, 30 shorted net groups, one LVS short) still stand. The router prefers a cut on the blockage to a detour, because a blockage is only a cost to it, like the macro's own obstruction. The channels of 5 um do not seem to carry every SRAM net on M3 and M5 at once, so the shorts should be fixed in the floorplan (a wider channel or pins spread over two edges) or by guides that give the SRAM nets no M4 inside the outlines, rather than by an ECO on this database.

Not run
-------

The second round of the stage, which reroutes what the first leaves, did not run in either case. Timing was not reported on the rerouted database, and ``make final``, ``make gds`` and ``signoff run signoff/milkfish_bank.toml --only routing,lvs`` were not run. The stages up to ``detail_route`` are out of date against their stamps, because the power, placement and tree stages were run again after ``routed.odb`` was written and the global route on them stopped at an overflow of 351. The new stage was therefore made with ``make -o build/milkfish_bank/routed.odb eco_route``. ``final`` reads ``routed.odb`` as before.
