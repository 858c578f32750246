Run top_route_15: the top on the six-register write credit loop
===============================================================

The top from synthesis at commit d52bf56 (60,583 cells), on the partition of run bank_route_10, with the floorplan and flow of top_route_14, ``make`` at eight threads and the detailed route at twelve. The RTL differs from top_route_14's in the write credit count (``mf_bank_issue``), which now takes each partition's ``wr_credit`` pin straight into the count, without the ``credit_seen`` register, and in the partition's credit return. Run top_route_14 was not finished and is not continued: its detailed route started again on its own global route at the start of this run, was stopped during its third iteration, since the RTL had changed.

Placement
---------

Placement with ideal clocks read -47.4 ps at SS (TNS -3,915.1 ps) and +15.6 ps of hold, at 82,715 um2 (79% of the rows). The worst endpoints are the descriptor macro's write mask (-47.4 ps), the W slice's data and ready registers in the south strip (-32.9 and -28.3 ps), the directory's pin counts and the address generator.

.. image:: top_place.png

Clock tree
----------

::

    cts: strip delay buffers 0, registers' mean arrival 499.9 ps, strip 506.2 to 519.6 ps, median 508.9 ps
    cts: u_bank0/core_clk arrival 245.3 ps ... u_bank3/core_clk arrival 308.7 ps
    cts: before repair, slow: setup WNS -231.9 ps, TNS -41872.8 ps, hold WNS -84.8 ps
    cts: after repair, slow: setup WNS -60.4 ps, TNS -4301.6 ps, hold WNS 15.7 ps
    cts: after repair, fast: setup WNS 155.2 ps, TNS 0.0 ps, hold WNS 11.3 ps

The strip came within its window without delay buffers. After the tree's repair the worst path ends at the linear port's ``s_axi_wready_q`` register (-45.9 ps from ``s_axi_wlast``), whose clock arrives at 377.4 ps, 122 ps ahead of the registers' mean. The register hangs on a leaf of the ungated register tree (``clknet_leaf_88_core_clk_regs``). The next endpoints are the memory port's AW slice registers in the strip (-43.5 ps from ``m_axi_awready``, through a hold buffer and five load buffers) and the far partitions' fill data (-45.2 ps into ``u_bank1/fill_data[35]``). The tree stage was -22.1 ps on top_route_14.

Global route
------------

::

    global_route: after the tree, uncut: total wire overflow 0
    global_route: before repair, slow: setup WNS -74.3 ps, TNS -7549.3 ps, hold WNS 6.6 ps
    global_route: after setup repair, routed estimate, slow: setup WNS 10.0 ps, TNS 0.0 ps
    global_route: after hold repair, routed estimate, slow: setup WNS -63.5 ps, TNS -5489.5 ps, hold WNS 6.2 ps
    global_route: u_bank2: 13 inputs over 100 ps buffered at the pin (39 on u_bank3)
    global_route: after repair, routed estimate, slow: setup WNS -17.9 ps, TNS -83.4 ps, hold WNS 6.7 ps
    global_route: after repair, routed estimate, fast: setup WNS 156.7 ps, TNS 0.0 ps, hold WNS 0.2 ps

As on top_route_14, hold repair took setup from +10.0 to -63.5 ps on the way and the last setup repair brought most of it back. A report on the stage's database with global-route parasitics puts the worst register endpoints of ``core_clk`` at +6.7 ps (the read walker's ``gen_valid``, and the write walker's ``run_beats``) and the worst hold at +5.9 ps at FF (a scan input of the read walker's burst queue). The credit count's new path from the partitions' ``wr_credit`` pins is not among the worst endpoints.

.. list-table::
   :header-rows: 1

   * - Stage, SS setup / FF hold
     - top_route_14
     - top_route_15
   * - Placement, ideal clocks
     - -71.8 / +13.5 ps
     - -47.4 / +15.6 ps
   * - Tree, repaired
     - -22.1 / +10.9 ps
     - -60.4 / +11.3 ps
   * - Global route, repaired, routed estimate
     - -12.2 / -11.4 ps
     - -17.9 / +0.2 ps
   * - Overflow
     - 0
     - 0

Stage times, beside the partition's sign-off runs and testbench runs: synthesis 104 s, floorplan 22 s, grid 183 s, global placement 900 s, place 1,161 s, tree 121 s and 2,117 s, global route 2,248 s.

Detailed route
--------------

The detailed route of top_route_14, stopped after nine iterations, had left a report of its fifth iteration: 1,187 violations, every one of them in the band's lowest 10 um (y 288 to 298 um) above the north partitions' pins, between x 70 and 120 um over ``u_bank0`` and x 140 and 190 um over ``u_bank1``. They are shorts, end-of-line keep-outs and spacing on M2 to M4, on the supply rails and on the partitions' read data nets and their repeaters. That run's global route database holds 1,021 wire repeaters, 141 load buffers and 130 pin buffers in that strip of the band, and the cells there stand at up to 86% of the row area between y 290.2 and 292.9 um, west of the soft blockage over the band's foot (x 60 to 80 um). The route of this run started again from the global route database at twelve threads (``make top-detail-route``) and ran its twenty iterations in 10,655 s, beside the partition's mutants and bench runs on two threads. Its violations after each iteration, against those of the earlier runs::

    top_route_15:  45294  9457 7444 1829 1193  887  705  617  476  431  253  167  140  78  53  41  24  24  13  13
    top_route_12:  43368  8238 5820 1147  764  535  375  356  294  182   93   82   41  41  11  11   5   5   5   5

