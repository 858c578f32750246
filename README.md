# Milkfish-TLA

Milkfish-TLA is a tiled-to-linear surface aperture for the display and camera fabric of a mobile application processor. Clients read and write tiled surfaces through linear 64 MiB windows on a 512-bit AXI4 slave, while the surfaces stay in memory as 4 KiB tiles. Up to 16 tiles are kept resident in four bank partitions, missing tiles are filled over a 256-bit AXI4 master, and dirty blocks are written back. It is built in ASAP7 for 1.0 GHz as one top level, `milkfish_tla`, with four instances of one hardened partition, `milkfish_bank`, and 35 SRAM macros.

![The placed top level: band of the top logic along the north edge, the four partitions below, the keep-out at the north-east corner](runs/top_place.png)

The design is **not signed off**. The partition `milkfish_bank` has SIGNOFF PASS on its routed database (run bank_route_6). The top `milkfish_tla` is routed (run top_route_3) with 16 router markers left, all where a pin stands against a power strap at the die's edge, and has a GDS but no whole sign-off run. The table and the status below say what is measured and what is still open.

## Targets and results

Figures name the run that made them (records in `runs/`, table in `runs/runs.csv`) and the commit of its inputs. Timing that involves the SRAMs rests on their typical-only view with a 10% derate, and the partition's power and drop on the stated macro power, so those figures are estimates.

| Target | Measured | Run, commit |
| --- | --- | --- |
| Setup at 1.0 GHz, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | partition +61.9 ps routed and extracted, and met in sign-off; top -99.1 ps at global route after repair (`m_axi_wready` to the write data registers), -65.1 ps after the clock tree | bank_route_6 fa34015; top_route_3 34ef3b4 |
| Hold at FF, 8 ps uncertainty | partition +9.2 ps routed, met in sign-off; top +12.5 ps after the clock tree, -25.1 ps at global route before hold repair, none left after it | bank_route_6; top_route_3 |
| Ring clock 100 MHz, asynchronous, 5 ns port budgets; modes `func` and `shift` | constrained in both modes; the partition's sign-off passes both | sign-off of bank_route_6, fa34015 |
| Linear port north, 400 ps; memory port south, 550 ps | budgets in the SDC; pins on their edges (floorplan check); the memory port's write channel misses (above) | top_route_3 34ef3b4 |
| Read hit latency at most 10 cycles, the same for every bank | 10 cycles minimum and maximum over all banks and halves | sign-off bench, f9d596c |
| One 64 B beat per cycle on resident tiles | 2,048 beats in 2,048 cycles | sign-off bench, f9d596c |
| One tile fill per 128 cycles | 128 cycles per tile | sign-off bench, f9d596c |
| Partition: rectangle, aspect 1.0 to 1.4, 52% starting utilization, M1 to M5, pins on one edge | 164.430 x 117.450 um, aspect 1.40, **43.3%** utilization (not met, see status), M1 to M5, all signal pins north on M3, SRAM channels 7.3 um | bank_route_6 fa34015 |
| Top: routing to M7, plain channels at most 12 um, M8 and M9 for power | routed on M2 to M7, **16 router markers** at pins against M6 and M7 straps at the die's edge; channels 10.0 um; grid to M9 fed at 182 bump sites | top_route_3 34ef3b4 |
| Keep-out 30 x 30 um at the north-east corner | no cells, pins or supply wires below M6, routing blockage M1 to M5 | top_place_8 203e332 (floorplan check) |
| SLVT at most 35% of cells | partition 4.4% (945 of 21,426 cells without fill, taps and macros, counted from the final cell report); the top not counted | bank_route_6 |
| Static IR drop within 3% per rail (1.0% partition, 2.0% top) | partition 0.25% on VDD and VSS (estimate); top not run | sign-off of bank_route_6 |
| Cells: about 21,000 per partition and 18,000 of the top's own (36,000 as the trial count corrected it), 35 macros | partition 21,426 routed (without fill, taps and macros); top 57,891 placed, **over** the corrected count; 32 + 3 macros | bank_route_6; top_route_3 |
| Testbench coverage (90% of lines and branches, in CI from RTL freeze) | 99.4% of lines, 98.8% of branches at the top | sign-off `coverage`, 6cf64cb; in CI |
| Sign-off | partition **SIGNOFF PASS** (27 groups passed; antenna, frozen, levels, goals, faults, record and rebuilt not applicable); top **not run whole**; a partial run fails slack, electrical and lvs (status) | bank_route_6 database (after its ECO), fa34015; top_route_3 34ef3b4 |

## RTL freeze

The RTL is frozen at commit 7b26d83. Any later change to `rtl/` needs a reason from a report, a review or a failing test, written in its commit. Commit f9d596c after it changed the testbench only.

## Status

