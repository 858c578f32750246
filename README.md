# Milkfish-TLA

Milkfish-TLA is a tiled-to-linear surface aperture for the display and camera fabric of a mobile application processor. Clients read and write tiled surfaces through linear 64 MiB windows on a 512-bit AXI4 slave, while the surfaces stay in memory as 4 KiB tiles. Up to 16 tiles are kept resident in four bank partitions, missing tiles are filled over a 256-bit AXI4 master, and dirty blocks are written back. It is built in ASAP7 for 1.0 GHz as one top level, `milkfish_tla`, with four instances of one hardened partition, `milkfish_bank`, and 35 SRAM macros.

![The placed top level of run top_route_7d: band of the top logic along the north edge, the four partitions below, the memory port's slices in the strip along the south edge, the keep-out at the north-east corner](runs/top_place.png)

The design is **not signed off**. The RTL carries five repairs of beat rates, eviction, fill errors and register reads that new testbench checks found after the freeze (section RTL freeze), with the write-merge depth raised to 6, and the top's shift constraints now time every register behind a clock gate. The partition `milkfish_bank` at depth 6 (run bank_route_8, 130.95 x 133.11 um) routes with no marker, and its whole sign-off run (with `--record`) reads SIGNOFF OPEN: 25 groups pass, and `ir` (1.149% on VDD against its 1.0% share, at an SRAM clock buffer beside the west macro group) and its outline goal, derived from the depth-4 RTL, stand in `signoff/pending`. The top on this RTL (run top_route_13, `runs/top_route_13.rst`) has reached its global route at -43.8 ps at SS on the routed estimate, with the far partitions' fill inputs, the reset's gates on the memory port's outputs and the strip's clock (45.4 ps after the mean) still to fix; its detailed route and sign-off have not run. The top's routed figures in the table come from run top_route_12 on the depth-4 RTL of commit fde1347, which has since changed: sign-off's checks (--only) read setup -33.6 ps, output setup -16.7 ps, hold -20.6 ps at FF, slew 0.416 ns, clock slew 86.0 ps, port skew 50.4 ps and 5 routing rule misses there, and passed the drop (1.65%, 1.39%), grid, power and placement; flat timing read -85.6 ps at SS. The table and the status below say what is measured and what is still open.

## Targets and results

Figures name the run that made them (records in `runs/`, table in `runs/runs.csv`) and the commit of its inputs. Timing that involves the SRAMs rests on their typical-only view with a 10% derate, and the partition's power and drop on the stated macro power, so those figures are estimates.

| Target | Measured | Run, commit |
| --- | --- | --- |
| Setup at 1.0 GHz, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | partition +21.7 ps routed and extracted at depth 6 (bank_route_8, sign-off's slack check passes); top_route_13 on the repaired RTL -43.8 ps at SS on its global route's routed estimate (`runs/top_route_13.rst`); top_route_12 **-33.6 ps** in sign-off's slack check (21 endpoints, registers below two tree nets that its ECO changed; the fill paths -24.5 ps after the selects' clock move), output setup **-16.7 ps** on one scan output, flat timing **-85.6 ps** at SS (`runs/top_route_12.rst`); top_route_11 **-51.1 ps** in sign-off's slack check (65 endpoints, the far partitions' fill inputs), output setup met, flat timing **-77.9 ps** at SS (`runs/top_route_11.rst`); top_route_9 **-46.2 ps** in sign-off's slack check (B slice), output setup **-69.8 ps** (`m_axi_wdata`), -14.7 ps on its final global route (`runs/top_route_9.rst`); flat timing of top_route_9 **-129.8 ps** (into `u_bank3`'s `fill_data`, 163 endpoints), hold -33.2 ps at FF (`runs/top_route_9_eco.rst`); earlier, top **-117.0 ps** in sign-off of top_route_4 (`m_axi_rdata` to the fill queue; -106.4 ps to `m_axi_wdata`), the paths that the memory port's register slices now end beside the pins; flat -210.7 ps on top_route_4; top_route_7d +4.2 ps at SS on its final global route (routed estimate) and **-215.0 ps** once its routed database was extracted (strip to band, and the strip's 208 um root wire); top_route_8 **-122.4 ps** at SS on its final global route with wire values correlated with extraction, every failing path from `m_axi_wready` into the W slice (`runs/top_route_8.rst`) | bank_route_7 de15024; top_route_11 07047fe; top_route_9 0fc5e3a; top_route_4 3979a11; top_route_7d 00a90d7; top_route_8 36f1c45 |
| Hold at FF, 8 ps uncertainty | partition +8.3 ps routed and extracted at depth 6 (bank_route_8); top_route_12 **-20.6 ps** at FF in sign-off's slack check (90 endpoints into `memside_wdata`, below the same tree nets) after a hold ECO of 30 delay cells; top_route_11 **-17.2 ps** at FF in sign-off's slack check (`m_axi_wready` into the W slice, 24 endpoints) and -10.8 ps at SS on a scan input, flat timing -4.8 ps at FF; the hold ECO on top_route_9's routed database read +14.2 ps at FF on the flow's extraction (`runs/top_route_9_eco.rst`, not signed off); top_route_9 **-44.8 ps** at FF in sign-off's slack check (`m_axi_arready` into the AR slice, 86 endpoints); earlier, top **-6.2 ps** in sign-off of top_route_4 (10 endpoints on `m_axi_rdata`, at SS); flat -0.8 ps at SS, +8.6 ps at FF on top_route_4; top_route_7d -4.1 ps at FF on three `m_axi_wready` paths at its final global route (routed estimate) and -78.0 ps at FF once extracted; top_route_8 -17.9 ps at FF on its final global route | bank_route_7 de15024; top_route_4 3979a11; top_route_7d 00a90d7; top_route_8 36f1c45 |
| Ring clock 100 MHz, asynchronous, 5 ns port budgets; modes `func` and `shift` | constrained in both modes at both levels; the partition's sign-off passes both. In `shift` the top holds `scan_en` at 1 on its 16,701 scan flops and not on the port, so the registers behind its 91 clock gates are timed (13,340 had no clock before); sign-off's early run passes on the top's synthesized netlist and floorplan. Sign-off's `shift` slack has not run on a routed top with these constraints | sign-off of bank_route_6, fa34015; top synthesis and floorplan, 3218940 |
| Linear port north, 400 ps; memory port south, 550 ps | budgets in the SDC; pins on their edges (floorplan check); the memory port's paths miss (above) | top_route_4 3979a11 |
| Read hit latency at most 10 cycles, the same for every bank | 10 cycles minimum and maximum over all banks and halves | sign-off bench, 35be99d |
| One 64 B beat per cycle on resident tiles | reads: 2,048 beats in 2,048 cycles, and bursts whose first beat ends its tile row keep one beat per cycle; writes: every burst one W beat per cycle with any strobes, streams of row and tile-run bursts and single beats that alternate bank pairs 1.000 W beats per cycle; **miss**: a stream of writes that gives one bank more than six words in eight cycles waits for write credits (single full-strobe beats all to one bank pair 0.757, partial-strobe ones 0.583, single beats at random addresses 0.966 W beats per cycle), as the interface states | sign-off bench, 3eb6307 |
| One tile fill per 128 cycles, from a memory that answers a read burst within 64 cycles of its AR and then sends its 128 beats on consecutive cycles | 128 cycles per tile with every block of the victims dirty, 128 with alternate blocks dirty, both checked | sign-off bench, 35be99d |
| Partition: rectangle, aspect 1.0 to 1.4, 52% starting utilization, M1 to M5, pins on one edge | 130.95 x 133.11 um at write-merge depth 6 (17,431 um2, **over** the outline goal of 16,100 um2 that was derived from the depth-4 RTL; pending until the goal is derived again from 3,367.9 um2 of cells), aspect 1.02, 52.0% starting utilization, M1 to M5, all signal pins north on M3; eight macros in two groups at the south corners, a 34 um band under the pins | bank_route_8, 5371f83 (`runs/bank_route_8.rst`) |
| Top: routing to M7, plain channels at most 12 um, M8 and M9 for power | routed on M2 to M7; top_route_12 **5 router markers** after twenty iterations of its detailed route, 153 in the router's report after its timing ECO, and **5 rule misses** (1 short) in sign-off's routing check, at the column channel's mouth (`runs/top_route_12.rst`); **no marker** after seventeen iterations on top_route_11 (07047fe), and sign-off's routing check passes on it (no rule miss, short or open); **14 router markers** after twenty iterations on top_route_9 (0fc5e3a), at the column channel's mouth; earlier **2,559 router markers** in the band above the column channel on top_route_4; **560** on top_route_7d (311 at the band's foot, 238 at the north edge's pins); **95** after ten iterations on top_route_8, none at the north edge; channels 9.99 um; grid to M9 fed at 182 bump sites | top_route_4 3979a11; top_route_7d 00a90d7; top_route_8 36f1c45 |
| Keep-out 30 x 30 um at the north-east corner | no cells, pins or supply wires below M6, routing blockage M1 to M5 | top_place_8 203e332 (floorplan check) |
| SLVT at most 35% of cells | partition 4.8% (1,032 of 21,509 cells without fill, taps and macros); top 8.78% (6,810 of 77,566); whole 6.69% (10,938 of 163,602), `make target-check`, which also passes the drop over both levels (2.43% on VDD, 2.18% on VSS) | bank_route_7; top_route_9 0fc5e3a |
| Static IR drop within 3% per rail (1.0% partition, 2.0% top) | partition **1.149% on VDD, 1.049% on VSS** at depth 6 in its whole sign-off run (bank_route_8, estimate, over its 1.0% share, cause not yet analyzed), 0.25% at depth 4 (estimate); top_route_12 **1.65% on VDD, 1.39% on VSS** in sign-off's ir check (--only, estimate); top_route_11 **1.65% on VDD, 1.39% on VSS** in sign-off's ir check (--only, estimate, 07047fe); top_route_9 **1.65% on VDD, 1.39% on VSS** in sign-off's ir check (--only) at 214.88 mW, worst at the descriptor macros (estimate, 0fc5e3a); earlier, top **7.37% on VDD, 8.86% on VSS**, worst at a descriptor macro at the band's west end; the rebuilt grid reads 2.45% on VDD and 1.64% on VSS in trial analyses on that run's database, 1.07% with the descriptor macros at the specification's 0.4 mW (`runs/top_grid_1.rst`, estimates); on top_route_8 sign-off's ir check (run with --only) reads **2.60% on VDD, 2.63% on VSS** at 210.4 mW, worst over `u_bank1` | sign-off of bank_route_6; of top_route_4; trials for 5e3423d; top_route_8 36f1c45 |
| Cells: about 21,000 per partition and 54,000 of the top's own (the planned size that trial synthesis corrected from 18,000), 35 macros | partition 25,515 after synthesis at depth 6 (21,426 routed at depth 4 on bank_route_6); top 59,995 after synthesis with the memory port slices (11% over the planned size, within the 108,000 limit), 72,060 placed after the tree on top_route_7d, 65,022 routed on top_route_4; 32 + 3 macros | bank_route_8; top synthesis 0ac9c97; top_route_7d; top_route_4 |
| Testbench coverage (90% of lines and branches, in CI from RTL freeze) | 99.52% of lines, 99.17% of branches at the top; mutants 29 of 30 and 17 of 20 caught (survivors in `mf_rbuf`, `mf_dir_table`, `mf_bank_lane` and `mf_wb_engine`, without a better test yet); the partition's coverage and mutants pass in its whole run | sign-off `coverage` and `mutants` on the bench of df30667; bank_route_8; in CI |
| Sign-off | partition at depth 6 (bank_route_8, 1da8e62): whole run with `--record` **SIGNOFF OPEN**, 25 groups passed, `ir` and `goals` (die area) open in `signoff/pending`; on top_route_12 (fde1347) runs of sign-off with --only pass size, structure, placement, grid, parasitics, corners, power and ir, and leave slack (setup -33.6 ps, output setup -16.7 ps, hold -20.6 ps), electrical (0.416 ns on 315 pins), clocks (clock slew 86.0 ps on one moved register, port skew 50.4 ps) and routing (5 rule misses) open; on top_route_11's GDS sign-off's drc (208 of 1,040 windows drawn) and lvs pass; on top_route_11 (07047fe) a run of sign-off with --only (31 min at 10 jobs) passes size, structure, placement, grid, parasitics, corners, power, ir (1.65% on VDD, 1.39% on VSS) and routing, and leaves slack (setup -51.1 ps, hold -17.2 ps), electrical (0.434 ns slew on 459 pins) and clocks (port skew 50.5 ps against 50 at SS on 5 registers; clock slew passes at 52.0 ps) open; on top_route_9 (0fc5e3a) a run of sign-off with --only passes lock, design, bench, coverage, mutants, gatesim, equiv, rtl, crossings, macros, sdc, constrained and exceptions, and another passes size, structure, placement, grid, parasitics, corners, power and the drop, and leaves slack, electrical (0.890 ns slew on 334 pins), clocks (port skew 68.5 ps against 50, clock slew 84.6 ps on 3 pins) and routing (14 rule misses) open; partition **SIGNOFF PASS** (29 groups passed; frozen, antenna, rebuilt, levels and faults not applicable), the outline goal at 16,051 um2 within 16,100; top **SIGNOFF FAIL** on top_route_4 (19 groups passed; failed equiv, rtl, crossings, ir, drc, clocks; open routing, lvs, slack, electrical), since then `crossings` and `equiv` pass in runs of their own; on top_route_8 a run of sign-off with --only passes size, structure, placement, grid, parasitics, corners and power, leaves slack, electrical and ir open, and leaves routing open (95 rule misses, all at the band's foot in x 157 to 163 um) and fails clocks (the strip's registers 123 ps after the mean against 50; clock slew 112.8 ps against 60); drc, lvs, rtl and the function groups were not run on it | bank_route_7 rebuilt at 1a7a426; top_route_4 3979a11; crossings b93c362, equiv 2acf35b; top_route_8 36f1c45 |

