# Flamenco-CREQ

Flamenco-CREQ is the four-channel adaptive equalizer and carrier recovery core of a microwave backhaul QAM demodulator. Each channel takes two complex 10-bit T/2 samples per cycle and delivers one equalized, derotated 12-bit I/Q symbol per cycle at 1.0625 GHz, which is 1.0625 GBd at up to 1024-QAM. A channel holds a T/2-spaced FFE with a decision-directed LMS, a derotator fed by an NCO and a quarter-wave sine table, a fourth-power phase detector on the 12 outermost points, a bounded limiter and a single-pole loop filter. The top shares one lock and limit-estimation engine between the channels and holds a 32-bit AHB-Lite slave. The block is built on ASAP7 at the long-life grade, as four copies of the partition `creq_chan` inside the top `creq_top`, with 14 SRAM macros.

![routed top creq_top of release 1.4](doc/images/creq_top_14.png)

The routed top `creq_top` of release 1.4, top flow run 84 (172.8 by 364.0 um core): the four partitions in one column, the north block with the lock engine and the AHB-Lite slave, and the 23.76 um east channel that carries the `cfg_` and `lck_` buses, drawn by `flow/picture.tcl` on M2 to M7 (`make pictures-final`). Pictures of both levels beside release 1.3's are in the run record `runs/012-release-1.4-power-recovery.rst`.

## Status

Signed off: releases 1.0, 1.1, 1.2.1 and 1.3. Not signed off: releases 1.2 and 1.4. The table of releases below names each one's commits.

**Release 1.4** has release 1.3's function with clock gates on the top's registers that hold their data, and release 1.3's outlines, pins, bumps, spare plan and `clk` insertion delay (physical plan, *Power recovery in release 1.4*; run record `runs/012-release-1.4-power-recovery.rst`; integration notes, *Release 1.4*). The figures below come from the release run of candidate 20d203a (partition flow run 79, top flow run 84), built by `make release` from a clean checkout beside the locked limits and bench with an empty `build/` (`runs/release-1.4/`). The partition gives SIGNOFF PASS at the release bars. The top passes every sign-off check but `record`, because its power on the workload (72.04 mW) lies 2.1% under the figure recorded for release 1.3 in `runs/signoff.csv`; a whole run of the top with `--record` renews it and was not made (a `--only power` run counts the partitions at no power, so its figure can't stand for the whole run's). The project's check of the top's port budgets fails on one group: the top's side of `sym_i` takes 575.1 ps against its budget of 575 ps (`u_chan2/sym_i[3]`). Release 1.4 is therefore not signed off, and release 1.3 stays the release to integrate. It is a drop-in for release 1.3 in everything but `hclk`, whose arrival at the top's registers comes 11.9, 8.2 and 6.7 ps (SS, TT, FF) later.

Closed:

- Logic power on the workload is 4.629 mW in the partition and 1.495 mW at the top, against the targets of 4.647 and 2.291 mW (release 1.3 4.751 and 2.542): sizing after routing in the partition, and 21 clock gates on the top's idle registers, each module proved equal to release 1.3 at every output (`make gating-proofs`).
- Against release 1.3, neither level's total power, logic power, cells' leakage or cell count is worse: partition 14.89 mW, 28.2 uW, 30,949 cells without spares; top 72.04 mW, 12.7 uW, 19,460 cells without spares (target 19,600).
- Every other project check passes on the release's layouts: scan shift of all 18 chains, four-state simulation, clock wiring, skew and slew, the SLVT share, every hold budget and every other port budget, flat timing (setup +15.5 ps, hold +7.6 ps) and the floorplan and spare check of both routed levels (the partition's utilization 51.2%, 50.5% without spares, both now held within 0.02 of 52%).
- The drop-in check finds every pin, shape, layer, outline, power pin and bump of both levels equal to release 1.3's, and `clk`'s reference arrival within 0.4 ps in the partition and 0.8 ps at the top at SS, TT and FF.
- Bench, coverage and mutant draws are as good as release 1.3's at both levels (29 of 30 and 20 of 20 at the top, 29 of 30 and 17 of 20 in the partition, 100% lines and branches).

