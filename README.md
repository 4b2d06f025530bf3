# Flamenco-CREQ

Flamenco-CREQ is the four-channel adaptive equalizer and carrier recovery core of a microwave backhaul QAM demodulator. Each channel takes two complex 10-bit T/2 samples per cycle and delivers one equalized, derotated 12-bit I/Q symbol per cycle at 1.0625 GHz, which is 1.0625 GBd at up to 1024-QAM. A channel holds a T/2-spaced FFE with a decision-directed LMS, a derotator fed by an NCO and a quarter-wave sine table, a fourth-power phase detector on the 12 outermost points, a bounded limiter and a single-pole loop filter. The top shares one lock and limit-estimation engine between the channels and holds a 32-bit AHB-Lite slave. The block is built on ASAP7 at the long-life grade, as four copies of the partition `creq_chan` inside the top `creq_top`, with 14 SRAM macros.

![routed top creq_top of release 1.4.1](doc/images/creq_top_141.png)

The routed top `creq_top` of release 1.4.1, top flow run 91 (172.8 by 364.0 um core): the four partitions in one column, the north block with the lock engine and the AHB-Lite slave, and the 23.76 um east channel that carries the `cfg_` and `lck_` buses, drawn by `flow/picture.tcl` on M2 to M7 (`make pictures-final`). Pictures of both levels of release 1.4 beside release 1.3's are in the run record `runs/012-release-1.4-power-recovery.rst`.

## Status

Signed off: releases 1.0, 1.1, 1.2.1, 1.3 and 1.4.1. Not signed off: releases 1.2 and 1.4. Release 1.4.1 is the release to integrate. The table of releases below names each one's commits.

