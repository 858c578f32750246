Run top_route_18: top_route_17's flow again, with setup repair in the timing ECO
================================================================================

The top from synthesis at commit 0b17f4b on the partition of run bank_route_10, both built again from the committed files on an empty build folder, with the flow of top_route_17 up to the detailed route. The partition came out with bank_route_10's figures (+48.3 ps of setup at SS and +15.7 ps of hold at SS, +6.4 ps at FF, extracted). The timing ECO now runs in its ``setup`` mode (commit 8b98bef): after the electrical repair, setup repair at both corners on the extracted wires with the clock nets held and only resizing and buffering, then the hold repair as before. On top_route_17 the ``hold`` mode had left 43 setup misses at SS (-37.6 ps) and an output miss on ``scan_out[4]`` (-15.5 ps).

Placement, clock tree and global route
--------------------------------------

Synthesis, placement and the tree repeat top_route_17 exactly (63,665 cells, -162.4 ps at placement, -53.5 ps after the tree's repair). The global route does not: its first hold repair read -106.3 ps of setup where top_route_17 read -106.4 ps, and one more input of ``u_bank0`` got a pin buffer (103 against 102), so the route and everything after it is a run of its own.

::

    global_route: after hold repair, routed estimate, slow: setup WNS -106.3 ps, TNS -25997.2 ps, hold WNS 11.3 ps
    global_route: u_bank0: 103 inputs over 100 ps buffered at the pin
    global_route: repaired netlist: total wire overflow 0
    global_route: after repair, routed estimate, slow: setup WNS -7.2 ps, TNS -39.2 ps, hold WNS -8.4 ps
    global_route: after repair, routed estimate, fast: setup WNS 129.5 ps, TNS 0.0 ps, hold WNS -22.1 ps

Stage times on this machine at eight threads: synthesis 62 s, floorplan 10 s, grid 122 s, global placement 626 s, place 744 s, tree 52 s and 3,680 s, global route 2,415 s.

Detailed route
--------------

``make top-detail-route`` at twelve threads from the global route ran its twenty iterations in 6,206 s, beside the sign-off groups of CI on a clean clone at low priority for part of the time. Its violations after each iteration, against top_route_17's::

    top_route_18:  47956  8801 6446 1491 1058  951  708  661  578  500  341  206  148   37   34   24   23   23   19   19
    top_route_17:  43133  8059 5966 1402  823  677  533  509  369  349  199  166   44   25   25   25   11   11   11    9

The 19 markers left lie at the band's foot in two places, above ``u_bank0``'s pins (x 113.5 to 114.7 um, y 292 to 296 um) and above ``u_bank1``'s (x 141.2 to 148.3 um, y 287.5 to 297 um): 11 shorts and 8 spacing misses, all on M2 to M5 but one short on M7, among the supply rails, the partitions' read data nets (``bank_rd_data[677]``, ``[729]``, ``[518]``) and their repeaters. Two of them touch ``u_bank1``'s outline on M5 at y 287.5 um (a short with ``bank_rd_data[677]`` and a spacing miss), and one is a short on M2 with the fill engine's gated clock root ``clknet_0_u_memside.u_fill.fill_clk``. The timing ECO's own route comes next, from this database.

Timing ECO in setup mode
------------------------

``make top-final top-gds`` ran the timing ECO (``TOP_ECO_MODE=setup``, commit 8b98bef) from the routed database at twelve threads (2,766 s), then the final stage (261 s) and the GDS (47 s). Its own extraction and repair read::

    eco_timing: extracted, before repair, slow: setup WNS -37.0 ps, TNS -510.5 ps, hold WNS -9.8 ps
    eco_timing: extracted, before repair, fast: setup WNS 134.7 ps, TNS 0.0 ps, hold WNS -24.8 ps
    [INFO RSZ-0038] Inserted 79 buffers in 77 nets.
    [INFO RSZ-0051] Resized 30 instances: 2 up, 0 up match, 0 down, 28 VT
    eco_timing: after setup repair, slow: setup WNS 2.3 ps, TNS 0.0 ps, hold WNS -9.8 ps
    eco_timing: after repair, unchanged wires extracted, fast: setup WNS 134.7 ps, TNS 0.0 ps, hold WNS 3.7 ps
    eco_timing: 133 new or resized cells, 0 clock nets changed, 275 nets routed again

On its own extraction the setup repair met every endpoint at SS with 28 swaps to SLVT and two larger cells. Its reroute went 3415, 187, 136, 26, 13, 12, 12, 5, 5, 4 and 4 violations in its ten iterations, so 4 markers are left, all at the band's foot above ``u_bank1``'s pins (x 141.2 to 146.7 um, y 287.6 to 290.5 um): two shorts (``far_u_bank3_rd_addr_2__cross`` on M2, ``bank_wr_credit[1]`` with ``VDD`` on M3) and two M3 spacing misses with the rails. The final stage then read::

    finish: extracted, slow: setup WNS -54.9 ps, TNS -108.7 ps, hold WNS 11.4 ps
    finish: extracted, fast: setup WNS 134.9 ps, TNS 0.0 ps, hold WNS 5.1 ps
    Design area 84445 um^2 79% utilization.

The worst path is the fill data into ``u_bank2`` again, from ``u_memside.u_fill.fill_entry[0]_reg`` through the select's chain of fifteen buffers, the data mux and the far partition's buffer pair, and 158.4 ps of it lie in ``far_u_bank2_fill_data_177__edge``, which the setup repair had swapped to SLVT. The swap made the reroute take the crossing net from the band's buffer to that edge buffer (142 um) as well. It came back in 162 pieces, most of them on M2 to M5, where an untouched neighbour such as ``far_u_bank2_fill_data_176__cross`` has 27. The next three misses (-10.7, -7.1 and -6.5 ps) are fill data into ``u_bank3``, ``u_bank0`` and ``u_bank2`` from the same register. The final stage's electrical report has two pins over the slew limit of 320 ps, ``wire21904/A`` at 368.8 ps and ``far_u_bank2_fill_data_177__edge/A`` at 324.9 ps.

Since the platform's LEFs of the threshold-voltage flavors differ only in their implant layers, a swapped cell needs no new wires. From commit c4b39bf the ECO keeps the place and the wires of such cells and reroutes only the nets of new cells and of cells of another size. That version has not run yet. It starts from this run's routed database.

Sign-off groups with --only and flat timing
-------------------------------------------

On the final database, ``signoff run signoff/milkfish_tla.toml --only routing,lvs`` and ``--only clocks,electrical,slack`` (``-j 4`` each, side by side) and ``make flat-timing`` read::

    FAIL  lvs          6 of 7 items passed, 533 s
            fail shorts: 2 shorts: VDD to bank_wr_credit[1], far_u_bank3_rd_addr_2__cross to net22165
    FAIL  routing      4 of 8 items passed, 1071 s
            fail rules/Metal_Spacing/M3: 2 ...: VDD and far_u_bank3_fill_addr_5__cross at 141.370 288.630 um, VSS and bank_wr_addr[15] at 141.185 290.520 um
            fail rules/Short/M2: 1 ...: far_u_bank3_rd_addr_2__cross and net22165 at 141.399 287.595 um
            fail rules/Short/M3: 1 ...: VDD and bank_wr_credit[1] at 146.680 288.630 um
    OPEN  electrical   7 of 13 items passed, 673 s
            fail slew/func/SS: 2 pins over; worst wire21904/A 0.3688 ns (at most 0.32), far_u_bank2_fill_data_177__edge/A 0.3249 ns (at most 0.32)
    FAIL  slack        41 of 43 items passed, 676 s
            fail pending/output_setup/*: nothing fails under the pending row milkfish_tla:slack:output_setup/*: remove the row
            fail setup/func/SS: -0.054919 ns (at least 0), u_memside.u_fill.fill_entry[0]_reg/QN to u_bank2/fill_data[177]; 15 of 37100 endpoints miss, by 0.1098 ns in all
    slow func: FAIL slack: setup WNS -83.8 ps, TNS -1756.9 ps, 96 endpoints

The output setup row is removed, since ``scan_out[4]`` now meets its budget, and rows for the routing and lvs misses are back in ``signoff/pending``. Hold passes in every mode and corner of the slack group. In flat timing the worst inputs of the partitions are their fill data, -83.8 ps into ``u_bank2`` through the rerouted crossing net, then -45.5, -30.2 and -16.0 ps into ``u_bank3``, ``u_bank0`` and ``u_bank1``, and the far partitions' reset no longer appears among them.

.. list-table::
   :header-rows: 1

   * - Measured on the final database
     - top_route_12
     - top_route_17
     - top_route_18
   * - Setup at SS (sign-off)
     - -33.6 ps
     - -37.6 ps, 43 endpoints
     - -54.9 ps, 15 endpoints
   * - Hold (sign-off)
     - -20.6 ps at FF
     - met
     - met
   * - Output setup
     - -16.7 ps
     - -15.5 ps
     - met
   * - Worst slew
     - 0.416 ns
     - 0.377 ns
     - 0.369 ns
   * - Routing rule misses / lvs shorts
     - 5 / 1
     - 0 / 0
     - 4 / 2
   * - Flat setup at SS
     - -85.6 ps
     - not run
     - -83.8 ps

The clocks group (2,648 s) read::

    FAIL  clocks       12 of 16 items passed, 2648 s
            fail slew/func/TT: 62.179 ps (at most 60), u_front.u_ar_queue.entry[42]_reg/CLK; 1 of 17211 pins over
            fail port_skew/func/SS/core_clk: 0.071504 ns (at most 0.05), u_front.u_read_ctx.u_walk.gen_id[5]_reg/CLK at 0.536, mean 0.4645; 319 of 4559 port registers over
            fail port_skew/func/TT/core_clk: 0.051629 ns (at most 0.05), u_front.u_read_ctx.u_walk.gen_id[5]_reg/CLK at 0.4015, mean 0.3498; 24 of 4559 port registers over

Port skew (71.5 ps at SS) is as top_route_15's (72.2 ps) and worse than top_route_12's (50.4 ps), and one clock pin of the AR queue is 2.2 ps over the clock slew limit at TT. Both have rows in ``signoff/pending``.

Not run on this database: the whole sign-off run, ``top-check``, ``top-scan-shift``, ``target-check`` and the hand-off views.
