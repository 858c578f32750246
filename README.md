# Milkfish-TLA

Milkfish-TLA is a tiled-to-linear surface aperture for the display and camera fabric of a mobile application processor. Clients read and write tiled surfaces through linear 64 MiB windows on a 512-bit AXI4 slave, while the surfaces stay in memory as 4 KiB tiles. Up to 16 tiles are kept resident in four bank partitions, missing tiles are filled over a 256-bit AXI4 master, and dirty blocks are written back. It is built in ASAP7 for 1.0 GHz as one top level, `milkfish_tla`, with four instances of one hardened partition, `milkfish_bank`, and 35 SRAM macros.

![The placed top level: band of the top logic along the north edge, the four partitions below, the keep-out at the north-east corner](runs/top_place.png)

The design is **not signed off**. The table and the status below say what is measured and what is still open.

## Targets and results

Figures name the run that made them (records in `runs/`) and the commit of its inputs. Timing that involves the SRAMs rests on their typical-only view with a 10% derate, and the partition's power and drop on the stated macro power, so those figures are estimates.

| Target | Measured | Run, commit |
| --- | --- | --- |
| Setup at 1.0 GHz, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | partition +19.4 ps routed and extracted; top -38.8 ps at placement (ideal clocks, placement estimate) | bank_route_2 ecdd2a9; top_place_8 203e332 |
| Hold at FF, 8 ps uncertainty | partition +11.9 ps routed; top not run | bank_route_2 ecdd2a9 |
| Ring clock 100 MHz, asynchronous, 5 ns port budgets; modes `func` and `shift` | constrained in both modes; early sign-off runs pass at both levels | CI, ef67ba0 |
| Linear port north, 400 ps; memory port south, 550 ps | budgets in the SDC; pins on their edges (floorplan check) | top_place_8 203e332 |
| Read hit latency at most 10 cycles, the same for every bank | 10 cycles minimum and maximum over all banks and halves | bench `test=workload`, ef67ba0 |
| One 64 B beat per cycle on resident tiles | 2,048 beats in 2,048 cycles | bench `test=workload`, ef67ba0 |
| One tile fill per 128 cycles | 128 cycles with fully dirty victims, 128 with alternate blocks dirty | bench `test=workload`, ef67ba0 |
| Partition: rectangle, aspect 1.0 to 1.4, 52% starting utilization, M1 to M5, pins on one edge | 155.3 x 111.2 um die, aspect 1.40, **48.7%** utilization at the floorplan (not met, see status), M1 to M5, all pins north | bank_place_1, bank_wmb_depth |
| Top: routing to M7, plain channels at most 12 um, M8 and M9 for power | channels 9.99 um with no cells but repeaters, M2 to M7 set for signals, grid to M9; routing not run | top_place_8 203e332 |
| Keep-out 30 x 30 um at the north-east corner | no cells, pins or supply wires below M6, routing blockage M1 to M5 | top_place_8 203e332 |
| SLVT at most 35% of cells | partition 4.6% routed; top 0.04% placed | bank_route_2; top_place_8 |
| Static IR drop within 3% per rail (1.0% partition, 2.0% top) | partition 0.35% (estimate); top not run | bank_route_2 ecdd2a9 |
| Cells: about 21,000 per partition and 18,000 of the top's own, 35 macros | partition 19,860 placed (21,443 after routing); top 49,994 logic cells after synthesis and 55,965 placed, **2.8 times** the estimate; 32 + 3 macros | bank_place_1; top_place_8 |
| Testbench coverage (90% of lines and branches; joins CI at RTL freeze) | 99.4% of lines, 98.8% of branches at the top | `signoff --only coverage`, 6cf64cb |
| Sign-off | **not signed off**: partition SIGNOFF FAIL on routing, LVS, one slew pin and the record, all listed in `signoff/pending`; top not run whole | bank_route_2 ecdd2a9 |

## Status

What is done:

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the integration notes and the design review table, with every finding of the plan's reviews and of the review of the later latency change, and the test that covers it.
- The two Murphi protocol models of the directory and of the bank pipeline, run by `make model`, each configuration under five minutes.
- The full RTL at size and the self-checking testbench of twelve runs, which pass at both levels; mutants are caught at 28 of 30 and 17 of 20 (bars 26 and 14).
- Both levels placed on their designed floorplans with setup at SS within 50 ps of the period; the partition also routed to GDS with its views and one whole sign-off run.
- Own checks: the floorplan checks of both levels, the scan shift through both partition chains, and the four-state reset check. Each is seen to fail on a bad input under `tests/cases/`.

What is open, each with its figure in `signoff/pending` or the run records:

- Partition routing: 85 M4 shorts where SRAM nets reach their edge pins through the macros' obstruction, one LVS short from the same wires, and one slew pin at 335 ps against 320 ps. Global routing still shows an overflow of about 400 under CUGR (run bank_route_2).
- Partition utilization: the macro row sets the width at 154.2 um and the aspect limit the height at 110.2 um, so the cells fill 48.7% and not 52% at the start. Reaching 52% would take about 560 um2 more cells, which the function does not call for.
- The top's own logic is 2.8 times the estimate of 18,000 cells, mostly the 512-bit R and W buffers and port registers; it stays under the sign-off size bar of 54,000 logic cells.
- The top has not been through clock tree, routing, GDS or a whole sign-off run, and the flat timing across both levels, including the round trip to the far banks, has not been run.
- The four-state reset check simulates Yosys's elaboration of the RTL in Icarus, because Icarus cannot elaborate the RTL itself (`doc/checks.rst`).
- The uncontended hit latency is 10 cycles, the requirement's limit: the plan's spare cycle went to the directory compare after trial placement.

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

It runs the sign-off groups `lock`, `design`, `bench` and `mutants` of both levels, the partition's flow through global placement with its floorplan check and the check's bad case, the early sign-off runs of both levels, and prints a closing line with the counts of passed and failed steps.

Other targets: `make place` and `make top-place` (each level through placement), `make final gds views` (the partition to GDS and its abstracts), `make model` (the protocol models, outside CI, with the `rumur` package), `make xstate-check` and `make scan-shift` (own checks). Results go to `build/`, which can be a link to a cache folder. Stages rerun when the content of their inputs changes.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off and is not part of this repository, and Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` needs Debian's `rumur`.
