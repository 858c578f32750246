Run top_route_17: the top with each burst's descriptor read at its handshake
==========================================================================

The top from synthesis at commit 0b17f4b, whose address queues read each burst's descriptor in the cycle after its AR or AW handshake and keep the fields until the burst leaves, with a descriptor write held in the register block while an entry accepted before it is unread. It stands on the partition of run bank_route_10, built again from the same commit's files at eight threads, which came out with the same figures (+48.3 ps of setup at SS and +6.4 ps of hold at FF, extracted). The flow is that of top_route_16 (the place stage of commit 964d02f), ``make top-global-route`` at eight threads from synthesis, with a floorplan, grid and global placement of its own.

Synthesis counts 63,665 cells against 60,583 for top_route_15 and top_route_16 (commit d52bf56). The queue entries hold 4 x 123 descriptor bits in flops behind clock gates, and the split stage selects between the macro output and the entry that popped.

Placement and clock tree
------------------------

::

    place: the partitions' reset pins moved from _020897_ to bank_rst_n, driven by bank_reset_inverter
    worst slack max -162.4
    tns max -7087.2
    Design area 83128 um^2 78% utilization.
    cts: band core_clk registers 15878, arrival 272.6 to 626.4 ps, median 505.1 ps
    cts: strip core_clk registers 1201, arrival 510.0 to 530.5 ps, median 513.9 ps
    cts: before repair, slow: setup WNS -247.2 ps, TNS -75035.9 ps, hold WNS -118.4 ps
    cts: after repair, slow: setup WNS -53.5 ps, TNS -3174.5 ps, hold WNS 20.4 ps
    cts: after repair, fast: setup WNS 81.2 ps, TNS 0.0 ps, hold WNS 9.2 ps

The placement estimate's worst endpoints are the memory port's valid and ready outputs (``m_axi_bready`` -162.4 ps, ``m_axi_awvalid`` -161.8 ps). Each is ANDed with ``core_rst_sync_n`` in the strip along the south edge, and the path runs from the synchronizer in the band through ten buffers of the core reset's tree and a 48 fF wire across the die. After the tree's repair ``m_axi_bready`` is still the worst endpoint, at -51.0 ps. Next come the descriptor macros' write masks (-94.9 ps at placement, one decoded mask net buffered as a chain of 30 BUFx6f along the macro's pins) and the walkers' tile and beat counts.

Global route
------------

::

    global_route: after the tree, uncut: total wire overflow 0
    global_route: before repair, slow: setup WNS -62.9 ps, TNS -6561.3 ps, hold WNS 11.3 ps
    global_route: after hold repair, routed estimate, slow: setup WNS -106.4 ps, TNS -26033.4 ps, hold WNS 11.3 ps
    global_route: u_bank0: 102 inputs over 100 ps buffered at the pin
    global_route: u_bank1: 124 inputs over 100 ps buffered at the pin
    global_route: repaired netlist: total wire overflow 0
    global_route: after repair, routed estimate, slow: setup WNS -13.1 ps, TNS -70.3 ps, hold WNS -9.3 ps
    global_route: after repair, routed estimate, fast: setup WNS 129.2 ps, TNS 0.0 ps, hold WNS -22.6 ps

.. list-table::
   :header-rows: 1

   * - Stage, SS setup / FF hold
     - top_route_16
     - top_route_17
   * - Placement, ideal clocks
     - -23.1 ps (TNS -715.6) / +15.6 ps
     - -162.4 ps (TNS -7,087.2) / +14.1 ps
   * - Tree, repaired
     - -47.5 ps (TNS -2,591.9) / +8.4 ps
     - -53.5 ps (TNS -3,174.5) / +9.2 ps
   * - Global route, repaired, routed estimate
     - -19.2 ps (TNS -124.3) / +3.1 ps
     - -13.1 ps (TNS -70.3) / -22.6 ps
   * - Overflow
     - 0
     - 0

Setup at the routed estimate now misses only at two partition inputs (``u_bank2`` -13.1 ps, ``u_bank1`` -7.4 ps). Hold, which the stage's hold repair had at +3.1 ps at FF, reads -22.6 ps after the setup repair that follows the electrical repair. Every one of the ten worst hold endpoints is a register of the write walker behind its clock gate ``u_run_gate`` (``run_beats[5]`` -22.6 ps), which the tree clocks 120 ps after the walker's own ungated registers that launch into it (258.6 against 378.8 ps at FF). The timing ECO repairs hold on the extracted wires after the detailed route, and from commit fb21189 it repairs slew there as well, in both modes.

Stage times on this machine at eight threads: synthesis 67 s, floorplan 11 s, grid 127 s, global placement 635 s, place 935 s, tree 79 s and 3,606 s, global route 1,980 s.

Detailed route
--------------

``make top-detail-route`` at twelve threads from the global route, beside the testbench's sign-off runs on three threads, ran its twenty iterations in 6,221 s. Its violations after each iteration, against top_route_16's::

    top_route_17:  43133  8059 5966 1402  823  677  533  509  369  349  199  166   44  25  25  25  11  11  11   9
    top_route_16:  46325  9049 6312 1227  660  515  446  417  287  199  121   68   29  23  23  23   3   3   3   2   2

