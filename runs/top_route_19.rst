Run top_route_19: port skew met in the tree stage
=================================================

The top from synthesis at commit 0b17f4b (the RTL of commit 52913f0, unchanged since) on the partition of run bank_route_10, both built again from the committed files on an empty build folder on another machine of the same kind, with the flow of commit 927f12f up to the global route and of commit 6f76b7e from the detailed route on. The partition came out with bank_route_10's figures (+48.3 ps of setup at SS and +15.7 ps of hold at SS, +6.4 ps at FF, extracted), and its whole sign-off run (``signoff run signoff/milkfish_bank.toml -j 4 --record``, beside the top's flow) reads ``SIGNOFF PASS milkfish_bank: 28 passed`` with the same figures in ``runs/signoff.csv``. Synthesis (63,665 cells) and placement (-162.4 ps of setup, +14.1 ps of hold) repeat top_route_18 exactly.

What changed against top_route_18
---------------------------------

On top_route_18 sign-off read 71.5 ps of port skew at SS: the write buffer's gated entries up to 67.1 ps before the mean arrival of all ``core_clk`` registers, the read buffer's pointers 45 to 49 ps before it, and ``u_front.u_read_ctx.u_walk.gen_id[5]`` (a scan chain's end) 71.5 ps after it. The same moves made in the timing ECO on the routed database took 385 hold delay cells that the ECO's route could not fit. From commit 927f12f the tree stage (``flow/top/cts.tcl``, ``TOP_TREE_PORT_SKEW=1``) makes them on the placement estimate, after the builder and the gate moves and before the strip's balance and the hold repair, so that the hold cells are placed ahead of the global route. From commit 6f76b7e the timing ECO moves a port register that is still more than 45 ps early to a later leaf of its own tree (``TOP_ECO_PORT_EARLY=1``), keeping 10 ps on its setup paths.

Clock tree
----------

The tree stage (1,798 s at eight threads) logged::

    cts: port skew after the builder, 4561 port registers, mean arrival 486.0 ps, worst u_front.u_read_ctx.u_walk.gen_id[5]_reg/CLK +72.6 ps, 214 over 50 ps
    clock_balance: u_front.u_rbuf.g_entry[4].u_gate.u_icg/GCLK, 521 registers, mean 26.1 ps before the mean, 2 delay buffers after it, 33.4 ps later (goal reached)
    clock_balance: u_front.u_wbuf.g_entry[0].u_gate.u_icg/GCLK, 578 registers, mean 43.8 ps before the mean, 3 delay buffers after it, 52.9 ps later (goal reached)
    clock_balance: u_front.u_wbuf.g_entry[1].u_gate.u_icg/GCLK, 578 registers, mean 40.1 ps before the mean, 3 delay buffers after it, 50.8 ps later (goal reached)
    clock_balance: u_front.u_wbuf.g_entry[2].u_gate.u_icg/GCLK, 578 registers, mean 25.4 ps before the mean, 2 delay buffers after it, 35.5 ps later (goal reached)
    clock_balance: clkbuf_leaf_98_core_clk_regs/Y, 12 registers, earliest port register 57.5 ps before the mean, 0 delay buffers after it, 0.0 ps later (output slack -117.5 ps)
    clock_balance: 28 delay buffers after early groups
    clock_skew: 3 port registers over 40 ps after the mean, 3 moved
    cts: port skew after the moves, 4561 port registers, mean arrival 493.0 ps, worst core_rst_sync_n_reg/CLK -58.9 ps, 1 over 50 ps
    cts: tree delay buffers 1 on 2 nets of the trunk, registers' mean arrival 517.0 ps, strip 486.3 to 531.8 ps, median 512.0 ps
    cts: after repair, slow: setup WNS -45.9 ps, TNS -2369.5 ps, hold WNS 20.4 ps
    cts: after repair, fast: setup WNS 88.7 ps, TNS 0.0 ps, hold WNS 9.2 ps
    cts: port skew after repair, 4561 port registers, mean arrival 515.8 ps, worst core_rst_sync_n_reg/CLK -52.7 ps, 1 over 50 ps

Besides the four gates, twelve leaves of the register tree with early port registers took one or two delay buffers each (28 in all), and ``gen_id[5]`` and two R slice skid registers moved up their clock path. One leaf, that of the reset synchronizer's output register ``core_rst_sync_n_reg``, took none: its paths to ``m_axi_bready`` and ``m_axi_awvalid`` read -117.5 ps before repair. On top_route_18 the tree's repair ended at -53.5 ps.

Global route
------------

The global route (1,901 s) had no overflow::

    global_route: after hold repair, routed estimate, slow: setup WNS -101.2 ps, TNS -5751.2 ps, hold WNS 11.3 ps
    global_route: repaired netlist: total wire overflow 0
    global_route: after repair, routed estimate, slow: setup WNS -20.5 ps, TNS -92.6 ps, hold WNS -29.9 ps
    global_route: after repair, routed estimate, fast: setup WNS 128.9 ps, TNS 0.0 ps, hold WNS -35.6 ps
    global_route: port skew, routed estimate, 4561 port registers, mean arrival 533.5 ps, worst core_rst_sync_n_reg/CLK -56.2 ps, 3 over 50 ps

The three over 50 ps are ``core_rst_sync_n_reg`` (-56.2 ps) and the R slice skid registers ``skid_data[24]`` and ``[32]`` (-53.3 and -53.4 ps), which the tree stage had moved up their path when its estimate put them 42 ps late. A trial of the ECO's early move on this database (a session of its own that wrote nothing) moved the skid registers to a leaf about 19 ps before the mean and the reset register to another leaf, limited by the 26.6 ps of setup slack on its paths to ``m_axi_bready``; it then read 52.2 ps on the routed estimate, with no other port register over 50 ps.

The tree and global route databases were written by the flow of commit 927f12f. Commit 6f76b7e then added ``clock_port_early`` to ``flow/top/clock_skew.tcl``, which the tree stage sources but does not call, and which changed that stage's input hash. The two stamps were brought up to date by hand instead of running the two stages again; a build from the committed files reruns them; that rerun was not made here.

Detailed route, timing ECO and final stage
------------------------------------------

``make top-detail-route`` at twelve threads ran its twenty iterations in 8,680 s and left 31 markers::

    top_route_19:  45736  8921 6544 1545 1132 1053  951  920  810  687  457  400  340  182   98   83   67   71   50   33   31

``make top-final top-gds`` then ran the timing ECO at twelve threads (1,999 s), the final stage (207 s) and the GDS (42 s). On the ECO's own extraction every port register already lay within 50 ps of the mean before any move, and the early move took four of the write buffer's registers about 12 ps later; ``core_rst_sync_n_reg`` stayed, since its paths to output ports then missed setup::

    eco_timing: extracted, before repair, slow: setup WNS -59.9 ps, TNS -1127.2 ps, hold WNS -35.3 ps
    eco_timing: extracted, before repair, fast: setup WNS 136.9 ps, TNS 0.0 ps, hold WNS -33.5 ps
    eco_timing: port skew, extracted, 4561 port registers, mean arrival 507.4 ps, worst core_rst_sync_n_reg/CLK -46.1 ps, 0 over 50 ps
    clock_skew: 5 port registers over 45 ps before the mean, 4 moved
    eco_timing: after setup repair, slow: setup WNS 0.8 ps, TNS 0.0 ps, hold WNS -35.3 ps
    eco_timing: after repair, unchanged wires extracted, fast: setup WNS 136.9 ps, TNS 0.0 ps, hold WNS -30.6 ps
    eco_timing: 111 new or resized cells, 4 clock nets changed, 221 nets routed again
    eco_timing: 0 markers left
    finish: extracted, slow: setup WNS -26.5 ps, TNS -476.6 ps, hold WNS -0.7 ps
    finish: extracted, fast: setup WNS 136.8 ps, TNS 0.0 ps, hold WNS -29.4 ps

The hold repair found 71 endpoints and added one delay cell (RSZ-0064: it could not repair them all). The worst hold paths, at FF, run from the input ``m_axi_arready`` into the AR slice's registers in the strip (``u_memport.u_ar.out_data_n[34]`` at -29.4 ps, then ``[33]`` and ``[32]``). The worst setup path at SS runs from ``u_front.u_xbar.side[2]_reg`` to ``u_front.u_rbuf.out_inverted[296]_reg`` (-26.5 ps). Both are worse than top_route_18_eco (-15.7 ps of setup, +5.1 ps of hold) and than the hold listed before any repair (-20.6 ps); their causes have not been read further.

Sign-off's ``power``, ``ir`` and ``levels`` groups ran with --only on this final database (``-j 8``, with the partition's whole sign-off report in place): ``power`` passes (218.7 mW, an estimate, since the macros' power is only what their Liberty and stated power give) and ``levels`` passes, but ``ir`` stops with an error: the 28 delay buffers that the tree stage added (``port_skew_delay_0`` and on) have their supply pins on no supply net. ``clock_delay_insert`` in ``flow/top/clock_delay.tcl`` creates them in the database without a global connection, and nothing after it in the tree stage connects them. This is a fault of the flow at commits 927f12f and 6f76b7e, and it is not mended yet: the tree stage needs a ``global_connect`` after the moves, and the run must be made again from the tree stage.

Not run on this database: the rest of sign-off, the own checks and the hand-off views. It is a run in progress and nothing of it is signed off. The present layout of the top stays top_route_18_eco. Picture: ``runs/top_route_19.png`` (M5 to M7 and the partitions' outlines), from ``make top-picture`` on this final database.