The first eight iterations repeated those of the unfinished route exactly. The last iterations took six to eight minutes each on one or two busy threads. The 13 markers left are eleven within 4 um of (114, 293) um, at the band's foot above ``u_bank0``'s read data pins, and two M3 spacing misses against VSS at x 130.4 and 162.8 um on the same row. The nets are the partition's ``bank_rd_data`` bits and the repeaters beside them.

.. image:: top_route.png

Timing ECO
----------

The first hold ECO (commit d52bf56) read hold at FF 21 ps better on its own extraction than the final stage and sign-off did (-13.3 against -34.2 and -34.6 ps), repaired it on that reading with 103 delay cells, and was stopped during its reroute for lack of time. The misses are on input ports, whose budgets the SDC counts from a register clocked at the mean arrival of all registers. The SDC picks that register when it is read, and the ECO read it before the parasitics, so it counted from another register. The ECO now reads the parasitics before the SDC and again after it, as the final stage does, gives the vias the platform's resistance in its extraction, which sign-off's extraction also does, puts a port buffer on ``scan_en``, and has ten route iterations of its own (``TOP_ECO_ROUTE_ITERATIONS``, commit ccc5442). It ran again from the routed database (``make top-final``, 4,880 s, the route at twelve threads)::

    eco_timing: extracted, before repair, slow: setup WNS -69.3 ps, TNS -1301.2 ps, hold WNS -15.4 ps
    eco_timing: extracted, before repair, fast: setup WNS 128.2 ps, TNS 0.0 ps, hold WNS -34.2 ps
    eco_timing: scan_en buffered by scan_en_port_buffer
    [INFO RSZ-0046] Found 111 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 62 hold buffers.
    eco_timing: after repair, unchanged wires extracted, slow: setup WNS -69.3 ps, TNS -1337.5 ps, hold WNS 15.1 ps
    eco_timing: after repair, unchanged wires extracted, fast: setup WNS 128.2 ps, TNS 0.0 ps, hold WNS 5.0 ps
    eco_timing: 63 new or resized cells, 0 clock nets changed, 126 nets routed again

Its readings before repair now agree with the final stage's on the routed database. Its detailed route took 64 minutes for eleven iterations and ended with 6 markers, all at the hotspot of the detailed route::

    eco_timing:    148 45 30 13 13 8 8 6 6 6 6

Final database
--------------

The final stage took the ECO's database (``make top-final top-gds``, 300 s and 68 s)::

    finish: extracted, slow: setup WNS -69.3 ps, TNS -1365.3 ps, hold WNS 15.1 ps
    finish: extracted, fast: setup WNS 128.2 ps, TNS 0.0 ps, hold WNS 5.1 ps

The setup misses have three causes. The partitions' ``rst_n`` pins are driven from the end of the core reset's buffer tree: from ``core_rst_sync_n_reg``, clocked at 439 ps, the reset passes ten buffers and an inverter with a fanout of 60 and reaches ``u_bank3/rst_n`` at 1,255.5 ps, against 1,186.3 ps required (-69.3 ps; ``u_bank2`` -68.8, ``u_bank1`` -33.6, ``u_bank0`` -31.0). The synchronizer stands at the column channel's north mouth (135.7, 288.1) um, within 12 um of the north partitions' ``rst_n`` pins, but the tree's inverter stands at (41.5, 308.6) um, where the global placement had left it, so the reset runs 95 um west and back. The writeback engine's job registers (-41.7 ps) are at the end of the same tree. The fill data into ``u_bank3`` misses by up to 53.0 ps, as on the earlier runs. The W and R buffers' entries (up to -33.0 ps) and the linear port's ``s_axi_wready_q`` (-19.7 ps) follow.

The slew misses are long nets without a repeater, on three kinds of net. A far partition's read data leaves its buffer pair at the band's foot on a ``BUFx4`` and runs to the other half of the crossbar (``bank_rd_data[700]``: from ``far_u_bank2_rd_data_188__band`` at x 63.6 um to loads at x 187.5 and 206.1 um, 0.452 ns at SS). A near partition's output pin drives the same distance alone (``bank_rd_data[2]``, from ``u_bank0`` to loads at x 173.4 and 195.3 um). The R buffer's output registers stand up to 100 um from their ports' buffers (``u_front.u_rbuf.out_inverted[227]`` at x 202.5 um for ``s_axi_rdata[218]`` at x 102.1 um). The global route stage's electrical repair did not see them on its estimate.

Sign-off
--------

