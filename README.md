# Flamenco-CREQ

Flamenco-CREQ is the four-channel adaptive equalizer and carrier recovery core of a microwave backhaul QAM demodulator. Each channel takes two complex 10-bit T/2 samples per cycle and delivers one equalized, derotated 12-bit I/Q symbol per cycle at 1.0625 GHz, which is 1.0625 GBd at up to 1024-QAM. A channel holds a T/2-spaced FFE with a decision-directed LMS, a derotator fed by an NCO and a quarter-wave sine table, a fourth-power phase detector on the 12 outermost points, a bounded limiter and a single-pole loop filter. The top shares one lock and limit-estimation engine between the channels and holds a 32-bit AHB-Lite slave. The block is built on ASAP7 at the long-life grade, as four copies of the partition `creq_chan` inside the top `creq_top`, with 14 SRAM macros.

![routed top creq_top](doc/images/creq_top_routed.png)

The routed top `creq_top` of top flow run 44 (179.3 by 364.0 um core): the four partitions in one column, the north block with the lock engine and the AHB-Lite slave, and the east channel that carries the `cfg_` and `lck_` buses, drawn by `flow/picture.tcl` on M2 to M7. The partition's picture is in the physical plan (`doc/plan.rst`, *Partition floorplan*).

## Status

**Release 1.0** (tag `v1.0`). Figures below come from commit 571dad1 (the layouts of commit d01b4c5: partition flow run 43 and top flow run 44) and are recorded in `runs/signoff.csv`. The release candidate, commit 03b3986, was built from a clean checkout with an empty `build/` by `make release`: SIGNOFF PASS at both levels at the sign-off command's release bars, every project check passing, the same DEF and GDS byte for byte, and the full hand-off set of both levels (`runs/release-1.0/`, run record `runs/007-port-budgets-and-release.rst`). The integration notes (`doc/integration.rst`) describe that set.

Closed:

- The partition `creq_chan` gives **SIGNOFF PASS** in whole sign-off run 11 (figures recorded), on partition flow run 43, with the frozen outline as a goal.
- The top `creq_top` gives **SIGNOFF PASS** in whole sign-off run 5 (figures recorded), on top flow run 44 with the four partitions of run 43, with the frozen outline as a goal.
- Finding DR-18 is closed: the partition's port budgets are set per group from the routed levels (samples 525 ps, symbols 545, `cfg_`/`lck_`/`rst_n` inputs 630, `cfg_` outputs 735, `lck_` outputs 580), the top's repair stages time the partitions by a budget view, and `make check-port-budgets` finds both levels within every budget. Every finding of the design review (`doc/design_review.rst`) is now fixed or handled.
- The project's own checks pass on the same layouts: scan shift through every chain (18 at the top, the 4 of the partition), the four-state simulation, the clock wiring report, skew, the SLVT share, clock slew, port budgets and flat timing of the top with all four partitions (setup +7.2 ps at SS, hold +5.6 ps).
- `signoff/pending` is empty.

Open:

- The partition's setup margin is thin (+1.4 ps at SS, on a sample input that carries three hold buffers, since the samples' minimum input delay is 0 ps); see `runs/007-port-budgets-and-release.rst`.
- Five mutants survive with a stated reason and no test (`runs/006-east-channel-review-and-cells.rst`).

| target | specification | measured | where |
|---|---|---|---|
| clock | 941 ps (1.0625 GHz) | partition setup +1.4 ps at SS with OCV, aging derate and uncertainty, hold +13.8 ps at FF; top setup +15.8 ps at SS, hold +5.9 ps at FF; flat setup +7.2 ps at SS, hold +5.6 ps | partition sign-off run 11; top sign-off run 5; flat timing check |
| shift mode | 10 ns | setup and hold met at both levels | sign-off slack checks |
| symbols per cycle, lowest channel | 1.0 | 1.0 | bench `workload` |
| sample-in to symbol-out | at most 13 cycles, equal on all channels | 8 cycles, spread 0 | bench `workload` |
| phase loop | at most 13 cycles | 11 cycles | bench `workload` |
| cells | about 30,000 per partition, 12,000 at the top | partition 31,193 placed and routed (25,529 synthesized), top 21,104 routed (12,628 synthesized) | flow runs 43 and 44, sign-off runs 11 and 5 |
| outline | frozen: partition die 10,035 um2, top die 66,980 um2 at most | partition 138.672 by 72.360 um (10,034.3 um2), top 181.872 by 368.280 um (66,979.8 um2) | sign-off goals |
| partition utilization | 52% | 51.1% | sign-off, floorplan check on the routed partition |
| partition aspect | 2 to 1 | 2.000 to 1 (core 136.080 by 68.040 um) | floorplan check |
| channels between partitions | at most 10 um | 8 um | floorplan check, top placement |
| SLVT share | at most 25% of cells | partition 18.1%, top 12.9% | SLVT check on the routed levels |
| maximum transition | 80 ps data, 50 ps clock | electrical checks pass at both levels; clock pins 42.8 ps (partition) and 43.6 ps (top) worst at SS | sign-off electrical, clock slew check |
| clock trunk layers | M5-M6 in the partition, M6-M7 at the top | 0.0 um of trunk off its layers (partition 99.5% of 1,335 um on M5-M6, top 98.6% of 1,660 um on M6-M7, the rest pin access) | clock wiring report |
| static IR drop | 0.5% in the partition, 2.0% at the top | partition 0.32%; top 1.33% VDD, 1.20% VSS (from the check's drop map) | sign-off ir |
| DRC, LVS | clean | clean at both levels (markers of rules that stock blocks also break are not judged; ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins) | sign-off drc and lvs |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 caught | lines and branches 100% at both levels (points excluded with reasons); mutants 29 of 30 and 17 of 20 (partition), 29 of 30 and 20 of 20 (top) | sign-off coverage and mutants |
| power | | partition 14.8 mW, top 72.6 mW on the workload (memories from typical-only views: estimates) | sign-off power |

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

It runs the grade script's self-test, the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement with the floorplan and scan check, the equivalence of the partition's placed netlist with the RTL, the top's synthesis, `signoff run --early` at both levels, the scan shift and four-state simulations with their self-tests, and the port budget check's self-test.

Other targets: `make place` (both levels through placement), `make signoff` (every level built to GDS, whole sign-off runs of the partition and then the top, then the project's checks), `make release` (`make signoff` at the sign-off command's release bars, then `make handoff`), `make handoff` (the hand-off set of both levels in `build/handoff/`, with its manifest) and `make handoff-selftest`, `make checks` (the project's own checks on the latest databases, `make check-port-budgets` among them), `make check-floorplan-routed` (the floorplan targets on the routed partition), `make link-report` and `make cell-account` (reports on the routed top), `make vectors` (the model's vectors).