## RTL freeze

The RTL is frozen at commit 7b26d83. Any later change to `rtl/` needs a reason from a report, a review or a failing test, written in its commit. Commit f9d596c after it changed the testbench only. Commit 696dfec made the queue entries that load through per-entry clock gates packed arrays, because sign-off's `rtl` read of run top_route_4 left seven such arrays as memories that Yosys cannot map (write ports on different clocks); the sign-off bench passes 16 of 16 runs on it. Commit e421877 put a register slice on each channel of the memory port (`u_memport`), because the sign-off report of run top_route_4 missed setup by 117.0 ps from `m_axi_rdata` to the fill queue and by 106.4 ps to `m_axi_wdata`, with every memory-side register 250 to 290 um from the pins. Commit 128cdec holds the AXI valid and ready outputs low from the moment `core_rst_n` asserts, because the testbench's reset run found a memory-port transfer taken on the first clock edge of a core reset. Commit 0ac9c97 lets the register block finish an access whose request a ring reset dropped without acknowledging it, because a ring reset during an access that waited for the descriptor port answered the next request with that access's response (the testbench's `ring` run, commit 4206e4e). Five repairs followed checks that the testbench gained in commit ffbcbb7, each of which failed before its repair. Commit de34443 loads a new burst's second run into the walker's generator at once, because a burst whose first beat was the last of its tile row lost a cycle before its second beat (`test=workload`). Commit 5371f83 raises `WMB_DEPTH` from 4 to 6, because the write credit loop has eight registers and write bursts along rows lost W cycles at row changes and with partial strobes (`test=workload`). Commit dde3371 gates the directory's eviction request by the present clean candidates, because one miss over sixteen dirty tiles evicted two of them (`test=policy`), and reports a fill's failing beat to the directory at once, because an access to the tile up to 127 cycles after the failure was answered with SLVERR instead of filling again (`test=errors`). Commit aa8e470 lets a register read that has lost the descriptor read port once take the next cycle, and reads no descriptor for a maintenance operation on all tiles, because a ring read of a descriptor waited as long as a stream of single-beat bursts lasted (`test=ring`).