The nine markers left all lie at the band's foot above ``u_bank0``'s pins, between x 92.6 and 114.5 um and y 287.5 and 294.1 um: seven shorts (M2, M4 and M5) and two M3 spacing misses. Six of them involve ``VDD``, ``VSS`` or the crossing nets of ``u_bank2``'s fill data (``far_u_bank2_fill_data_230__cross`` and its neighbours), whose launch buffers stand in that strip of the band, and one is a short between such a net and ``u_bank0``'s outline on M5 at (110.7, 287.5) um. This is the place where top_route_15 ended with its 13 markers and 3 lvs shorts. The timing ECO's own route comes next, from this database.

Timing ECO
----------

``make top-final`` started the timing ECO (``TOP_ECO_MODE=hold``, with the electrical repair of commit fb21189) from the routed database at twelve threads. Its own extraction and repair read::

    eco_timing: extracted, before repair, slow: setup WNS -86.0 ps, TNS -372.4 ps, hold WNS -8.3 ps
    eco_timing: extracted, before repair, fast: setup WNS 73.1 ps, TNS 0.0 ps, hold WNS -28.9 ps
    eco_timing: 1615 clock nets held
    [INFO RSZ-0034] Found 67 slew violations.
    [INFO RSZ-0038] Inserted 68 buffers in 67 nets.
    eco_timing: after electrical repair, slow: setup WNS -37.5 ps, TNS -292.1 ps, hold WNS -8.3 ps
    eco_timing: after repair, unchanged wires extracted, slow: setup WNS -37.5 ps, TNS -620.4 ps, hold WNS 10.1 ps
    eco_timing: after repair, unchanged wires extracted, fast: setup WNS 131.0 ps, TNS 0.0 ps, hold WNS 5.5 ps
    eco_timing: 78 new or resized cells, 0 clock nets changed, 152 nets routed again

The electrical repair took the worst setup from -86.0 to -37.5 ps, because the worst paths were the slow edges on the nets that it buffered. After it, two pins stay over the slew limit on this extraction, 377 ps at ``far_u_bank2_fill_data_210__edge/A`` (the crossing net of a far partition's buffer pair) and 328 ps at ``wire23658/A``. These figures are the ECO's own extraction with the new cells' nets on the placement estimate, and nothing after the reroute has been extracted yet.

Its reroute of those nets went 2689, 171, 76, 19, 16, 16, 1, 1 and 0 violations and stopped at none after nine iterations, so the nine markers of the detailed route are gone as well (3,000 s for the whole ECO). The final stage (``make top-final top-gds``, 240 s and 55 s) then read::

    finish: extracted, slow: setup WNS -37.6 ps, TNS -600.0 ps, hold WNS 10.1 ps
    finish: extracted, fast: setup WNS 139.8 ps, TNS 0.0 ps, hold WNS 5.5 ps
    Design area 84442 um^2 79% utilization.

.. list-table::
   :header-rows: 1

   * - Final, extracted
     - top_route_15 after its ECO
     - top_route_17 after its ECO
   * - Setup at SS
     - -69.3 ps (TNS -1,365.3)
     - -37.6 ps (TNS -600.0)
   * - Hold at FF
     - +5.1 ps
     - +5.5 ps
   * - Router markers
     - 6
     - 0
   * - Worst slew (final stage's report)
     - 0.452 ns in sign-off
     - 0.377 ns

The worst setup path is now the fill data into ``u_bank2`` (-37.6 ps), launched by ``u_memside.u_fill.fill_entry[1]_reg`` behind the fill engine's clock gate, whose clock arrives at 541.9 ps, through a chain of ten buffers. Next is the R buffer's ``out_inverted[140]`` register (-32.8 ps). The partitions' reset pins no longer appear among the failing endpoints. Eight pins stay over the slew limit of 320 ps, the worst 377 ps at ``far_u_bank2_fill_data_210__edge/A`` and 344 ps on two R buffer output gates.

Not run on this database yet: the whole sign-off run, the own checks (``top-check``, ``top-scan-shift``, ``flat-timing``, ``target-check``) and the hand-off views. They come next, and until they pass nothing of this run is signed off.

Sign-off groups with --only
---------------------------

On the final database, ``signoff run signoff/milkfish_tla.toml --only routing,lvs`` (``-j 4``, 868 s) and ``--only clocks,electrical,slack`` (``-j 4``, beside it) read::

    FAIL  lvs          7 of 8 items passed, 617 s
            fail pending/shorts: nothing fails under the pending row milkfish_tla:lvs:shorts: remove the row
    FAIL  routing      6 of 7 items passed, 868 s
            fail pending/*: nothing fails under the pending row milkfish_tla:routing:*: remove the row
    OPEN  electrical   7 of 13 items passed, 752 s
            fail slew/func/SS: 10 pins over; worst far_u_bank2_fill_data_210__edge/A 0.377 ns (at most 0.32), _075283_/B 0.3441 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed, 754 s
            fail output_setup/func/SS: -0.015548 ns (at least 0), u_bank2/scan_out[0] to scan_out[4]; 2 of 888 endpoints miss, by 0.0218 ns in all
            fail setup/func/SS: -0.03763 ns (at least 0), u_memside.u_fill.fill_entry[1]_reg/QN to u_bank2/fill_data[210]; 43 of 37100 endpoints miss, by 0.5826 ns in all

Routing and lvs pass, with no rule miss and no short, so their pending rows are removed. Hold passes in every mode and corner that the slack group times. The output setup miss is new: a partition's scan output reaches its port 15.5 ps late in func mode, where the ports without a budget of their own are held to the linear port's 400 ps. The clocks group (port skew) had not reported when this record was written, and the drc, power, ir and every other group, the own checks and the hand-off views have not run on this run.
