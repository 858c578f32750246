# Milkfish-TLA

Milkfish-TLA is a tiled-to-linear surface aperture for the display and camera fabric of a mobile application processor. Clients read and write tiled surfaces through linear 64 MiB windows on a 512-bit AXI4 slave, while the surfaces stay in memory as 4 KiB tiles. Up to 16 tiles are kept resident in four bank partitions, missing tiles are filled over a 256-bit AXI4 master, and dirty blocks are written back. It is built in ASAP7 for 1.0 GHz as one top level, `milkfish_tla`, with four instances of one hardened partition, `milkfish_bank`, and 35 SRAM macros.

![The routed top level of run top_route_18_eco: the band of the top logic and the descriptor macros along the north edge, the four partitions below it with the column and row channels, the memory port's slices in the strip along the south edge; M5 to M7 and the partitions' outlines](runs/top_route_18_eco.png)

The design is **not signed off**. The partition `milkfish_bank` (run bank_route_10) reads SIGNOFF PASS in its whole sign-off run. The top's layout is run top_route_18_eco (`runs/top_route_18_eco.rst`): synthesis at commit 0b17f4b, which holds the descriptor repair, the routed database of run top_route_18, and the timing ECO of commit c4e88da. Its whole sign-off run passes 21 groups, drc, equivalence, gate-level simulation, bench, coverage and mutants among them; in the same run lvs finds no short and routing no rule miss, and those two groups failed only on pending rows that had nothing left under them, which are removed. Setup misses by 15.7 ps at SS on 11 fill data endpoints, port skew reads 71.5 ps against 50, clock slew 62.2 ps against 60 on one pin and slew 0.363 ns against 0.32 on one pin, and flat timing reads -60.4 ps. Sign-off's `power`, `ir` and `levels` groups and `make target-check` have not run on this layout, because they read the partition's whole sign-off report, which the build folder lacked. The hand-off views of both levels come from these databases. Each open item stands in `signoff/pending` with its figure.

## Targets and results

Figures name the run that made them (records in `runs/`, table in `runs/runs.csv`, sign-off figures in `runs/signoff.csv`) and the commit of its inputs. Timing that involves the SRAMs rests on their typical-only view with a 10% derate, and power and drop on the stated macro power, so those figures are estimates. The top's figures are of its present layout, run top_route_18_eco.

