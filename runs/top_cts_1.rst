top_cts_1: the top's first clock trees, scan stitch and hold repair
==================================================================

These runs took the top from placement through its clock tree for the first time, with scan swapped and stitched into nine chains. The partition views were those of run bank_route_2. Each trial was judged from the stage log before or after repair and then stopped, so none of them went on to global route.

Partitions as sinks of the tree
-------------------------------

The first tree left the four partitions' clock pins on ``core_clk``, so that the builder would take their insertion delay (181 to 233 ps at SS) from the views. It put them on one macro tree together with the 92 clock gates, and the registers behind the gates came out far later than the ungated ones::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 96 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1770 sinks.
    core_clk latency 226.20 to 644.42 ps (rise), skew 418.22 ps

The partitions and the three descriptor macros were then taken off the net for the tree, as the partition does with its SRAMs, and hung on the net after the root buffer, each through one ``BUFx12`` next to its pins. With that, the top's registers had a median arrival of 440 ps (5% at 403 ps and below, 5% at 488 ps and above), and the partitions' pins 204 to 228 ps, which with their own trees puts their registers at about 410 to 435 ps. A trial that hung the descriptor macros on the nearest leaf of the register tree clocked them at 521 ps, 78 ps behind the registers that write them, and their 50 ps hold time failed by 78 ps at FF. They went back to the root net, where they are clocked about 150 ps ahead of those registers, as the partition's SRAMs are.

Scan chains and hold
--------------------

With the chains stitched by location alone, neighbours in a chain often sat on different gated branches, whose on-chip variation the tree does not share, and hold repair faced nearly every shift path::

    [INFO RSZ-0046] Found 15689 endpoints with hold violations.

The stitch now takes the flops one clock net at a time, nets in the order of their mean place and each net's flops in a serpentine, so that neighbours mostly share a branch. Hold repair then found half as many endpoints and met hold at both corners::

    [INFO RSZ-0046] Found 7495 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5697 hold buffers.
    cts: after repair, slow: setup WNS -65.2 ps, TNS -593.1 ps, hold WNS 31.0 ps
    cts: after repair, fast: setup WNS 110.2 ps, TNS 0.0 ps, hold WNS 13.9 ps

Setup after repair
------------------

The 28 endpoints left after setup repair were the enables of clock gates that take a late input of the memory port. A gate is clocked about 190 ps ahead of the registers it feeds, and the input arrives 550 ps after the clock plus 125 ps of wire from the south edge::

    m_axi_wready (in) 1091.9, u_memside.u_wb.u_wdata_gate.u_icg/ENA 1242.1, clock at 1255.2, slack -65.2
    m_axi_rvalid (in) 1081.8, u_memside.u_fill.g_entry[1].u_gate.u_icg/ENA 1159.8, clock at 1191.7, slack -44.9

The RTL was changed for both (commit 7b26d83): the write data register loads through an enable instead of a clock gate, and an R queue entry's gate opens on ``rready`` while a fill is busy, without ``rvalid``.

Placement
---------

At placement the memory port's write data missed by up to 24 ps. The port buffers stood in the row channel, 110 um from their pins, because the south edge below the partitions had no rows, and the last buffer drove that wire alone (202 ps). A strip of 16 rows (4.32 um) along the south edge now holds them, and the worst write data output came to -6.4 ps at placement. The scan outputs of the south partitions missed by 35 ps in functional mode, against the memory port's 550 ps, which they had borrowed. The specification gives the scan ports no budget, so they now take the 400 ps that sign-off holds every other port to. Legalization also failed once on a repair buffer over a partition (``DPL-0036``), 56 um from the nearest row, so the legalizer now searches 200 um across and 120 um up.

.. list-table::
   :header-rows: 1

   * - Trial
     - Latency of the top's registers at SS
     - Hold endpoints before repair
     - Setup WNS at SS after repair
   * - partitions on the macro tree
     - 226 to 644 ps
     - 15,689
     - not reached
   * - partitions and macros on the root net, chains by location
     - median 440 ps
     - not reached
     - not reached
   * - the same, chains by clock net
     - median 443 ps
     - 7,495
     - -65.2 ps

Not run: global route and everything after it on these trials, and any check at FF beyond the stage's own report.