Before the ECO ran to its end, sign-off's checks ran with --only on the final database made from the detailed route (``TOP_FINAL_SOURCE=routed``). They read hold -34.6 ps at FF, -30.0 ps at TT and -17.2 ps at SS on the memory port's inputs, slew 0.451 ns on 193 pins, ``scan_en`` without a port buffer, 13 routing rule misses and 6 shorts in lvs, and their drc check was stopped after 85 of its 219 windows.

The whole sign-off run on the ECO's final database (``signoff run signoff/milkfish_tla.toml -j 7 --record``, 8,350 s, beside the clock tree, global route and detailed route of top_route_16)::

    PASS  lock, size, structure, design, crossings, equiv, grid, coverage, bench (16 of 16), placement, parasitics,
          corners, power, macros, gatesim (24 of 24), rtl, ir, exceptions, constrained, sdc, mutants, drc, levels, goals
    N/A   frozen, rebuilt, antenna, faults, record
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 193 pins over; worst _071865_/B1 0.452 ns (at most 0.32), _069290_/A2 0.4483 ns
            (TT 29 pins, FF 21 pins, and the same in shift)
    FAIL  slack        41 of 43 items passed
            fail pending/hold/*: nothing fails under the pending row milkfish_tla:slack:hold/*: remove the row
            fail setup/func/SS: -0.069251 ns (at least 0), core_rst_sync_n_reg/QN to u_bank3/rst_n; 116 of 36092 endpoints miss, by 1.375 ns in all
    OPEN  lvs          6 of 7 items passed
            fail shorts: 3 shorts: VDD to bank_rd_data[232] to bank_rd_data[529] to bank_rd_data[81], VSS to bank_rd_data[756], net18174 to net22485
    OPEN  clocks       14 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.072162 ns (at most 0.05), u_memside.status_tag[79]_reg/CLK at 0.5252, mean 0.453; 9 of 4555 port registers over
            fail port_skew/func/TT/core_clk: 0.051623 ns (at most 0.05), u_memside.status_tag[79]_reg/CLK at 0.3937, mean 0.342; 1 of 4555 port registers over
    OPEN  routing      4 of 10 items passed
            fail shorts: 5 shorts: net18174 to net22485 on M2 at 112.498 292.329 um, VDD to bank_rd_data[232] on M3 at 114.281 294.030 um, ...
            (and one M3 spacing, VSS and net19189 at 114.184 292.140 um)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 219 of the die's 1092 windows; --seed draws others
    SIGNOFF FAIL milkfish_tla (not signed off): 24 passed; failed: slack; open: routing, lvs, clocks, electrical

Hold passes in every mode and corner, so the run failed only on the pending row for hold, which had nothing under it and is removed. The mutants group passes with two survivors noted (``mf_dir_table.sv:297`` and ``mf_wb_engine.sv:129``, as before). The bench reads 10 cycles of hit latency at minimum and maximum, 2,048 beats in 2,048 cycles and 128 cycles per tile fill.

Own checks on the same final database: ``make top-check`` passes (95.4% of the cells in the band and strip, band utilization 0.527), ``make top-scan-shift`` passes on all nine chains (531 s), and ``make target-check`` passes (IR drop 0.507% + 1.641% = 2.147% on VDD and 1.894% on VSS over both levels, estimate; SLVT 8.50% of the top's cells and 5.92% in all; 188,267 cells and 35 macros). ``make flat-timing`` fails on setup and passes hold::

    mode   corner check   WNS (ps)    TNS (ps)  violating
    func   slow   setup     -103.4    -10822.5        396
    func   slow   hold        15.1         0.0          0
    shift  slow   setup      321.6         0.0          0
    shift  slow   hold        15.1         0.0          0
    func   fast   setup      155.1         0.0          0
    func   fast   hold         5.1         0.0          0
    shift  fast   setup      583.0         0.0          0
    shift  fast   hold         5.1         0.0          0

Flat, the reset reaches the far partitions' pins 726 ps after the mean clock arrival at their registers, against the input budget of 550 ps (``u_bank2`` and ``u_bank3`` -103.4 ps, ``u_bank1`` -68.9 ps, ``u_bank0`` -66.3 ps), and the fill data into ``u_bank3`` reads -80.1 ps. The partitions use 82 to 83% of their own share of the reset's budget, so the misses are the top's.

Open after this run, in ``signoff/pending``: setup, slew, port skew, the 6 routing rule misses and the 3 shorts that lvs traces at the same place, and flat timing (under its own key).

Next
----

Run top_route_16 gives the partitions' reset a net of its own and ``scan_en`` its port buffer in the place stage (``runs/top_route_16.rst``). Still to do:

- The core reset tree's own inverter, which feeds the writeback engine's job registers (-41.7 ps), next to the synchronizer as well.
- Repeaters on the long read data nets and a place for the R buffer's output registers near their ports, for slew.
- The band's foot above ``u_bank0``'s read data pins, where this route, its ECO and top_route_14's stopped. The cells there in the ECO's database take 54% of the rows' area between x 108 and 120 um and y 287.5 and 298 um; twenty of them are the ``BUFx12f`` launch buffers of ``u_bank2``'s fill data, which stand straight above ``u_bank0``'s pins.