| Target | Measured | Run, commit |
| --- | --- | --- |
| Setup at 1.0 GHz, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | partition +48.3 ps routed and extracted (sign-off's slack check passes); top **-15.7 ps** at SS in sign-off's whole run (11 endpoints, the fill data from the fill queue's entry select into the far partitions), output setup met; flat timing **-60.4 ps** at SS on the fill data into `u_bank2` | bank_route_10, 5dd434a; top_route_18_eco, synthesis 0b17f4b, ECO c4e88da |
| Hold at FF, 8 ps uncertainty | partition +6.4 ps routed and extracted (sign-off's slack check passes); top +5.1 ps at FF after the timing ECO, and sign-off's whole run passes hold at SS, TT and FF in both modes; flat timing +5.1 ps at FF | bank_route_10; top_route_18_eco |
| Ring clock 100 MHz, asynchronous, 5 ns port budgets; modes `func` and `shift` | constrained in both modes at both levels. In `shift` the top holds `scan_en` at 1 on its scan flops and not on the port, so the registers behind its clock gates are timed. The partition's sign-off passes both modes, and the top's whole run passes setup and hold in `shift` | bank_route_10; top_route_18_eco |
| Linear port north, 400 ps; memory port south, 550 ps | budgets in the SDC, pins on their edges; output setup and every port's hold pass; port skew **71.5 ps** at SS against 50 (319 of 4,559 port registers: the write buffer's gated entries up to 67.1 ps early, `u_front.u_read_ctx.u_walk.gen_id[5]` 71.5 ps late) | top_route_18_eco |
| Read hit latency at most 10 cycles, the same for every bank | 10 cycles minimum and maximum over all banks and halves | sign-off bench with --only, 3a9b8cf |
| One 64 B beat per cycle on resident tiles | reads: 2,048 beats in 2,048 cycles, and bursts whose first beat ends its tile row keep one beat per cycle; writes: every burst one W beat per cycle with any strobes, and every full-strobe stream 1.000 W beats per cycle whatever banks it reaches (rows, tile runs, single beats on alternate pairs, on one pair, at random, and 400 single beats all on banks 0 and 1); a stream of 400 single beats that mixes full and partial words within the interface's bounds 1.000; streams of partial words beyond those bounds are reported, not held (one bank pair 0.683, rows and alternate pairs 1.000) | sign-off bench with --only, 3a9b8cf |
| One tile fill per 128 cycles, from a memory that answers a read burst within 64 cycles of its AR and then sends its 128 beats on consecutive cycles | 128 cycles per tile with every block of the victims dirty, 128 with alternate blocks dirty | sign-off bench with --only, 3a9b8cf |
| Partition: rectangle, aspect 1.0 to 1.4, 52% starting utilization, M1 to M5, pins on one edge | 130.95 x 133.11 um (17,431 um2, within the outline goal of 17,450 um2; synthesized cells 3,368.6 um2), aspect 1.02, 52.0% starting utilization, M1 to M5, every signal pin north on M3 | bank_route_10, 5dd434a |
| Top: routing to M7, plain channels at most 12 um, M8 and M9 for power | routed on M2 to M7 with no global route overflow; the detailed route ended with 19 markers and the timing ECO's route with none; sign-off's routing check passes (no rule miss), lvs finds no short, drc passes; channels 9.99 um; grid to M9 fed at 182 bump sites | top_route_18_eco |
| Keep-out 30 x 30 um at the north-east corner | no cells, pins or supply wires below M6, routing blockage M1 to M5 | floorplan check of the placed top, top_place_8, 203e332 |
| SLVT at most 35% of cells | partition 3.99%, top not measured on this layout (`make target-check` needs the partition's whole sign-off report, which this build folder lacks); 8.50% of the top's cells on top_route_15 (`make target-check`) | bank_route_10; top_route_18_eco |
| Static IR drop within 3% per rail (1.0% partition, 2.0% top) | partition 0.51% on VDD, 0.50% on VSS in its whole sign-off run (estimate); top not measured on this layout: sign-off's `ir` and `power` groups need the partition's whole sign-off report, which this build folder lacked, and stopped (1.64% on VDD, 1.39% on VSS on top_route_15, estimate) | bank_route_10, 5dd434a; top_route_18_eco |
| Cells: about 21,000 per partition and 54,000 of the top's own (the planned size that trial synthesis corrected from 18,000), 35 macros | partition 25,451 after synthesis; top 63,665 after synthesis at 0b17f4b (sign-off's whole run recorded 63,658; 18% over the planned 54,000, within the limit of 108,000); 32 + 3 macros | bank_route_10; top_route_18_eco |
| Testbench coverage (90% of lines and branches, in CI from RTL freeze) | top 99.52% of lines, 99.18% of branches (sign-off `coverage` passes), partition 100% of both; mutants at the top pass (sign-off `mutants`), at the partition 29 of 30 (control 18 of 20) | top_route_18_eco, whole sign-off run; partition: its whole sign-off run at 0b17f4b |
| Sign-off | partition whole run with `--record` **SIGNOFF PASS**, 28 groups (bank_route_10, at commit 0b17f4b); top **not signed off**: its whole run with `--record` passes 21 groups, among them drc, equiv, gatesim, bench, coverage and mutants; slack (setup -15.7 ps at SS), clocks (port skew 71.5 ps, clock slew 62.2 ps at TT on one pin) and electrical (slew 0.363 ns on one pin) stay open in `signoff/pending`; lvs and routing fail only because their pending rows had nothing under them, and those rows are removed; `power`, `ir` and `levels` stopped because the partition's whole sign-off report was missing from the build folder, so they have not run on this layout | bank_route_10; top_route_18_eco |

## Status

What is done:

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the integration notes, the design review table and the flow documents.
- The two Murphi protocol models of the directory and of the bank pipeline, run by `make model`.
- The RTL and the self-checking testbench, which pass at both levels. Coverage and mutants run in CI.
- The partition (run bank_route_10): routed with no marker, +48.3 ps of setup at SS and +6.4 ps of hold at FF extracted, SIGNOFF PASS.
- The top (run top_route_18_eco) through every stage to its GDS: no global route overflow, no router marker after the timing ECO, no short in lvs, drc passing. Its whole sign-off run passes 21 groups, among them drc, equiv, gatesim, bench, coverage and mutants; lvs finds no short and routing no rule miss, and those two groups failed only on their stale pending rows. The own checks `top-check` and `top-scan-shift` (nine chains) pass on it; `target-check` did not run, because it needs the partition's whole sign-off report, which the build folder lacked; and `make handoff handoff-check` wrote its hand-off views and read them back (10 of 10).

What is open (each in `signoff/pending`):

- **Run in progress, top_route_19** (`runs/top_route_19.rst`, flow of commits 927f12f and 6f76b7e on the same synthesis): the tree stage now makes the port skew moves before the hold repair (`TOP_TREE_PORT_SKEW`), and the timing ECO moves a port register that is still early to a later leaf (`TOP_ECO_PORT_EARLY`). On the ECO's extraction every port register lies within 50 ps of the mean (worst 46.1 ps, `core_rst_sync_n_reg`); sign-off has not read it. Its final stage reads -26.5 ps of setup at SS and -29.4 ps of hold at FF (from `m_axi_arready` into the AR slice), worse than top_route_18_eco, and sign-off's `ir` group stops on it because the tree stage's 28 delay buffers have their supply pins on no supply net (a fault of the flow at these commits, not yet mended: the tree stage lacks a `global_connect` after the moves); `power` (218.7 mW, estimate) and `levels` pass with --only, and the rest of sign-off, the own checks and the hand-off views have not run on it. It is not the present layout and nothing of it is signed off. `make top-gds` at this commit builds this run's flow; the present layout's flow is that of commit 52913f0.
- **Setup** -15.7 ps at SS on 11 endpoints, the fill data from `u_memside.u_fill.fill_entry[0]` into the far partitions (sign-off's whole run); flat timing -60.4 ps at SS on the same data into `u_bank2`, hold passes.
- **Port skew** 71.5 ps at SS and 51.6 ps at TT against 50: the write buffer's gated entries lie up to 67.1 ps before the mean clock arrival and `u_front.u_read_ctx.u_walk.gen_id[5]` 71.5 ps after it. Moving them on the routed database cost 385 hold delay cells and 225 router markers (`runs/top_route_18_eco.rst`), so the cure belongs to the clock tree stage, before the route.
- **Clock slew** 62.2 ps against 60 at TT on `u_front.u_ar_queue.entry[42]_reg/CLK`; **slew** 0.363 ns against 0.32 on `wire21904/A`.
- **Not run on this layout**: sign-off's `power`, `ir` and `levels` groups and `make target-check` (they read the partition's whole sign-off report, which this build folder lacked), so IR drop and the SLVT share are not measured on it.
- **Surviving mutants.** At the top, `mf_dir_table.sv:297` (the present clean candidates stuck at none) survives. It only starts an eviction one cycle earlier in a case that the specification gives no timing for, and no run of the bench reaches that case. `mf_wb_engine.sv:129` survives and is equivalent (`run_open` implies `plan_busy`, proved by induction with Yosys on a copy of the module). At the partition three survive (sign-off's mutants group with --only at fbdf578): `blocked` stuck at 0 for entry 0 (`mf_bank_control`, line 104) and `allocate[3]` stuck at 1 in `same_word` (line 206), which by reading the RTL only move the cycle of a `wr_credit` pulse, and the read-return select of `mf_bank_lane` (line 172), which lets `rd_data` change while `rd_data_valid` is low, where the specification does not define it. These are reasoned, not proved, and no test catches them.
- **Reference model, row pitch of zero.** The model's membership test for a maintenance operation by descriptor (`member` in `model/milkfish_ref_pkg.sv`) takes a descriptor whose `row_pitch_tiles` is zero to select the tiles from its base up to `width_tiles`, while the interface (section Maintenance) says that such a descriptor selects no tile, as the RTL does. No run of the bench sends such an operation, so no test has failed on it, and the model is not yet corrected.
- **Address generator, thin test points.** `test=bounds` checks tile addresses on row pitches that are not powers of two (0x2B and 0x6D) at tile rows 7, 56, 4,095 and 16,382. On these pitches the limit compare is reached by one beat placed exactly on `limit_tile` and by none at `limit_tile - 1`, and bit 13 of the tile row only at rows 16,382 and 16,383.

Scripts that earlier layouts used and the present flow does not call stay in the tree, outside the build and CI: `flow/top/eco_route.tcl` (target `top-eco-route`, the marker ECO) ran on top_route_9 at commit 0fc5e3a; the useful-skew moves of `flow/top/clock_skew.tcl` (`TOP_ECO_SKEW`) ran in the timing ECO of top_route_12 at commit fde1347; the port skew moves of `flow/top/clock_delay.tcl` (`TOP_ECO_PORT_SKEW`) ran in a trial on top_route_18's routed database at commit 3182046 (`runs/top_route_18_eco.rst`).

## RTL freeze

The RTL is frozen at commit 7b26d83. Every later change to `rtl/` gives its reason, from a report, a review or a failing test, in its commit message: commits 696dfec, e421877, 128cdec, 0ac9c97, 5371f83, dde3371, aa8e470, de34443, 5dd434a and 0b17f4b. Commits after the freeze that change the testbench alone say so in their messages.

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
