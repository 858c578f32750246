# Milkfish-TLA

Milkfish-TLA is a tiled-to-linear surface aperture for the display and camera fabric of a mobile application processor. Clients read and write tiled surfaces through linear 64 MiB windows on a 512-bit AXI4 slave, while the surfaces stay in memory as 4 KiB tiles. Up to 16 tiles are kept resident in four bank partitions, missing tiles are filled over a 256-bit AXI4 master, and dirty blocks are written back. It is built in ASAP7 for 1.0 GHz as one top level, `milkfish_tla`, with four instances of one hardened partition, `milkfish_bank`, and 35 SRAM macros.

![The placed top level of run top_route_17: the band of the top logic and the three descriptor macros along the north edge, the four partitions below it with the column and row channels, the memory port's slices in the strip along the south edge, the keep-out at the north-east corner](runs/top_place.png)

The design is **not signed off**. The partition `milkfish_bank` (run bank_route_10) reads SIGNOFF PASS in its whole sign-off run, with all 28 groups passing. The top on the present RTL, in which a burst keeps the descriptor fields that it read after its handshake (commit 0b17f4b), was laid out as run top_route_17 and again, on an empty build folder, as run top_route_18, whose timing ECO also repairs setup. Neither has had a whole sign-off run, so nothing of them is signed off. On top_route_18 sign-off's groups with --only read setup **-54.9 ps** at SS on 15 endpoints (top_route_17: -37.6 ps on 43), output setup and hold met, slew 0.369 ns on 2 pins, 4 routing rule misses, 2 lvs shorts, port skew 71.5 ps and clock slew 62.2 ps at TT on one pin, and flat timing reads -83.8 ps. Its worst path runs through a far partition's crossing net that the ECO routed again after a threshold-voltage swap, which the ECO no longer does from commit c4b39bf (not yet run). The last layout of the top with a whole sign-off run, from which the hand-off views were written, is run top_route_15 (synthesis at commit d52bf56, timing ECO at commit ccc5442). Its netlist lacks that repair, so a burst that waits in an address queue can still read a descriptor written after its handshake. The top's layout figures in the table and the hand-off views come from it. The rows of `signoff/pending` hold top_route_18's figures where its sign-off groups have run and top_route_15's where they have not. The table and the status below say what is measured and what is still open.

## Targets and results

Figures name the run that made them (records in `runs/`, table in `runs/runs.csv`, sign-off figures in `runs/signoff.csv`) and the commit of its inputs. Timing that involves the SRAMs rests on their typical-only view with a 10% derate, and power and drop on the stated macro power, so those figures are estimates. Earlier runs and their figures are in their run records. The top's layout figures below are of run top_route_15, the last layout of the top with a whole sign-off run, whose netlist lacks the descriptor repair of commit 0b17f4b. Run top_route_17, on the repaired RTL, is described under Status.

| Target | Measured | Run, commit |
| --- | --- | --- |
| Setup at 1.0 GHz, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | partition +48.3 ps routed and extracted (sign-off's slack check passes); top **-69.3 ps** at SS in sign-off's whole run (116 endpoints: the partitions' `rst_n` at the end of the core reset's tree, the fill data into `u_bank3` at -53.0 ps, the writeback engine's job registers), output setup met; flat timing **-103.4 ps** at SS on the far partitions' reset | bank_route_10, 5dd434a; top_route_15, d52bf56, ECO ccc5442 |
| Hold at FF, 8 ps uncertainty | partition +6.4 ps routed and extracted (sign-off's slack check passes); top +5.1 ps at FF after the timing ECO (62 delay cells), and sign-off's whole run passes hold at SS, TT and FF in both modes; flat timing +5.1 ps at FF | bank_route_10; top_route_15, ECO ccc5442 |
| Ring clock 100 MHz, asynchronous, 5 ns port budgets; modes `func` and `shift` | constrained in both modes at both levels. In `shift` the top holds `scan_en` at 1 on its scan flops and not on the port, so the registers behind its clock gates are timed. The partition's sign-off passes both modes. On the routed top, sign-off's whole run passes setup and hold in `shift` | bank_route_10; top_route_15, ECO ccc5442 |
| Linear port north, 400 ps; memory port south, 550 ps | budgets in the SDC, pins on their edges; output setup and every port's hold pass, `s_axi_wready_q` -19.7 ps of setup; port skew 72.2 ps at SS against 50 on 9 of 4,555 port registers | top_route_15, ECO ccc5442 |
| Read hit latency at most 10 cycles, the same for every bank | 10 cycles minimum and maximum over all banks and halves | sign-off bench with --only, 3a9b8cf |
| One 64 B beat per cycle on resident tiles | reads: 2,048 beats in 2,048 cycles, and bursts whose first beat ends its tile row keep one beat per cycle; writes: every burst one W beat per cycle with any strobes, and every full-strobe stream 1.000 W beats per cycle whatever banks it reaches (rows, tile runs, single beats on alternate pairs, on one pair, at random, and 400 single beats all on banks 0 and 1); a stream of 400 single beats that mixes full and partial words within the interface's bounds 1.000; streams of partial words beyond those bounds are reported, not held (one bank pair 0.683, rows and alternate pairs 1.000) | sign-off bench with --only, 3a9b8cf |
| One tile fill per 128 cycles, from a memory that answers a read burst within 64 cycles of its AR and then sends its 128 beats on consecutive cycles | 128 cycles per tile with every block of the victims dirty, 128 with alternate blocks dirty | sign-off bench with --only, 3a9b8cf |
| Partition: rectangle, aspect 1.0 to 1.4, 52% starting utilization, M1 to M5, pins on one edge | 130.95 x 133.11 um (17,431 um2, within the outline goal of 17,450 um2; synthesized cells 3,368.6 um2), aspect 1.02, 52.0% starting utilization, M1 to M5, every signal pin north on M3 | bank_route_10, 5dd434a |
| Top: routing to M7, plain channels at most 12 um, M8 and M9 for power | routed on M2 to M7 with no global route overflow; the detailed route ended with 13 markers and the timing ECO's route with **6**, which sign-off's routing check reads as **6 rule misses** (5 shorts, 3 of which lvs traces), all at the band's foot above `u_bank0`'s read data pins; drc passes; channels 9.99 um; grid to M9 fed at 182 bump sites | top_route_15, ECO ccc5442 |
| Keep-out 30 x 30 um at the north-east corner | no cells, pins or supply wires below M6, routing blockage M1 to M5 | floorplan check of the placed top, top_place_8, 203e332 |
| SLVT at most 35% of cells | partition 3.99%, top 8.50% and 5.92% of all 188,267 cells (`make target-check`) | bank_route_10; top_route_15, ECO ccc5442 |
| Static IR drop within 3% per rail (1.0% partition, 2.0% top) | partition 0.51% on VDD, 0.50% on VSS in its whole sign-off run (estimate); top 1.64% on VDD, 1.39% on VSS in its whole sign-off run (estimate); both levels together 2.147% on VDD and 1.894% on VSS (`make target-check`) | bank_route_10, 5dd434a; top_route_15, ECO ccc5442 |
| Cells: about 21,000 per partition and 54,000 of the top's own (the planned size that trial synthesis corrected from 18,000), 35 macros | partition 25,451 after synthesis; top 60,583 after synthesis (12% over the planned size, within the limit of 108,000); 32 + 3 macros | bank_route_10; top synthesis of top_route_15, d52bf56 |
| Testbench coverage (90% of lines and branches, in CI from RTL freeze) | top 99.52% of lines, 99.18% of branches, partition 100% of both; mutants at the top 30 of 30 caught (control 18 of 20), at the partition 29 of 30 (control 18 of 20) | top: sign-off `coverage` and `mutants` with --only, 3a9b8cf; partition: its whole sign-off run at 0b17f4b |
| Sign-off | partition whole run with `--record` **SIGNOFF PASS**, 28 groups, again on the partition built anew at commit 0b17f4b; top not signed off: its whole run with `--record` passes 24 groups, among them drc, bench, gatesim, equiv, coverage and mutants, and leaves slack (setup -69.3 ps), electrical (slew 0.452 ns on 193 pins), clocks (port skew 72.2 ps), routing (6 rule misses) and lvs (3 shorts) open, each in `signoff/pending`. It read SIGNOFF FAIL only because the pending row for hold had nothing under it, and that row is removed | bank_route_10, 04162fa; top_route_15, ECO ccc5442 |

## Status

What is done:

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the integration notes, the design review table and the flow documents.
- The two Murphi protocol models of the directory and of the bank pipeline, run by `make model`.
- The RTL and the self-checking testbench, which pass at both levels, with the repairs of section RTL freeze. Coverage and mutants run in CI.
- The partition on the present RTL (run bank_route_10, `runs/bank_route_10.rst`): routed with no marker, +48.3 ps of setup at SS and +6.4 ps of hold at FF extracted, and a whole sign-off run that reads SIGNOFF PASS.
- The top on the RTL before commit 0b17f4b and that partition (run top_route_15, `runs/top_route_15.rst`) through every stage and its timing ECO to its GDS, with no overflow at global route. Its whole sign-off run passes 24 groups, hold among them, and the own checks `top-check`, `top-scan-shift` and `target-check` pass on it. Its netlist lacks the descriptor repair of commit 0b17f4b.

What is open:

- **Top run top_route_18** (`runs/top_route_18.rst`, the flow of top_route_17 with the timing ECO in its setup mode of commit 8b98bef). Synthesis, placement and the tree repeat top_route_17 exactly, and the global route differs slightly (-7.2 ps of setup at SS and -22.1 ps of hold at FF on the routed estimate, no overflow). The detailed route ended with 19 markers at the band's foot above `u_bank0`'s and `u_bank1`'s pins. The ECO's setup repair met every endpoint on its own extraction (+2.3 ps) with 28 swaps to SLVT and two larger cells, and its reroute ended with 4 markers. The final stage reads -54.9 ps of setup at SS (TNS -108.7 ps) and +5.1 ps of hold at FF. Sign-off's groups with --only read setup -54.9 ps on 15 endpoints, output setup and hold met, slew 0.369 ns on 2 pins at SS, 4 routing rule misses and 2 lvs shorts, and `make flat-timing` reads -83.8 ps at SS and passes hold. The worst path is the fill data into `u_bank2` through `far_u_bank2_fill_data_177__edge` (158.4 ps in that buffer), whose crossing net the reroute took after the buffer's swap to SLVT and laid mostly on M2 to M5. Its whole sign-off run, `top-check`, `top-scan-shift`, `target-check` and the hand-off views have not run. Picture: `runs/top_route_18.png`.
- **Top run top_route_17** (`runs/top_route_17.rst`, synthesis at commit 0b17f4b with the place stage of top_route_16). Global route: -13.1 ps of setup at SS and -22.6 ps of hold at FF on the routed estimate, no overflow. The detailed route ended with 9 markers, 7 of them shorts, all between x 92.6 and 114.5 um at the band's foot above `u_bank0`'s pins, among the crossing nets of `u_bank2`'s fill data, whose band buffers stand straight above `u_bank0`'s pins of the same lane. The timing ECO's own extraction read -86.0 ps of setup at SS and -28.9 ps of hold at FF before repair, and -37.5 ps and +5.5 ps after its slew and hold repair with 78 new or resized cells. Its reroute ended with no marker. The final stage reads -37.6 ps of setup at SS (the fill data into `u_bank2`, then an R buffer output register) and +5.5 ps of hold at FF, with 8 pins over the slew limit (0.377 ns at worst). Sign-off's routing and lvs groups with --only pass on it (no rule miss and no short, so those pending rows are removed), the electrical group reads 10 pins over the slew limit at SS (0.377 ns at worst), and the slack group reads setup -37.6 ps at SS on 43 endpoints and a new miss of output setup, -15.5 ps from `u_bank2/scan_out[0]` to the port `scan_out[4]`, with hold passing. Its whole sign-off run, the own checks and the hand-off views are next. Nothing of it is signed off.
- **Top run top_route_15** (`runs/top_route_15.rst`, commit d52bf56, timing ECO at commit ccc5442). The ECO's route ended with 6 markers, all within 2 um of (114, 293) um at the band's foot above `u_bank0`'s read data pins.
- **Top sign-off** (whole run on top_route_15 after its ECO), each miss in `signoff/pending`: setup -69.3 ps at SS (the partitions' `rst_n` at the end of the core reset's buffer tree, whose inverter stands 95 um west of the synchronizer, the fill data into `u_bank3`, the writeback engine's job registers), slew 0.452 ns on 193 pins on long read data nets and the R buffer's output nets, port skew 72.2 ps at SS on 9 port registers, 6 routing rule misses and 3 shorts in lvs at the one place. Flat timing (`make flat-timing`) misses setup by -103.4 ps on the far partitions' reset and passes hold in both modes, +5.1 ps at FF over both levels with the partitions' own paths. The hand-off views of both levels were written from these databases and read back (`make handoff handoff-check`, 10 of 10, `runs/handoff_views.rst`).
- **Top run top_route_16** (`runs/top_route_16.rst`, commit 964d02f). The place stage gives the partitions' reset a net of its own from the synchronizer and `scan_en` its port buffer. On the placement estimate the reset pins of the global route database went from +4.7 to +479.1 ps (`u_bank3`). Its detailed route ended with 2 markers after twenty iterations (top_route_15: 13). It is not continued, since the RTL changed at commit 0b17f4b, and top_route_17 runs with its place stage; nothing of it is signed off. From that commit on, `make` builds the top with this place stage, so the figures of top_route_15 above come from the flow at commits d52bf56 and ccc5442.
- **Surviving mutants.** At the top, `mf_dir_table.sv:297` (the present clean candidates stuck at none) survives. It only starts an eviction one cycle earlier in a case that the specification gives no timing for, and no run of the bench reaches that case. `mf_wb_engine.sv:129` survives and is equivalent (`run_open` implies `plan_busy`, proved by induction with Yosys on a copy of the module). At the partition three survive (sign-off's mutants group with --only at fbdf578). Two are in the hazard table of `mf_bank_control`: `blocked` stuck at 0 for entry 0 (line 104) and `allocate[3]` stuck at 1 in `same_word` (line 206). Reading the RTL, neither changes data: entries of one word always sit on one sub-bank, and the pick takes the oldest eligible entry there, so a lost block lets the younger entry drain only after its older partner, and an extra block only delays a drain. They move the cycle of a `wr_credit` pulse, and no run of the bench tells such cycles apart. The third is the read-return select of `mf_bank_lane` (line 172), which lets `rd_data` change in cycles where `rd_data_valid` is low. The specification does not define `rd_data` between valid cycles, and the top reads it only with its valid tag, so no port of the top changes. These are reasoned, not proved, and no test catches them.
- **Reference model, row pitch of zero.** The model's membership test for a maintenance operation by descriptor (`member` in `model/milkfish_ref_pkg.sv`) takes a descriptor whose `row_pitch_tiles` is zero to select the tiles from its base up to `width_tiles`, while the interface (section Maintenance) says that such a descriptor selects no tile. The RTL's divider selects none, as the interface says. No run of the bench sends a maintenance operation through such a descriptor, so no test has failed on it, and the model is not yet corrected.
- **Address generator, thin test points.** `test=bounds` checks tile addresses on row pitches that are not powers of two (0x2B and 0x6D) at tile rows 7, 56, 4,095 and 16,382. A bit-level model of the address tree, run once outside the repository, showed that dropping any one sum or carry of its three carry-save levels moves at least one of these beats to another tile, which the data check then sees. On these pitches the limit compare is reached by one beat placed exactly on `limit_tile` and by none at `limit_tile - 1`, and bit 13 of the tile row only at rows 16,382 and 16,383.

Scripts that earlier runs used and the present flow does not call stay in the tree. `flow/top/eco_route.tcl` (target `top-eco-route`, the marker ECO) ran on top_route_9 at commit 0fc5e3a. `flow/top/clock_skew.tcl` moves registers up their clock paths for useful skew and ran inside the timing ECO of top_route_12 at commit fde1347; the ECO sources it still, with the moves off (`TOP_ECO_SKEW`). The timing ECO itself (`flow/top/eco_timing.tcl`, target `top-eco-timing`) is the final stage's default source and last ran to its end on top_route_15 at commit ccc5442.

## RTL freeze

The RTL is frozen at commit 7b26d83. Any later change to `rtl/` needs a reason from a report, a review or a failing test, written in its commit. Commit f9d596c after it changed the testbench only, and so did commit 49c1a9d, whose two checks catch mutants of the R buffer and of the write-merge entries that had survived, with a sentence on the R payload between beats added to the interface (section Bursts). Commit 696dfec made the queue entries that load through per-entry clock gates packed arrays, because sign-off's `rtl` read of run top_route_4 left seven such arrays as memories that Yosys cannot map (write ports on different clocks); the sign-off bench passes 16 of 16 runs on it. Commit e421877 put a register slice on each channel of the memory port (`u_memport`), because the sign-off report of run top_route_4 missed setup by 117.0 ps from `m_axi_rdata` to the fill queue and by 106.4 ps to `m_axi_wdata`, with every memory-side register 250 to 290 um from the pins. Commit 128cdec holds the AXI valid and ready outputs low from the moment `core_rst_n` asserts, because the testbench's reset run found a memory-port transfer taken on the first clock edge of a core reset. Commit 0ac9c97 lets the register block finish an access whose request a ring reset dropped without acknowledging it, because a ring reset during an access that waited for the descriptor port answered the next request with that access's response (the testbench's `ring` run, commit 4206e4e). Five repairs followed checks that the testbench gained in commit ffbcbb7, each of which failed before its repair. Commit de34443 loads a new burst's second run into the walker's generator at once, because a burst whose first beat was the last of its tile row lost a cycle before its second beat (`test=workload`). Commit 5371f83 raises `WMB_DEPTH` from 4 to 6, because the write credit loop has eight registers and write bursts along rows lost W cycles at row changes and with partial strobes (`test=workload`). Commit dde3371 gates the directory's eviction request by the present clean candidates, because one miss over sixteen dirty tiles evicted two of them (`test=policy`), and reports a fill's failing beat to the directory at once, because an access to the tile up to 127 cycles after the failure was answered with SLVERR instead of filling again (`test=errors`). Commit aa8e470 lets a register read that has lost the descriptor read port once take the next cycle, and reads no descriptor for a maintenance operation on all tiles, because a ring read of a descriptor waited as long as a stream of single-beat bursts lasted (`test=ring`). Commit 5dd434a shortens the write credit loop from eight registers to six, because 400 single-beat full-strobe writes that all reached one bank pair took 530 cycles (0.757 W beats per cycle). Commits 4c527cf and fbdf578 changed the testbench only: their scenes in `test=hazard` (a refill of a slot whose word still waits in the last write-merge entry, and a reused entry that must keep its age against an older one of the same sub-bank) catch two partition mutants that had survived. Commit 0b17f4b makes each burst read its descriptor in the cycle after its AR or AW handshake and keep the fields in its address queue entry, and holds a descriptor write in the register block while a burst accepted before it has not read, because bursts that waited in the address queues read a descriptor that a later ring write had changed (the descriptor scenes of `test=bounds`, commit 55fb8e3, which fail on the RTL before it).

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
