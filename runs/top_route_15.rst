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

The hold ECO (``make top-final``, source ``eco_timing``) extracted the routed database and read, before repair::

    eco_timing: extracted, before repair, slow: setup WNS -69.3 ps, TNS -1596.1 ps, hold WNS 13.8 ps
    eco_timing: extracted, before repair, fast: setup WNS 173.1 ps, TNS 0.0 ps, hold WNS -13.3 ps
    eco_timing: after repair, unchanged wires extracted, fast: setup WNS 173.1 ps, TNS 0.0 ps, hold WNS 5.1 ps
    eco_timing: 103 new or resized cells, 0 clock nets changed, 206 nets routed again

Its detailed route went 217, 25, 14, 13, 13 in five iterations of four to five minutes each, on the same hotspot. It was stopped there, since its fifteen remaining iterations would have left no time for sign-off, and the final stage was made from the detailed route instead (``TOP_FINAL_SOURCE=routed``, 302 s, GDS 60 s). The ECO's own extraction read hold at FF 21 ps better than the final stage and sign-off do (-13.3 against -34.2 and -34.6 ps), which was not looked into further.

Final database
--------------

::

    finish: extracted, slow: setup WNS -69.3 ps, TNS -1301.2 ps, hold WNS -15.4 ps
    finish: extracted, fast: setup WNS 128.2 ps, TNS 0.0 ps, hold WNS -34.2 ps

The top's own cells are 85,450 (tap cells included, fill left out), 13,857.9 um2 of standard cells beside the four partitions and three descriptor macros.

The setup misses have three causes. The partitions' ``rst_n`` pins are driven from the end of the core reset's buffer tree: from ``core_rst_sync_n_reg``, clocked at 439 ps, the reset passes ten buffers and an inverter with a fanout of 60 and reaches ``u_bank3/rst_n`` at 1,255.5 ps, against 1,186.3 ps required (-69.3 ps; ``u_bank2`` -68.8, ``u_bank1`` -33.6, ``u_bank0`` -31.0). The fill data into ``u_bank3`` misses by up to 53.0 ps, as on the earlier runs. The writeback engine's job registers (-41.7 ps), the W and R buffers' entries (up to -33.0 ps) and the linear port's ``s_axi_wready_q`` (-19.7 ps) follow.

Hold misses only on the memory port's inputs. From ``m_axi_awready`` into the AW slice, the budget counts from the registers' mean arrival, which at FF is 259.9 ps, while the strip's registers are clocked at 334.4 ps, so the input path needs 74.5 ps of delay beyond the cells it has (-34.6 ps at FF, 36 endpoints). On top_route_12, after its hold ECO, no input port was among the hold misses.

Sign-off
--------

Sign-off's checks on the final database, with --only: ``size,structure,placement,grid,parasitics,corners,slack,electrical,clocks,power,ir`` (8 jobs), ``routing`` (4 jobs) and ``drc,lvs`` (3 jobs), side by side::

    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  grid         7 of 7 items passed, 694 s
    PASS  parasitics   3 of 3 items passed, 779 s
    OPEN  electrical   6 of 13 items passed, 780 s
            fail slew/func/SS: 193 pins over; worst _071865_/B1 0.4507 ns (at most 0.32), _069290_/A2 0.447 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        35 of 43 items passed, 783 s
            fail pending/output_setup/*: nothing fails under the pending row milkfish_tla:slack:output_setup/*: remove the row
            fail setup/func/SS: -0.069251 ns (at least 0), core_rst_sync_n_reg/QN to u_bank3/rst_n; 107 of 36092 endpoints miss, by 1.301 ns in all
            fail hold/func/SS: -0.017201 ns (at least 0), m_axi_awready to u_memport.u_aw.skid_valid_reg/D; 2 of 36092 endpoints miss
            fail hold/func/TT: -0.029957 ns (at least 0), m_axi_awready to u_memport.u_aw.skid_valid_reg/D; 14 of 36092 endpoints miss
            fail hold/func/FF: -0.034579 ns (at least 0), m_axi_awready to u_memport.u_aw.skid_valid_reg/D; 36 of 36092 endpoints miss
            (shift: the same hold lines; setup passes)
    PASS  corners      11 of 11 items passed, 783 s
    PASS  power        4 of 4 items passed, 1193 s
    PASS  ir           2 of 2 items passed, 1532 s    (1.64% on VDD, 1.39% on VSS; estimate)
    FAIL  clocks       14 of 17 items passed, 2756 s
            fail pending/slew/*: nothing fails under the pending row milkfish_tla:clocks:slew/*: remove the row
            fail port_skew/func/SS/core_clk: 0.072163 ns (at most 0.05), u_memside.status_tag[79]_reg/CLK at 0.5252, mean 0.453; 9 of 4555 port registers over
            fail port_skew/func/TT/core_clk: 0.051622 ns (at most 0.05), u_memside.status_tag[79]_reg/CLK at 0.3937, mean 0.342; 1 of 4555 port registers over
    OPEN  routing      4 of 12 items passed, 1129 s
            fail rules/Short/M2: 5 ... at 112.5 to 115.1, 291.4 to 292.2 um
            fail rules/Metal_Spacing/M3: 2 in .../routing/violations.txt: VSS and bank_rd_data[81] at 162.784 292.697 um, VSS and net19457 at 130.385 292.156 um
            fail shorts: 9 shorts: net18172 to net18174 on M2 at 112.498 292.185 um, bank_rd_data[739] to net18278 on M2 at 113.589 291.717 um, ...
    FAIL  lvs          6 of 7 items passed, 980 s
            fail shorts: 6 shorts: VDD to bank_rd_data[232] to bank_rd_data[529] to net17521, VSS to bank_rd_data[756], net18172 to net18174, ...

Sign-off's drc check ran with 3 jobs beside the others and was stopped unfinished after 65 minutes, with 85 of its 219 windows done, for lack of time; it gave no result.

Open after this run, in ``signoff/pending``: setup, hold, slew and the unbuffered ``scan_en`` port, port skew (72.2 ps at SS on 9 port registers, the worst ``u_memside.status_tag[79]``, which ``scan_in[3]`` reaches), the 13 routing rule misses and the six shorts that lvs traces at the same place. The rows for output setup and clock slew are removed, since those checks pass.

Next
----

- Hold: the timing ECO on this routed database, with fewer route iterations, or from a route that ends clean.
- The partitions' reset: a buffer chain of its own from ``core_rst_sync_n_reg`` to the four ``rst_n`` pins, apart from the reset tree of the top's own registers.
- ``scan_en``: a buffer at the port by ``insert_buffer`` in the place stage, since ``buffer_ports`` skips an input under case analysis.
- The band's foot above ``u_bank0``'s read data pins, where this route and top_route_14's stopped.

Not run on this run: the end of the timing ECO, flat timing, the scan shift, the target check, the hand-off views, and sign-off's function groups and a whole run of the top.
