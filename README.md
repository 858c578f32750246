# Milkfish-TLA

Milkfish-TLA is a tiled-to-linear surface aperture for the display and camera fabric of a mobile application processor. Clients read and write tiled surfaces through linear 64 MiB windows on a 512-bit AXI4 slave, while the surfaces stay in memory as 4 KiB tiles. Up to 16 tiles are kept resident in four bank partitions, missing tiles are filled over a 256-bit AXI4 master, and dirty blocks are written back. It is built in ASAP7 for 1.0 GHz as one top level, `milkfish_tla`, with four instances of one hardened partition, `milkfish_bank`, and 35 SRAM macros.

![The placed top level: band of the top logic along the north edge, the four partitions below, the keep-out at the north-east corner](runs/top_place.png)

The design is **not signed off**. The partition `milkfish_bank` has SIGNOFF PASS on its routed database (run bank_route_6). The top `milkfish_tla` is routed (run top_route_4) with 2,559 router markers left in the band's lowest rows above the column channel, has a GDS, and has had its first whole sign-off run, which fails (status). A second run from synthesis (top_route_6) with the changes that that run called for, among them a new power grid, was started and has not reached its detailed route. The table and the status below say what is measured and what is still open.

## Targets and results

Figures name the run that made them (records in `runs/`, table in `runs/runs.csv`) and the commit of its inputs. Timing that involves the SRAMs rests on their typical-only view with a 10% derate, and the partition's power and drop on the stated macro power, so those figures are estimates.

| Target | Measured | Run, commit |
| --- | --- | --- |
| Setup at 1.0 GHz, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | partition +61.9 ps routed and extracted, and met in sign-off; top **-117.0 ps** in sign-off (`m_axi_rdata` to the fill queue; -106.4 ps to `m_axi_wdata`), -32.8 ps at global route after repair (routed estimate), -47.3 ps after the clock tree; flat -210.7 ps | bank_route_6 fa34015; top_route_4 3979a11 |
| Hold at FF, 8 ps uncertainty | partition +9.2 ps routed, met in sign-off; top **-6.2 ps** in sign-off (10 endpoints on `m_axi_rdata`, at SS), +12.7 ps after the clock tree; flat -0.8 ps at SS, +8.6 ps at FF | bank_route_6; top_route_4 3979a11 |
| Ring clock 100 MHz, asynchronous, 5 ns port budgets; modes `func` and `shift` | constrained in both modes; the partition's sign-off passes both | sign-off of bank_route_6, fa34015 |
| Linear port north, 400 ps; memory port south, 550 ps | budgets in the SDC; pins on their edges (floorplan check); the memory port's paths miss (above) | top_route_4 3979a11 |
| Read hit latency at most 10 cycles, the same for every bank | 10 cycles minimum and maximum over all banks and halves | sign-off bench, f9d596c |
| One 64 B beat per cycle on resident tiles | 2,048 beats in 2,048 cycles | sign-off bench, f9d596c |
| One tile fill per 128 cycles | 128 cycles per tile | sign-off bench, f9d596c |
| Partition: rectangle, aspect 1.0 to 1.4, 52% starting utilization, M1 to M5, pins on one edge | 164.430 x 117.450 um, aspect 1.40, **43.3%** utilization (not met, see status), M1 to M5, all signal pins north on M3, SRAM channels 7.3 um | bank_route_6 fa34015 |
| Top: routing to M7, plain channels at most 12 um, M8 and M9 for power | routed on M2 to M7, **2,559 router markers** in the band above the column channel; channels 9.99 um; grid to M9 fed at 182 bump sites | top_route_4 3979a11 |
| Keep-out 30 x 30 um at the north-east corner | no cells, pins or supply wires below M6, routing blockage M1 to M5 | top_place_8 203e332 (floorplan check) |
| SLVT at most 35% of cells | partition 4.4% (945 of 21,426 cells without fill, taps and macros); top 8.4% (5,435 of 65,022); whole 6.1% (9,215 of 150,726), `make target-check` | bank_route_6; top_route_4 |
| Static IR drop within 3% per rail (1.0% partition, 2.0% top) | partition 0.25% on VDD and VSS (estimate); top **7.37% on VDD, 8.86% on VSS**, worst at a descriptor macro at the band's west end; the rebuilt grid reads 2.45% on VDD and 1.64% on VSS in trial analyses on that run's database, 1.07% with the descriptor macros at the specification's 0.4 mW (`runs/top_grid_1.rst`, estimates) | sign-off of bank_route_6; of top_route_4; trials for 5e3423d |
| Cells: about 21,000 per partition and 54,000 of the top's own (the planned size that trial synthesis corrected from 18,000), 35 macros | partition 21,426 routed (without fill, taps and macros); top 65,022 routed; 32 + 3 macros | bank_route_6; top_route_4 |
| Testbench coverage (90% of lines and branches, in CI from RTL freeze) | 99.4% of lines, 98.8% of branches at the top | sign-off `coverage`, 6cf64cb; in CI |
| Sign-off | partition **SIGNOFF PASS** (27 groups passed; antenna, frozen, levels, goals, faults, record and rebuilt not applicable); top **SIGNOFF FAIL** in its first whole run: 19 groups passed; failed equiv, rtl, crossings, ir, drc, clocks; open (in `signoff/pending`) routing, lvs, slack, electrical (status). Since then `crossings` and `equiv` pass in runs of their own on the same database | bank_route_6 database (after its ECO), fa34015; top_route_4 3979a11; crossings b93c362, equiv 2acf35b |

