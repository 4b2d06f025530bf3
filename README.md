# Flamenco-CREQ

Flamenco-CREQ is the four-channel adaptive equalizer and carrier recovery core of a microwave backhaul QAM demodulator. Each channel takes two complex 10-bit T/2 samples per cycle and delivers one equalized, derotated 12-bit I/Q symbol per cycle at 1.0625 GHz, which is 1.0625 GBd at up to 1024-QAM. A channel holds a T/2-spaced FFE with a decision-directed LMS, a derotator fed by an NCO and a quarter-wave sine table, a fourth-power phase detector on the 12 outermost points, a bounded limiter and a single-pole loop filter. The top shares one lock and limit-estimation engine between the channels and holds a 32-bit AHB-Lite slave. The block is built on ASAP7 at the long-life grade, as four copies of the partition `creq_chan` inside the top `creq_top`, with 14 SRAM macros.

![routed top creq_top](doc/images/creq_top_routed.png)

The routed top `creq_top` of top flow run 52 (179.3 by 364.0 um core): the four partitions in one column, the north block with the lock engine and the AHB-Lite slave, and the east channel that carries the `cfg_` and `lck_` buses, drawn by `flow/picture.tcl` on M2 to M7. The partition's picture is in the physical plan (`doc/plan.rst`, *Partition floorplan*).

## Status

**Release 1.1** (tag `v1.1`). Figures below come from commit 07c740b (partition flow run 51 and top flow run 52, signed off in whole runs 13 and 6) and are recorded in `runs/signoff.csv`. The release candidate, commit 07c740b, was built from a clean checkout beside the locked limits with an empty `build/` by `make release`: SIGNOFF PASS at both levels at the sign-off command's release bars with the lock check run, every project check passing, the same DEF and GDS byte for byte, and the full hand-off set of both levels with their spare cell lists (`runs/release-1.1/`, run record `runs/008-spare-cells-and-hold-budgets.rst`). The integration notes (`doc/integration.rst`) describe that set. Release 1.0 (tag `v1.0`) stays buildable from its tag.

Closed:

- Both levels carry spare cells for metal-only changes: 32 clusters of 16 cells in the partition (in all four copies) and 24 clusters at the top, placed by the flow's spare step before placement, fixed and held from repair (physical plan, *Spare cells*; integration notes, *Spare cells and metal-only changes*). The hand-off set lists every spare of each level.
- Every port budget group has a hold budget beside its setup budget, so that each path's hold is repaired at one level only: the top keeps no hold buffer on any budgeted path, and the partition repairs the samples and the link inputs. `make check-port-budgets` checks both at both levels.
- The partition `creq_chan` gives **SIGNOFF PASS** in whole sign-off run 13 (figures recorded), on partition flow run 51, with the frozen outline as a goal.
- The top `creq_top` gives **SIGNOFF PASS** in whole sign-off run 6 (figures recorded), on top flow run 52 with the four partitions of run 51, with the frozen outline as a goal.
- The project's own checks pass on the same layouts: scan shift through every chain (18 at the top, the 4 of the partition), the four-state simulation, the clock wiring report, skew, the SLVT share, clock slew, port and hold budgets, the floorplan and spare cell check of both routed levels, and flat timing of the top with all four partitions (setup +6.0 ps at SS, hold +5.9 ps).
- The review of the spare cells and hold budgets (findings DR-21 to DR-27 of `doc/design_review.rst`) is answered.
- `signoff/pending` is empty.

Open:

- The top's hold margin at FF is +4.7 ps (`hwdata[19]`, an AHB-Lite input), against +5.9 ps in release 1.0; see the run record.
- Four mutants survive in the partition and one at the top, with a stated reason and no test (`runs/006-east-channel-review-and-cells.rst`).

