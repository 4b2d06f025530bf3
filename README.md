# Flamenco-CREQ

Flamenco-CREQ is the four-channel adaptive equalizer and carrier recovery core of a microwave backhaul QAM demodulator. Each channel takes two complex 10-bit T/2 samples per cycle and delivers one equalized, derotated 12-bit I/Q symbol per cycle at 1.0625 GHz, which is 1.0625 GBd at up to 1024-QAM. A channel holds a T/2-spaced FFE with a decision-directed LMS, a derotator fed by an NCO and a quarter-wave sine table, a fourth-power phase detector on the 12 outermost points, a bounded limiter and a single-pole loop filter. The top shares one lock and limit-estimation engine between the channels and holds a 32-bit AHB-Lite slave. The block is built on ASAP7 at the long-life grade, as four copies of the partition `creq_chan` inside the top `creq_top`, with 14 SRAM macros.

![routed top creq_top](doc/images/creq_top_routed.png)

The routed top `creq_top` of top flow run 52 (179.3 by 364.0 um core): the four partitions in one column, the north block with the lock engine and the AHB-Lite slave, and the east channel that carries the `cfg_` and `lck_` buses, drawn by `flow/picture.tcl` on M2 to M7. The partition's picture is in the physical plan (`doc/plan.rst`, *Partition floorplan*).