Open:

- The top's side of `sym_i` is 0.1 ps over its budget, with `sym_q` at 2.9 ps and `cfg_rdata` at 4.1 ps of margin (11.9 ps was the least on release 1.3); a project row in `signoff/pending`.
- `hclk` reaches the top's registers 11.9, 8.2 and 6.7 ps later than on release 1.3 (2 ps for a drop-in). Flavour steps on its tree moved SS three times as far as FF and left it 2.3 ps off at FF (top flow run 80), so its tree stays as built.
- The partition's leakage is 0.415 mW against 25% below release 1.2.1's 0.467 mW, a project row in `signoff/pending`: its memories leak 0.387 mW of it (DR-38); the cells' own leakage is 28.2 uW.
- The top is not sized after routing, hold buffers are neither taken out nor made smaller beyond what sizing's guard allows in the partition, and the clock tree's buffers are not resized.
- Of the eight survivors of a second mutant draw (seed 1), two have no test: the LMS walk's end (`lms.sv` line 104) and the bus reset synchronizer's `meta`; `tb/` is locked. Five mutants of the sign-off's draws survive with a stated reason (run records 006 and 009).

| target | specification | measured | where |
|---|---|---|---|
| clock | 941 ps (1.0625 GHz) | partition setup +14.7 ps at SS with OCV, aging derate and uncertainty, hold +5.4 ps at FF; top setup +26.1 ps, hold +7.1 ps; flat setup +15.5 ps, hold +7.6 ps | release 1.4 run; flat timing check |
| shift mode | 10 ns | setup and hold met at both levels | sign-off slack checks |
| symbols per cycle, lowest channel | 1.0 | 1.0 | bench `workload` |
| sample-in to symbol-out | at most 13 cycles, equal on all channels | 8 cycles, spread 0 | bench `workload` |
| phase loop | at most 13 cycles | 11 cycles | bench `workload` |
| cells | about 30,000 per partition, 12,000 at the top | partition 31,493 placed and routed, 30,949 without its 544 spares (25,655 synthesized); top 20,174, 19,460 without its 714 spares (12,479 synthesized) | flow runs 79 and 84, floorplan check |
| outline | frozen: partition die 10,035 um2, top die 64,594 um2 at most | partition 138.672 by 72.360 um (10,034.3 um2), top 175.392 by 368.280 um (64,593.4 um2) | sign-off goals |
| partition utilization | 52% | 51.2%, 50.5% without spare cells | floorplan check on the routed partition |
| partition aspect | 2 to 1 | 2.000 to 1 (core 136.080 by 68.040 um) | floorplan check |
| channels between partitions | at most 10 um | 8 um | floorplan check |
| SLVT share | at most 25% of cells | partition 3.3%, top 1.2% | SLVT check on the routed levels |
| maximum transition | 80 ps data, 50 ps clock | no pin over at any corner; worst data 75.6 ps (top) and 75.2 ps (partition) at SS; clock pins 41.0 ps (partition) and 48.5 ps (top) | sign-off electrical, clock slew check |
| clock trunk layers | M5-M6 in the partition, M6-M7 at the top | 0.0 um of trunk off its layers (partition 99.6% of 1,691 um on M5-M6, top 98.2% of 2,836 um on M6-M7, the rest pin access) | clock wiring report |
| static IR drop | 0.5% in the partition, 2.0% at the top | partition 0.32%, top 1.36% | sign-off ir |
| DRC, LVS | clean | clean at both levels (markers of rules that stock blocks also break are not judged; ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins) | sign-off drc and lvs |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 caught | lines and branches 100% at both levels (points excluded with reasons); mutants 29 of 30 and 17 of 20 (partition), 29 of 30 and 20 of 20 (top) | sign-off coverage and mutants |
| power | | partition 14.89 mW (logic 4.63 mW), top 72.04 mW (logic 1.50 mW) on the workload (memories from typical-only views: estimates) | sign-off power |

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