## RTL freeze

The RTL is frozen at commit 7b26d83. Any later change to `rtl/` needs a reason from a report, a review or a failing test, written in its commit. Commit f9d596c after it changed the testbench only. Commit 696dfec made the queue entries that load through per-entry clock gates packed arrays, because sign-off's `rtl` read of run top_route_4 left seven such arrays as memories that Yosys cannot map (write ports on different clocks); the sign-off bench passes 16 of 16 runs on it. Commit e421877 put a register slice on each channel of the memory port (`u_memport`), because the sign-off report of run top_route_4 missed setup by 117.0 ps from `m_axi_rdata` to the fill queue and by 106.4 ps to `m_axi_wdata`, with every memory-side register 250 to 290 um from the pins. Commit 128cdec holds the AXI valid and ready outputs low from the moment `core_rst_n` asserts, because the testbench's reset run found a memory-port transfer taken on the first clock edge of a core reset.

## Status

What is done:

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the integration notes and the design review table, with the findings of the first layout pass (section L of the design review).
- The two Murphi protocol models of the directory and of the bank pipeline, run by `make model`.
- The full RTL and the self-checking testbench, which pass at both levels; coverage and mutants run in CI.
- The partition from RTL to GDS: scan in two chains stitched by location, its own clock tree, timing repair after the tree at both corners, signal pins on M3 alone, routing, an ECO that reroutes the net of the router's last marker, fill, GDS, and views written one corner a session. Its whole sign-off run passes (run bank_route_6).
- The top through synthesis, floorplan, power grid, placement, scan stitch of chains 0 to 8, clock tree balanced against the partitions' insertion delay, global route with no overflow and detailed route. Run top_route_3 converged to 16 markers in twenty iterations; run top_route_4 (resistance-aware layer assignment, electrical repair after hold repair) halved the setup miss and ends with 2,559 markers after six iterations (status).
- The top's scan shift passes on all nine chains of its final database (run top_route_4; chains of 135 to 3,652 flops), and its floorplan check passes on the placed database of run top_route_4.
- Own checks run on the routed partition of bank_route_6: the floorplan check and the scan shift of both chains (1,731 and 1,730 flops) pass. The four-state reset check passes at both levels with Yosys elaboration and fails under Icarus elaboration, which cannot build the RTL (17 places a level, `doc/checks.rst`).