![release 1.2.1's all-layer change over the north block](doc/images/creq_top_121.png)

Release 1.2.1's change over the top's north block (x = 55 to 182 um, y = 318 to 366 um), drawn by `flow/eco_picture.tcl` (`make eco-picture`) from top flow run 61: the 130 nets that the change routed highlighted over release 1.1's wiring on M2 and M3, and the 66 new cells and 8 spare flops in use selected.

![release 1.2's metal-only change over the north block](doc/images/creq_top_eco.png)

Release 1.2's metal-only change over the same area, from top flow run 53 at the tag `v1.2`: the nets that the change touched on M2 and M3, and the 75 spares in use. Its nets from cluster to cluster, 20 to 100 um, carry the transitions that fail.

## Status

Signed off: releases 1.0, 1.1 and 1.2.1. Not signed off: release 1.2 (tag `v1.2`).

**Release 1.2.1, signed off** (tag `v1.2.1`): release 1.2's function, the `START_FAIL` interrupt (`IRQ_STATUS[15:12]`, `IRQ_ENABLE[15:12]`) and `CONFIG.REVISION` 1, made on all layers of release 1.1's routed top with new library cells, on release 1.1's placement, clock tree, ports and pins (run record `runs/010-release-1.2.1-all-layer-change.rst`, integration notes *Release 1.2.1*). Figures below come from the layouts of commit 2f9415a (partition flow run 51, release 1.1's top flow run 52 and the change on it, top flow run 61), signed off in partition whole run 13 and release 1.2.1's top whole run 1, both SIGNOFF PASS, and recorded in `runs/signoff.csv`. The release candidate, commit 7be699a, was built from a clean checkout beside the locked limits with an empty `build/` by `make release` in 52 minutes: the partition and the top of release 1.2.1 SIGNOFF PASS at the release bars, every project check passes, the change's DEF and GDS are byte for byte the working ones, and the hand-off set holds 49 files with the spare lists and the mask list (`runs/release-1.2.1/`, run record 010). `signoff/pending` is empty.

**Release 1.2, not signed off** (tag `v1.2`): its metal-only change on release 1.1's spare cells left 164 pins at SS over the 80 ps data transition and the top's side of `cfg_rdata` at 767.8 ps against 735 (run record 009). The project no longer builds it; its tag does. Releases 1.0 and 1.1 (tags `v1.0`, `v1.1`) stay buildable from their tags too.

The RTL of releases 1.0 and 1.1 is frozen at c8a524c, and `rtl/` stays there so that the build reproduces release 1.1's layout. The RTL of releases 1.2 and 1.2.1 is that RTL with `eco/start_fail_irq.patch` applied, which the build applies to a copy, and is frozen at commit 99f2360.

Closed:

- The all-layer change (`flow/eco.mk`): release 1.1's top rebuilt and checked by SHA-256 against its hand-off set; every mend written as an expression and proved, with read data bit 12 joined off the channels' `cfg_rdata[12]` path; the patch mapped onto 51 new library cells and the eight new registers put on spare `clk` flops chosen by distance, by the committed cell map `eco/cell_map.txt`, proved register by register; the new cells placed near their pins by slack-weighted means into free sites, 239 fill cells giving way, and repaired with every start cell held (15 buffers, no start cell resized); the 115 touched nets routed alone, with 15 held nets released where they shut in a new pin.
- The sign-off of release 1.2.1's top: `frozen` (placement, clock tree, ports, pins, pin order, outline, M8, M9, V7 and V8 kept) finds 66 cells added, none removed, resized or moved, and 129 nets rerouted; `equiv` and `rtl` pass against the new RTL; no pin over 80 ps at any corner; setup +30.7 ps at SS and hold +4.7 ps at FF.
- Every project check passes on it: the port budget check (top's side of `cfg_rdata` 706.2 ps against 735), flat timing (+6.0 ps setup, +5.9 ps hold), scan shift of all 18 chains, four-state simulation, clock wiring, skew and slew, SLVT share and hold budgets. The mask list now names the base layers that change: 25 of 46 layers differ.
- The bench: `start_fail` reads the one-cycle window between `START_FAIL` and `ROLLBACK` and places clears in it, so both surviving hand mutants of release 1.2 now fail it; new runs play a release 1.1 driver on release 1.2 (DR-28), raise `START_FAIL` again with `ENG_NSTART` rewritten (DR-29) and check the initial-lock average of each channel on climbing means; `restore` reads `CTRL` back after the engine's save or restore. The new runs of release 1.2's logic stand in `eco/start_fail_irq_bench.patch`. Coverage stays at 100% of lines and branches; mutants 29 of 30 and 20 of 20 at the top, 29 of 30 and 17 of 20 in the partition.
- The spare plan for the next base stands in the physical plan (*Spare plan for a new base*).
- The partition `creq_chan` is release 1.1's layout and gives **SIGNOFF PASS** (whole run 13).

Open:

- The top's hold margin at FF is +4.7 ps (`hwdata[19]`, an AHB-Lite input), as in release 1.1.
- Of the eight survivors of a second mutant draw (seed 1) in release 1.1's logic, two have no test: the LMS walk's end (`lms.sv` line 104) and the bus reset synchronizer's `meta`. Five are argued equivalent in writing, and no tool has checked the arguments; one is now caught (run record 010, *Bench*). Five mutants of the sign-off's draws survive with a stated reason (run records 006 and 009).

| target | specification | measured | where |
|---|---|---|---|
| clock | 941 ps (1.0625 GHz) | partition setup +7.7 ps at SS with OCV, aging derate and uncertainty, hold +13.0 ps at FF; top of release 1.2.1 setup +30.7 ps at SS, hold +4.7 ps at FF; flat setup +6.0 ps at SS, hold +5.9 ps | partition sign-off run 13; release 1.2.1 top sign-off run 1; flat timing check |
| shift mode | 10 ns | setup and hold met at both levels | sign-off slack checks |
| symbols per cycle, lowest channel | 1.0 | 1.0 | bench `workload` |
| sample-in to symbol-out | at most 13 cycles, equal on all channels | 8 cycles, spread 0 | bench `workload` |
| phase loop | at most 13 cycles | 11 cycles | bench `workload` |
| cells | about 30,000 per partition, 12,000 at the top | partition 32,304 placed and routed, 31,792 without its 512 spare cells (25,655 synthesized); top 22,102 routed for release 1.1, 21,718 without its 384 spare cells; 22,168 for release 1.2.1, with 66 cells added and 8 spare flops in use (12,634 synthesized for release 1.1, 12,615 for 1.2 and 1.2.1) | flow runs 51, 52 and 61, floorplan check |
| outline | frozen: partition die 10,035 um2, top die 66,980 um2 at most | partition 138.672 by 72.360 um (10,034.3 um2), top 181.872 by 368.280 um (66,979.8 um2) | sign-off goals |
| partition utilization | 52% | 52.1%, 51.4% without spare cells | floorplan check on the routed partition |
| partition aspect | 2 to 1 | 2.000 to 1 (core 136.080 by 68.040 um) | floorplan check |
| channels between partitions | at most 10 um | 8 um | floorplan check |
| SLVT share | at most 25% of cells | partition 15.9%, top 15.6% | SLVT check on the routed levels |
| maximum transition | 80 ps data, 50 ps clock | partition and top of release 1.2.1 pass at every corner; clock pins 41.0 ps (partition) and 44.2 ps (top) worst at SS | sign-off electrical, clock slew check |
| clock trunk layers | M5-M6 in the partition, M6-M7 at the top | 0.0 um of trunk off its layers (partition 99.4% of 1,528 um on M5-M6, top 98.9% of 2,274 um on M6-M7, the rest pin access) | clock wiring report |
| static IR drop | 0.5% in the partition, 2.0% at the top | partition 0.32%; top of release 1.2.1 1.34% | sign-off ir |
| DRC, LVS | clean | clean at both levels (markers of rules that stock blocks also break are not judged; ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins) | sign-off drc and lvs |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 caught | lines and branches 100% at both levels (points excluded with reasons); mutants 29 of 30 and 17 of 20 (partition), 29 of 30 and 20 of 20 (top of release 1.2.1) | sign-off coverage and mutants |
| power | | partition 15.2 mW, top of release 1.2.1 74.0 mW on the workload (memories from typical-only views: estimates) | sign-off power |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, ports and registers, physical plan, design review, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog: `chan/` the partition, `top/` the top, `lib/` the wrappers of memories, clock gates and synchronizers |
| `models/` | simulation models of the SRAM macros with the pins of their LEF |
| `model/` | bit-true reference model and the generator of the vectors in `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `grade/` | the long-life grade script and its one settings file |
| `flow/` | layout scripts, one for each stage, the change's on release 1.1's top (`eco*`) and the hand-off's |
| `eco/` | the change of the RTL and bench as a patch, the bench's later runs as a second patch, the mends of the changed registers, the committed cell map and the SHA-256 of release 1.1's routed DEF |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and excerpts of the sign-off reports |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

The tools are the installed synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names, the open tools of the machine (OpenROAD, Verilator, KLayout, Python 3 with pytest, and the z3-solver package for the change's proofs, `pip install z3-solver`), and the installed `signoff` command, which is the project's sign-off. `build/` holds every result and can be a link to a folder elsewhere.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the grade script's self-test, the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels of release 1.1 and on the top of release 1.2.1 (the RTL and bench with `eco/` applied), the partition's flow through placement with the floorplan, spare cell and scan check, the equivalence of the partition's placed netlist with the RTL, the top's synthesis, `signoff run --early` at both levels, the scan shift and four-state simulations with their self-tests, and the self-test of the port and hold budget check.

Other targets: `make place` (both levels through placement), `make signoff` (the partition and release 1.1's top built to GDS, the all-layer change of release 1.2.1 on that top, whole sign-off runs of the partition and then release 1.2.1's top, then the project's checks: release 1.1's base checked against its hand-off set, the committed cell map against the patch and its proof with a self-test, the project's checks on the changed top, the floorplan and spare cell check of both routed levels, and the mask list with its self-test), `make release` (`make signoff` at the sign-off command's release bars, then `make handoff`; every step runs even where one fails, and the target then fails), `make handoff` (the hand-off set of both levels in `build/handoff/`, with its manifest) and `make handoff-selftest`, `make checks` (the project's own checks on the latest databases, `make check-port-budgets` among them), `make check-flat-timing-annotation-selftest` (after `make checks`), `make check-floorplan-routed` (the floorplan and spare cell targets on both routed levels), `make link-report` and `make cell-account` (reports on the routed top), `make vectors` (the model's vectors), `make eco-layout` (the change alone), `make eco-map` and `make eco-verify` (the cell map and its proof), `make mask-list`.