## Status

What is done:

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the integration notes and the design review table, with the findings of the first layout pass (section L of the design review).
- The two Murphi protocol models of the directory and of the bank pipeline, run by `make model`.
- The full RTL and the self-checking testbench, which pass at both levels; coverage and mutants run in CI.
- At write-merge depth 4, the partition on its 52% outline (run bank_route_7, `runs/bank_outline.rst`): its whole sign-off run reads SIGNOFF PASS on the database rebuilt from the committed files (commit 1a7a426, 2,743 s at 4 jobs), and its floorplan check, the scan shift of both chains (1,731 and 1,730 flops) and the four-state reset check with Yosys elaboration pass. Earlier, the partition from RTL to GDS: scan in two chains stitched by location, its own clock tree, timing repair after the tree at both corners, signal pins on M3 alone, routing, an ECO that reroutes the net of the router's last marker, fill, GDS, and views written one corner a session. Its whole sign-off run passes (run bank_route_6).
- The top through synthesis, floorplan, power grid, placement, scan stitch of chains 0 to 8, clock tree balanced against the partitions' insertion delay, global route with no overflow and detailed route. Run top_route_3 converged to 16 markers in twenty iterations; run top_route_4 (resistance-aware layer assignment, electrical repair after hold repair) halved the setup miss and ends with 2,559 markers after six iterations (status).
- The top's scan shift passes on all nine chains of its final database (run top_route_4; chains of 135 to 3,652 flops), and its floorplan check passes on the placed database of run top_route_4.
- Own checks run on the routed partition of bank_route_6: the floorplan check and the scan shift of both chains (1,731 and 1,730 flops) pass. The four-state reset check passes at both levels with Yosys elaboration and fails under Icarus elaboration, which cannot build the RTL (17 places a level, `doc/checks.rst`).