What is open:

- **Top sign-off.** The first whole run of `signoff run signoff/milkfish_tla.toml`, on the GDS and database of run top_route_4 (commit 3979a11, `runs/top_route_4.rst`), fails. Its `crossings` failure (no `[[crossing]]` entries) and its `equiv` failure (the partitions' `scan_in` pins, which the stitch drives from the chains) are mended in the configuration, and each passes in a run of its own on that database. `rtl` stopped because sign-off's read of the RTL left seven queues as memories with write ports on different clocks; they are packed arrays since commit 696dfec, but no final netlist of that RTL has had the check. `ir` read 7.37% on VDD and 8.86% on VSS against 2%; the grid is rebuilt (commit 5e3423d) and reads 2.45% and 1.64% in trial analyses, the rest at the descriptor macros, whose Liberty draws 5.5 mW each where the specification takes 0.4 mW (`runs/top_grid_1.rst`). Slack, electrical, routing, lvs, drc and clocks (three fill queue registers hang on a tree net with 30 fF of wire, 80 ps of slew at SS) stand in `signoff/pending`.
- **Top route markers.** Run top_route_4 stopped its detailed route after six iterations with 2,559 markers, 2,032 of them in one 20 um square at the column channel's mouth in the band. A trial on that run's repaired database with a quarter cut of every layer's capacity in the global route converged to 5 markers in four iterations (`runs/top_route_5.rst`); the cut is in the flow. With the cut in place, setup repair at global route did not progress (each move reran the router's congestion passes), so the stage now repairs on an uncut route and routes the repaired netlist again with the cut (`runs/top_route_6.rst`); that stage has not yet completed.
- **Top timing.** The worst setup paths are the memory port's. In run top_route_4 the detailed-route stage routed globally a second time, on the repaired netlist, and put nets that the global route stage had on M7 onto M2 and M3 (0.73 ns of slew), so the extracted slack (-116.8 ps) fell far below the stage's estimate (-32.8 ps). The detailed route now follows the global route stage's own guides (commit 45d2de3). `make flat-timing` on run top_route_4 fails func at SS (-210.7 ps) and FF (-36.5 ps) and passes both shift sessions; the read round trip to the farthest partition (`u_bank2`) takes 1,181.5 ps on its two legs.
- **Top setup.** The memory port's write data register sits in the band: its enable follows `m_axi_wready` from the south edge and its outputs drive `m_axi_wdata` there. The paths miss by 84 ps after the tree and 99 ps at global route (run top_route_2), and by 65 and 99 ps in run top_route_3. Placing the registers in the south strip was tried and drew the clock tree down (run records top_cts_1 and top_route_1), and so did hanging them there on a clock buffer of their own (run record top_wstrip_1). That trial also showed that synthesis puts `m_axi_wready` eight cells deep into the enable's cone, because ABC gets no input arrival times; the select by `m_axi_wready` has to stay the last gate, which is an RTL change after the freeze.
- **Partition utilization.** The macro row sets the width and the aspect limit the height, so the cells fill 43.3% and not 52%.
- Partition hold at FF is met by 9.2 ps; flat timing, which can read it 4 to 6 ps worse, has not been run on it. The partition's setup margin fell from 108.9 ps (bank_route_5) to 61.9 ps (bank_route_6), a rebuild whose only change was the pins on M3 alone.
- After the partition's ECO the router's whole-block check (`drt::check_drc`) still counts 146 markers on 73 nets, mostly end-of-line rules, which the router's own report and sign-off's routing check do not list.
- The top was placed and routed against the partition's views written before its ECO; those written after it, which sign-off reads, differ by at most 0.004 ps in their arcs (run record bank_route_6).
- The uncontended hit latency is 10 cycles, the requirement's limit.
- `signoff/pending` lists the top's misses from its whole sign-off run of top_route_4; the partition's whole run passed.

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