**Release 1.4.1** is release 1.4 (release 1.3's function with clock gates on the top's registers that hold their data, and release 1.3's outlines, pins, bumps, spare plan and `clk` insertion delay) with the top laid out again by the flow changes of the run record `runs/013-top-port-budgets-after-1.4.rst`: the partition's budget view now gives each budget at every load and clock edge, the top's constraints are read again after each clock trim, the trim can slow the routed clock as well as speed it, the top's setup repair on global routes adds no buffers, and the trunk to the partitions follows the trim of the top's registers. The partition is release 1.4's layout byte for byte. The figures below come from top flow run 91 (commit 5a4db4e), its project checks and a whole sign-off run of the top with `--record` (`runs/signoff.csv`, commit fef6ffc), and from the release run of candidate fef6ffc by `make release` from a clean checkout beside the locked limits and bench with an empty `build/` (`runs/release-1.4.1/`), which rebuilt run 91's top and release 1.4's partition byte for byte. Both levels give SIGNOFF PASS at the release bars and every project check passes, so release 1.4.1 is signed off. It is a drop-in for release 1.3 in everything but `hclk`, whose arrival at the top's registers comes 4.5, 3.7 and 2.9 ps (SS, TT, FF) later.

Closed:

- The top's side of every partition port is inside its budget (least margin 9.7 ps, `sym_i`; release 1.4: 0.1 ps over), and every hold budget is met (least 11.8 ps).
- Logic power on the workload is 4.629 mW in the partition and 1.348 mW at the top, against the targets of 4.647 and 2.291 mW (release 1.3 4.751 and 2.542): sizing after routing in the partition, and 21 clock gates on the top's idle registers, each module proved equal to release 1.3 at every output (`make gating-proofs`).
- Against release 1.3, neither level's total power, logic power, cells' leakage or cell count is worse: partition 14.89 mW, 28.2 uW, 30,949 cells without spares; top 71.89 mW, 10.7 uW, 19,418 cells without spares (target 19,600).
- Every project check passes on run 91: scan shift of all 18 chains, four-state simulation, clock wiring, skew and slew, the SLVT share, every port and hold budget, flat timing (setup +15.5 ps, hold +7.1 ps) and the floorplan and spare check of both routed levels.
- The drop-in check finds every pin, shape, layer, outline, power pin and bump of both levels equal to release 1.3's, and `clk`'s reference arrival within 0.4 ps in the partition and 0.6 ps at the top at SS, TT and FF.
- Bench, coverage and mutant draws are as good as release 1.3's at both levels (29 of 30 and 20 of 20 at the top, 29 of 30 and 17 of 20 in the partition, 100% lines and branches).

Open:

- `hclk` reaches the top's registers 4.5, 3.7 and 2.9 ps later than on release 1.3 at SS, TT and FF (11.9, 8.2 and 6.7 ps on release 1.4; 2 ps for a drop-in), so the chip's `hclk` tree is to be balanced again; its tree stays as built.
- The partition's leakage is 0.415 mW against 25% below release 1.2.1's 0.467 mW, a project row in `signoff/pending`: its memories leak 0.387 mW of it (DR-38); the cells' own leakage is 28.2 uW.
- The top is not sized after routing, hold buffers are neither taken out nor made smaller beyond what sizing's guard allows in the partition, and the clock tree's buffers are resized only by the arrival and trunk trims.
- The budget view's allowance for the inputs (36 ps) rests on the trunk's spread measured on two layouts; no check measures it on each run (run record 013).
- Of the eight survivors of a second mutant draw (seed 1), two have no test: the LMS walk's end (`lms.sv` line 104) and the bus reset synchronizer's `meta`; `tb/` is locked. Five mutants of the sign-off's draws survive with a stated reason (run records 006 and 009).

| target | specification | measured | where |
|---|---|---|---|
| clock | 941 ps (1.0625 GHz) | partition setup +14.7 ps at SS with OCV, aging derate and uncertainty, hold +5.4 ps at FF; top setup +22.1 ps, hold +6.9 ps; flat setup +15.5 ps, hold +7.1 ps | partition: release 1.4 run; top: whole sign-off run of flow run 91; flat timing check |
| shift mode | 10 ns | setup and hold met at both levels | sign-off slack checks |
| symbols per cycle, lowest channel | 1.0 | 1.0 | bench `workload` |
| sample-in to symbol-out | at most 13 cycles, equal on all channels | 8 cycles, spread 0 | bench `workload` |
| phase loop | at most 13 cycles | 11 cycles | bench `workload` |
| cells | about 30,000 per partition, 12,000 at the top | partition 31,493 placed and routed, 30,949 without its 544 spares (25,655 synthesized); top 20,132, 19,418 without its 714 spares (12,479 synthesized) | flow runs 79 and 91, floorplan check |
| outline | frozen: partition die 10,035 um2, top die 64,594 um2 at most | partition 138.672 by 72.360 um (10,034.3 um2), top 175.392 by 368.280 um (64,593.4 um2) | sign-off goals |
| partition utilization | 52% | 51.2%, 50.5% without spare cells | floorplan check on the routed partition |
| partition aspect | 2 to 1 | 2.000 to 1 (core 136.080 by 68.040 um) | floorplan check |
| channels between partitions | at most 10 um | 8 um | floorplan check |
| SLVT share | at most 25% of cells | partition 3.3%, top 0.7% | SLVT check on the routed levels |
| maximum transition | 80 ps data, 50 ps clock | no pin over at any corner; worst data 76.1 ps (top) and 75.2 ps (partition) at SS; clock pins 41.0 ps (partition) and 49.5 ps (top) | sign-off electrical, clock slew check |
| clock trunk layers | M5-M6 in the partition, M6-M7 at the top | 0.0 um of trunk off its layers (partition 99.6% of 1,691 um on M5-M6, top 98.5% of 2,936 um on M6-M7, the rest pin access) | clock wiring report |
| static IR drop | 0.5% in the partition, 2.0% at the top | partition 0.32%, top 1.36% (flow run 91) | sign-off ir |
| DRC, LVS | clean | clean at both levels (markers of rules that stock blocks also break are not judged; ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins) | sign-off drc and lvs |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 caught | lines and branches 100% at both levels (points excluded with reasons); mutants 29 of 30 and 17 of 20 (partition), 29 of 30 and 20 of 20 (top) | sign-off coverage and mutants |
| power | | partition 14.89 mW (logic 4.63 mW), top 71.89 mW (logic 1.35 mW) on the workload (memories from typical-only views: estimates) | sign-off power |

## Releases

Tags are not carried with the main line, so each release is named here by its commits. A release is built by checking out its candidate commit beside the locked limits, with `build/` empty, and running `make release`. An older release's commit carries its own `tb/`, so beside the bench locked for release 1.3 its `lock` group fails; its layouts, sign-off runs and hand-off set still rebuild from its commit.

| release | candidate commit | release record commit | signed off | verdicts |
|---|---|---|---|---|
| 1.0 | 03b3986 | db68dad | yes | `runs/release-1.0/` |
| 1.1 | 07c740b | 0d43718 | yes | `runs/release-1.1/` |
| 1.2 | 409aad4 | dc86f2c | no: the top's transition misses and the port budget of `cfg_rdata` | `runs/release-1.2/` |
| 1.2.1 | 7be699a | 1f63a46 | yes | `runs/release-1.2.1/` |
| 1.3 | b2e484d | 2988aff | yes | `runs/release-1.3/` |
| 1.4 | 20d203a | 23553b2 | no: the top's side of `sym_i` 0.1 ps over its port budget, and the top's `record` check on its lower power | `runs/release-1.4/` |
| 1.4.1 | fef6ffc | 25c96be | yes | `runs/release-1.4.1/` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, ports and registers, physical plan, design review, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog: `chan/` the partition, `top/` the top, `lib/` the wrappers of memories, clock gates and synchronizers |
| `models/` | simulation models of the SRAM macros with the pins of their LEF |
| `model/` | bit-true reference model and the generator of the vectors in `tests/cases/` |
| `tb/` | self-checking top-level testbench, equal to the locked bench |
| `constraints/` | SDC by level and mode |
| `grade/` | the long-life grade script and its one settings file |
| `flow/` | layout scripts, one for each stage, and the hand-off's |
| `formal/` | the proofs of the mutants argued equivalent and of the top's clock gating, their patches and twins |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and excerpts of the sign-off reports |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

The tools are the installed synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names, the open tools of the machine (OpenROAD, Verilator, KLayout, SymbiYosys with Yosys and Yices, Python 3 with pytest), and the installed `signoff` command, which is the project's sign-off. `build/` holds every result and can be a link to a folder elsewhere.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the grade script's self-test, the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement with the floorplan, spare cell and scan check, the equivalence of the partition's placed netlist with the RTL, the top's synthesis, `signoff run --early` at both levels, the scan shift and four-state simulations with their self-tests, and the self-tests of the port and hold budget check and of the drop-in check.

Other targets: `make place` (both levels through placement), `make signoff` (both levels built to GDS, whole sign-off runs of the partition and then the top, then the project's checks and the floorplan and spare cell check of both routed levels), `make release` (`make signoff` at the sign-off command's release bars, then `make handoff` and `make check-dropin`; every step runs even where one fails, and the target then fails unless only the drop-in check failed, which it reports as not a drop-in), `make handoff` (the hand-off set of both levels in `build/handoff/`, with its manifest) and `make handoff-selftest`, `make checks` (the project's own checks on the latest databases, `make check-port-budgets` among them), `make check-flat-timing-annotation-selftest` (after `make checks`), `make check-floorplan-routed`, `make link-report` and `make cell-account` (reports on a routed level, `ACCOUNT_LEVEL=creq_chan` for the partition), `make power-account POWER_RUN=FOLDER` (the sign-off's per-instance power of a `--only power` run summed by role, drive and flavour, with the clock gates and the registers clocked while their data holds) and `make power-account-selftest`, `make check-dropin` (a hand-off set's pins, outline, power pins, bumps and clock reference arrivals against release 1.3's, `runs/release-1.3/dropin/`) and `make check-dropin-selftest`, `make pictures-final` (pictures of both routed levels), `make mutant-proofs` and `make mutant-proofs-selftest` (the proofs of the mutants argued equivalent and their twins, about 30 minutes), `make gating-proofs` and `make gating-proofs-selftest` (the proofs that each top module with gated registers keeps release 1.3's outputs cycle for cycle, and their twins, each with one enable term missing), `make vectors` (the model's vectors).