What is open:

- **Partition at depth 6** (`runs/bank_route_8.rst`). Routed with no marker after seven iterations, +21.7 ps setup at SS and +8.3 ps hold at FF extracted. Its whole sign-off run (with `--record`, which wrote its figures to `runs/signoff.csv`) reads SIGNOFF OPEN: `ir` at 1.149% on VDD and 1.049% on VSS against the 1.0% share, at an SRAM clock buffer between the west group's macro rows, and the outline goal at 17,431 um2 against the 16,100 derived from the depth-4 RTL.
- **Top run top_route_13** (`runs/top_route_13.rst`). The repaired RTL to the global route: -43.8 ps at SS on the routed estimate (the far partitions' fill inputs, and the reset's gates on the memory port's outputs), overflow 0, the strip's clock 45.4 ps after the mean. Not run: detailed route onward, sign-off, flat timing, scan shift, hand-off views.
- **Top run top_route_11** (`runs/top_route_11.rst`, commit 07047fe). The top of top_route_9 from its global placement again. The place stage removes every buffer of the global placement's own repair (its `wire` repeaters had stayed in the column channel after the slice registers moved to the strip), so the W slice's outputs run at most 17 um to their pins (394.9 um on top_route_9) and output setup is met. After the global route each partition input over 100 ps of slew on the routed estimate gets a `BUFx4`, the partition's driving cell, at its pin (1,881 of 2,320), and slew is repaired on the routed estimate. The detailed route ends with no marker after seventeen iterations (3,265 s). Sign-off's checks with --only: routing, the drop (1.65%, 1.39%), clock slew (52.0 ps) and output setup pass; setup -51.1 ps into the far partitions' fill inputs (65 endpoints), hold -17.2 ps at FF on `m_axi_wready`, slew 0.434 ns on 459 pins (the pin buffers' inputs, at the end of legs that still run along the channels) and port skew 50.5 ps against 50 on 5 registers stay open. Flat timing reads -77.9 ps at SS and -4.8 ps of hold at FF. Not run on it: the hold ECO, drc, lvs, the function groups, the target check, the scan shift and the hand-off views.
- **Hold ECO on top_route_9** (`runs/top_route_9_eco.rst`). Hold repair alone on the extracted wires with every clock net held: 1,071 delay cells, 2,141 nets routed again, 8 markers after twenty iterations; the flow's extraction reads +14.2 ps of hold at FF against -44.1 ps and setup -70.6 ps against -71.0 ps. The final stage now takes this ECO's database (commit a1109f1). Sign-off was not run on it.
- **Top run top_route_12** (`runs/top_route_12.rst`). Each of the 1,615 signals between the band and the far partitions gets a buffer pair at placement, a `BUFx12f` in the band's lowest rows above the far pin and a `BUFx4` at it, so that the crossing runs over the near partition on M7. The global route stage, with its pin buffers made by `insert_buffer` again, ran to its end at -21.7 ps at SS (TNS -78.0 ps) with 290 pin buffers; hold repair on the placement estimate still takes setup to -139.8 ps before the last setup repair, by a delay cell on the trunk of a select's fanout tree, and a trial with a setup margin for it and hold repair on the routed estimate ended worse (-62.0 ps) and was not kept. The detailed route ends with 5 markers after twenty iterations (4,685 s), all within 4 um of (135.8, 291) um among 150 repeaters at the column channel's mouth. The timing ECO needed three fixes to run: the incremental route may end congested (GRT-0116 with 1,090 delay cells at the flow's 15 ps margin), the ECO has its own 5 ps hold margin (the flow's extraction read hold within 0.2 ps of sign-off on top_route_11) and pads new cells by a site, and a pin without access point (DRT-1231 on a register that it did not touch) has its net routed again. It also ran the useful-skew moves of `flow/top/clock_skew.tcl`: the fill queue's selects 53 ps earlier (fill paths -45.2 to -24.5 ps), and two other registers onto inner tree nets, whose reroute left 153 markers in the router's report (sign-off's routing check reads only the detailed route's 5), clock slew of 86.0 ps and the new worst setup and hold paths; the moves are off in the ECO by default now and belong before the route. Flat timing reads -85.6 ps at SS and -20.6 ps of hold at FF; the fill data's top side takes 787 to 851 ps against its 550 ps budget in all four placements, so the budget or the fill path's structure has to change.
- **Top run top_route_9, ECO and checks** (`runs/top_route_9_eco.rst`). The marker ECO held at 213 to 225 violations under its obstructions and was stopped. The timing ECO, after three fixes to its script (clock pin moves before the estimate, setup repair without buffer removal, extraction in a session of its own), repaired setup to -33.8 ps and hold to +15.1 ps on its own estimate, but its reroute of 2,677 nets ended at 35 markers and the extraction read -111.6 ps and -50.1 ps of hold at FF, with the strip's clock root moved from M7 to M3 to M5; the final stage therefore takes the detailed route. Flat timing fails (-129.8 ps at SS into the far partitions' inputs, -33.2 ps of hold at FF); the per-instance boundary table is in the specification (section Timing budgets). The top's floorplan check (after a fix that leaves fill cells out of its count), the target check and the hand-off views with their read-back pass on its final database, and the scan shift passes on all nine chains (135 to 3,802 flops, 269 s). Not run on it: drc, lvs.
- **Top run top_route_10** (`runs/top_route_10.rst`). A slew limit of 80 ps on the partitions' inputs, through run-time copies of the views, and the clock pin moves after the trees: placement added 5,357 repeaters and the global route overflowed by 854 (746 on M6), so the limit is off again. The nets into the far partitions need the upper layers by rule.
- **Top run top_route_9** (`runs/top_route_9.rst`, commit 0fc5e3a). The top of top_route_8 from its floorplan again. The place stage removes the timing-driven global placement's buffers, which had stood up to 300 um north of the strip's selects they drove, and builds a two-level buffer tree on each net in the strip with more than 64 loads; the `m_axi_wready` paths then meet. The correlated wire values serve placement and the clock trees too. The strip's tree is driven from the root buffer's input and checked against the registers' mean (its median 12 ps after it on the tree stage's estimate), clock wires are repeated beyond 100 um, the band's foot blockage reaches 45 um into `u_bank1`, and the grid's M6 straps are centred on the partition rows' middles with M8 doubled. The final global route reads -14.7 ps at SS, the detailed route ends with 14 markers after twenty iterations (7,738 s), and the extraction reads -71.0 ps at SS and -44.1 ps of hold at FF. Sign-off's checks with --only: the drop passes (1.65%, 1.39%); setup -46.2 ps, output setup -69.8 ps, hold -44.8 ps, slew 0.890 ns on 334 pins (repeater chains down the column channel), port skew 68.5 ps at SS (now the band's gated AR queue entries, not the strip), clock slew 84.6 ps on 3 pins and the 14 markers stay open. The marker ECO and the timing ECO (which now starts with electrical repair) did not run, nor did drc, lvs, rtl, the function groups, flat timing, the scan shift, the target check and the hand-off views.
- **Top run top_route_7d** (`runs/top_route_7.rst`). The top from synthesis of the current RTL (59,995 cells), with the memory port's register slices in a 10.8 um strip along the south edge, the partition of bank_route_7, the descriptor macros 21.6 um apart and the grid of commit 5e3423d, on a die of 252.0 x 395.3 um. The slice registers are moved under their pins after global placement together with the cells of their load selects; the first versions of that move stacked every register at the west edge (a clock pin was taken for a data pin) and then left the selects in the band, at -227.5 and -263.4 ps. The strip has a clock tree of its own, built in a session of its own (the second tree in one session stopped with CTS-0065). The strip's registers are clocked 27 ps after the band's median at SS, and the south partitions' pins 83 ps after the north ones'. The global route runs without a capacity cut, and setup is repaired again on its final route, because hold repair on the placement estimate had put a 163 ps delay cell on the `m_axi_wready` select tree. Its detailed route took 63 minutes and ends with 560 markers, 311 at the band's foot about the column channel (the funnel of top_route_4, where that run had 2,532) and 238 at the north edge where the linear port's lane 3 data pins meet its control pins. The marker ECO, the timing ECO, the final extraction, the GDS, the whole sign-off, flat timing, the top's scan shift and the target check on it are still to run. A timing ECO stage on the extracted routed database (`flow/top/eco_timing.tcl`, between the marker ECO and the final stage) is written and has not yet run.
- **Top run top_route_8** (`runs/top_route_8.rst`, commit 36f1c45). The top of top_route_7d from its floorplan again. The north pins are placed evenly within their spans on M5 and M7 in turn (place_pins had packed lane 3's data pins 11 to the micron beside the control pins, with the cells under them at 66 to 81%), and a soft blockage keeps the global placer out of the band's lowest 8 um over the north partitions' control pins and the column channel. The router's count fell to 95 after ten iterations (560 in top_route_7d) with no marker left at the north edge; the rest lie at the band's foot just east of the new blockage. An eleventh iteration took 31 minutes on one thread for 95 to 63, so the stage was run again to its tenth iteration at the same thread count. The routed database of top_route_7d, extracted, read -215.0 ps at SS and -78.0 ps of hold at FF; per um of routed wire the extraction gives M6 and M7 27 to 32% more capacitance and 20 to 47% more resistance than the platform's values, which the estimates used. The global route stage now takes the correlated values, and with them reads -122.4 ps: every failing path runs from `m_axi_wready` through a nine-buffer chain that repair built to the W slice's output registers. The strip's clock is held 30 ps after the mean arrival of all registers by delay cells, measured on the tree stage's estimate, which still uses the platform's values. The timing ECO stage, tried on the routed database of top_route_7d, stopped in repair on a net whose guides reached one of its three pins (RSZ-0074); the global route stage now starts its incremental route before its last repair. Sign-off's checks on its final database (made from the routed one without the ECO stages, `--only`): setup -148.4 ps, output setup -124.8 ps, hold -67.0 ps at FF on the R slice's inputs, slew up to 0.48 ns, drop 2.60% and 2.63%, and the strip's registers clocked 123 ps after the mean, which the clocks check bars above 50 ps, so the strip's delay cells are the wrong remedy and were taken out again (commit 07c6af8). The `m_axi_wready` path was then fixed in the flow rather than in the slice, by buffer trees on the strip's selects (top_route_9).
- **Top sign-off of top_route_4.** The last whole run of the top, on the database of run top_route_4 (commit 3979a11), fails: slack (-117.0 ps setup, -6.2 ps hold, on the memory port's paths that the slices now register beside the pins), electrical (0.73 ns slew on 250 um nets on M2 and M3), routing (2,559 markers), lvs (40 shorts at those markers), drc (261), ir (7.37% on VDD, 8.86% on VSS against 2%; the rebuilt grid reads 2.45% and 1.64% in trial analyses, `runs/top_grid_1.rst`), clocks (fill queue registers on a gated-clock net with 29.8 fF of wire) and rtl (no final netlist of the current RTL yet). Each stands in `signoff/pending`.
- **Partition margins.** On the 52% outline the wires are about half again as dense as on bank_route_6, and the partition signs off with these margins: CUGR counts an overflow of 499 (the stage allows 800), the detailed route still ends with no marker, and setup at SS is +15.6 ps against +61.9 ps. Hold at FF is +9.3 ps; flat timing, which can read it 4 to 6 ps worse, has not been run on this partition. The router's whole-block check counts 138 markers on 50 nets that neither its own report nor sign-off's routing check lists.
- **Top size.** 59,995 cells after synthesis with the slices, 11% over the planned 54,000 and within the limit of 108,000.
- **Hand-off.** The partition's views were written from the final database of bank_route_7 and read back (5 of 5 checks pass). The top's views were written from the final database of top_route_9 and read back (10 of 10 checks for both levels pass, `runs/handoff_views.rst`); they carry that run's misses. The pin plan of both levels is in the flow documents (sections Pins), and the integration notes cover the memory port's slices, scan and the SDC; the per-instance boundary slack table waits for flat timing on the current run.
- The uncontended hit latency is 10 cycles, the requirement's limit.
- **Ring reset during a waiting register access (fixed).** A ring reset dropped the ring node's request while the register block kept an access that still waited for the descriptor port, and that access's acknowledge then answered the first request after the release (a read returned the cut read's data, a write was answered OKAY but not made), against the Milkfish-TLA interface, sections Clocks and resets and Register ring. The register block now completes such an access without an acknowledge (commit 0ac9c97). The `ring` run resets the ring at seven instants while a read waits behind a stream of single-beat hits, and checks the first request after the release; it failed on the old RTL and passes now (commit 4206e4e). A maintenance start that waits for the port is not covered by that test.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `common/` (package, wrappers of the SRAMs, clock gates and synchronizers), `bank/` (the partition), `top/` (the top level) |
| `tb/`, `model/` | Self-checking top-level testbench, own macro models, reference model and the two Murphi protocol models |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Own Yosys and OpenROAD scripts, one per stage, for `bank/` and `top/`, and the make fragments |
| `signoff/` | Sign-off configurations, the locked limits and the list of open items (`pending`) |
| `scripts/`, `tests/cases/` | Own checks (floorplan, four-state reset, scan shift) and their bad inputs |
| `doc/` | Specification, interface, integration notes, design review, protocol models, flows |
| `runs/` | Table of runs (`runs.csv`), run records and layout pictures |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off groups `lock`, `design`, `bench`, `mutants` and `coverage` of both levels, the partition's flow through global placement with its floorplan check and the check's bad case, the top's synthesis, the early sign-off runs of both levels, and prints a closing line with the counts of passed and failed steps.

Other targets: `make all` (the partition to GDS with its views and scan order), `make top-gds top-sources` (the top from synthesis to GDS and its power sources), `make signoff` (both levels from a clean checkout, `signoff run` of each level and every own check, with pinned thread counts), `make model` (the protocol models, outside CI, with the `rumur` package), and the own checks `check-floorplan`, `top-check`, `xstate-check`, `scan-shift`, `top-scan-shift`, `flat-timing` and `target-check` (`doc/checks.rst`). `make handoff` writes the hand-off views of both levels (GDS, LEF, pin list, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode) from their final databases to `build/handoff/`, and `make handoff-check` reads them back in fresh OpenROAD and OpenSTA sessions (Partition flow, section Hand-off views). Results go to `build/`, which can be a link to a cache folder. Stages rerun when the content of their inputs changes.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off and is not part of this repository, and Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` needs Debian's `rumur`.