What is done:

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the integration notes and the design review table, with the findings of the first layout pass (section L of the design review).
- The two Murphi protocol models of the directory and of the bank pipeline, run by `make model`.
- The full RTL and the self-checking testbench, which pass at both levels; coverage and mutants run in CI.
- The partition from RTL to GDS: scan in two chains stitched by location, its own clock tree, timing repair after the tree at both corners, signal pins on M3 alone, routing, an ECO that reroutes the net of the router's last marker, fill, GDS, and views written one corner a session. Its whole sign-off run passes (run bank_route_6).
- The top through synthesis, floorplan, power grid, placement, scan stitch of chains 0 to 8, clock tree balanced against the partitions' insertion delay, global route with no overflow and detailed route, which converged once the band was sized at 0.35 of the synthesized cells and placed for routability (run top_route_3: 37,981 markers after the first iteration, 16 after the last).
- The top's scan shift passes on all nine chains of its global-route database (run top_route_3; chains of 135 to 3,652 flops).
- Own checks run on the routed partition of bank_route_6: the floorplan check and the scan shift of both chains (1,731 and 1,730 flops) pass. The four-state reset check passes at both levels with Yosys elaboration and fails under Icarus elaboration, which cannot build the RTL (17 places a level, `doc/checks.rst`).

What is open:

- **Top route markers.** The route of top_route_3 ended with 16 markers, all where the pin placer put a pin beside or against an M6 or M7 strap carried to the die's edge (15 linear-port pins on M7 at the north edge, `ring_rst_n` on M6 at the west edge). The ECO stage stopped three times with DRT-1231 (pins without an access point on nets it had not touched) and wrote nothing, so the final stage read the routed database. The straps now end at the core's edge and the route stops after six iterations before the ECO (commits 3fac784 and 3bcc433); that flow has not been run.
- **Top sign-off and timing.** The top has a GDS (run top_route_3), but no whole sign-off run. A partial run (timing, placement, macros, grid, routing, antenna, lvs, structure, size, levels; no drc, ir, power or function groups) passed size, placement, grid, macros, parasitics and corners and failed slack, electrical, structure and lvs. The structure items are the memory port's tied address bits and unused response inputs, now allowed with the interface's reasons. The lvs failure was the GDS's: KLayout's DEF reader placed the mirrored partitions over their western neighbours, which `flow/top/gds_place.py` now corrects; on the corrected GDS lvs passes 6 of 7 items and fails on two shorts, the router's pins against straps. Setup at SS misses by 234.9 ps (`m_axi_rdata` through hold delay cells at the pins) and 97.5 ps (`m_axi_wdata`), hold at FF by 8.1 ps, and slews and loads on those cells break their limits; all stand in `signoff/pending`. `make flat-timing` gave -286.5 ps at SS in func, positive slack on every leg of the read round trip (81.1 ps on the return from the farthest partition, `u_bank2`), and failed the shift sessions' constraints check. The targets check across both levels has not been run (run record top_route_3).
- **Top setup.** The memory port's write data register sits in the band: its enable follows `m_axi_wready` from the south edge and its outputs drive `m_axi_wdata` there. The paths miss by 84 ps after the tree and 99 ps at global route (run top_route_2), and by 65 and 99 ps in run top_route_3. Placing the registers in the south strip was tried and drew the clock tree down (run records top_cts_1 and top_route_1), and so did hanging them there on a clock buffer of their own (run record top_wstrip_1). That trial also showed that synthesis puts `m_axi_wready` eight cells deep into the enable's cone, because ABC gets no input arrival times; the select by `m_axi_wready` has to stay the last gate, which is an RTL change after the freeze.
- **Partition utilization.** The macro row sets the width and the aspect limit the height, so the cells fill 43.3% and not 52%.
- **Top cell count.** The top's own logic is 58,159 cells placed (run top_route_2) against the corrected count of 36,000, mostly the 512-bit R and W buffers and port registers; it stays under the sign-off size bar on the synthesis netlist.
- Partition hold at FF is met by 9.2 ps; flat timing, which can read it 4 to 6 ps worse, has not been run on it. The partition's setup margin fell from 108.9 ps (bank_route_5) to 61.9 ps (bank_route_6), a rebuild whose only change was the pins on M3 alone.
- After the partition's ECO the router's whole-block check (`drt::check_drc`) still counts 146 markers on 73 nets, mostly end-of-line rules, which the router's own report and sign-off's routing check do not list.
- The top was placed and routed against the partition's views written before its ECO; those written after it, which sign-off reads, differ by at most 0.004 ps in their arcs (run record bank_route_6).
- The uncontended hit latency is 10 cycles, the requirement's limit.
- `signoff/pending` lists the top's misses from its partial sign-off run; the partition's whole run passed.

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

Other targets: `make all` (the partition to GDS with its views and scan order), `make top-gds top-sources` (the top from synthesis to GDS and its power sources), `make signoff` (both levels from a clean checkout, `signoff run` of each level and every own check, with pinned thread counts), `make model` (the protocol models, outside CI, with the `rumur` package), and the own checks `check-floorplan`, `top-check`, `xstate-check`, `scan-shift`, `top-scan-shift`, `flat-timing` and `target-check` (`doc/checks.rst`). Results go to `build/`, which can be a link to a cache folder. Stages rerun when the content of their inputs changes.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off and is not part of this repository, and Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` needs Debian's `rumur`.