| target | specification | measured | where |
|---|---|---|---|
| clock | 941 ps (1.0625 GHz) | partition setup +7.7 ps at SS with OCV, aging derate and uncertainty, hold +13.0 ps at FF; top setup +30.2 ps at SS, hold +4.7 ps at FF; flat setup +6.0 ps at SS, hold +5.9 ps | partition sign-off run 13; top sign-off run 6; flat timing check |
| shift mode | 10 ns | setup and hold met at both levels | sign-off slack checks |
| symbols per cycle, lowest channel | 1.0 | 1.0 | bench `workload` |
| sample-in to symbol-out | at most 13 cycles, equal on all channels | 8 cycles, spread 0 | bench `workload` |
| phase loop | at most 13 cycles | 11 cycles | bench `workload` |
| cells | about 30,000 per partition, 12,000 at the top | partition 32,304 placed and routed, 31,792 without its 512 spare cells (25,655 synthesized); top 22,102 routed, 21,718 without its 384 spare cells (12,634 synthesized) | flow runs 51 and 52, floorplan check |
| outline | frozen: partition die 10,035 um2, top die 66,980 um2 at most | partition 138.672 by 72.360 um (10,034.3 um2), top 181.872 by 368.280 um (66,979.8 um2) | sign-off goals |
| partition utilization | 52% | 52.1%, 51.4% without spare cells | floorplan check on the routed partition |
| partition aspect | 2 to 1 | 2.000 to 1 (core 136.080 by 68.040 um) | floorplan check |
| channels between partitions | at most 10 um | 8 um | floorplan check |
| SLVT share | at most 25% of cells | partition 15.9%, top 15.6% | SLVT check on the routed levels |
| maximum transition | 80 ps data, 50 ps clock | electrical checks pass at both levels; clock pins 41.0 ps (partition) and 44.2 ps (top) worst at SS | sign-off electrical, clock slew check |
| clock trunk layers | M5-M6 in the partition, M6-M7 at the top | 0.0 um of trunk off its layers (partition 99.4% of 1,528 um on M5-M6, top 98.9% of 2,274 um on M6-M7, the rest pin access) | clock wiring report |
| static IR drop | 0.5% in the partition, 2.0% at the top | partition 0.32%; top 1.34% VDD, 1.20% VSS (from the check's drop map) | sign-off ir |
| DRC, LVS | clean | clean at both levels (markers of rules that stock blocks also break are not judged; ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins) | sign-off drc and lvs |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 caught | lines and branches 100% at both levels (points excluded with reasons); mutants 29 of 30 and 17 of 20 (partition), 29 of 30 and 20 of 20 (top) | sign-off coverage and mutants |
| power | | partition 15.2 mW, top 74.0 mW on the workload (memories from typical-only views: estimates) | sign-off power |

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
| `flow/` | layout scripts, one for each stage, and the hand-off's |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and excerpts of the sign-off reports |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

The tools are the installed synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names, the open tools of the machine (OpenROAD, Verilator, KLayout, Python 3 with pytest), and the installed `signoff` command, which is the project's sign-off. `build/` holds every result and can be a link to a folder elsewhere.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the grade script's self-test, the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement with the floorplan, spare cell and scan check, the equivalence of the partition's placed netlist with the RTL, the top's synthesis, `signoff run --early` at both levels, the scan shift and four-state simulations with their self-tests, and the self-test of the port and hold budget check.

Other targets: `make place` (both levels through placement), `make signoff` (every level built to GDS, whole sign-off runs of the partition and then the top, then the project's checks), `make release` (`make signoff` at the sign-off command's release bars, then `make handoff`), `make handoff` (the hand-off set of both levels in `build/handoff/`, with its manifest) and `make handoff-selftest`, `make checks` (the project's own checks on the latest databases, `make check-port-budgets` among them), `make check-flat-timing-annotation-selftest` (after `make checks`), `make check-floorplan-routed` (the floorplan and spare cell targets on both routed levels), `make link-report` and `make cell-account` (reports on the routed top), `make vectors` (the model's vectors).
