# Flamenco-CREQ

Flamenco-CREQ is the four-channel adaptive equalizer and carrier recovery core of a microwave backhaul QAM demodulator. Each channel takes two complex 10-bit T/2 samples per cycle and delivers one equalized, derotated 12-bit I/Q symbol per cycle at 1.0625 GHz, which is 1.0625 GBd at up to 1024-QAM. A channel holds a T/2-spaced FFE with a decision-directed LMS, a derotator fed by an NCO and a quarter-wave sine table, a fourth-power phase detector on the 12 outermost points, a bounded limiter and a single-pole loop filter. The top shares one lock and limit-estimation engine between the channels and holds a 32-bit AHB-Lite slave. The block is built on ASAP7 at the long-life grade, as four copies of the partition `creq_chan` inside the top `creq_top`, with 14 SRAM macros.

![routed top creq_top of release 1.3](doc/images/creq_top_13.png)

The routed top `creq_top` of release 1.3, top flow run 76 (172.8 by 364.0 um core): the four partitions in one column, the north block with the lock engine and the AHB-Lite slave, and the 23.76 um east channel that carries the `cfg_` and `lck_` buses, drawn by `flow/picture.tcl` on M2 to M7 (`make pictures-final`). Pictures of both levels beside release 1.2.1's are in the run record `runs/011-release-1.3-area-and-power-recovery.rst`.

## Status

Signed off: releases 1.0, 1.1, 1.2.1 and 1.3. Not signed off: release 1.2. The table of releases below names each one's commits.

**Release 1.3** has release 1.2.1's function (`CONFIG.REVISION` 1) and its locked bench, and places and routes both levels anew to give back area and power (physical plan, *Recovery in release 1.3*; run record `runs/011-release-1.3-area-and-power-recovery.rst`; integration notes, *Release 1.3*). The figures below come from the layouts of commit b3c6f84 (partition and top flow run 76), signed off in the partition's whole run 15 and the top's whole run 7, both SIGNOFF PASS, recorded in `runs/signoff.csv`. The release candidate, commit b2e484d, was built from a clean checkout beside the locked limits and bench with an empty `build/` by `make release` in 48 minutes: both levels SIGNOFF PASS at the release bars, every project check passes, the layouts are byte for byte the working ones, and the hand-off set holds 48 files (`runs/release-1.3/`). Four recovery targets are missed and stand as project rows in `signoff/pending`; they are not requirements of the specification and do not make the release unsigned.

Closed:

- `rtl/` carries the `START_FAIL` change, `tb/` and the vectors equal the locked bench, and both levels' bench runs release 1.2.1's run list; the all-layer change's flow left the main line.
- Both levels give SIGNOFF PASS, and every project check passes: scan shift of all 18 chains, four-state simulation, clock wiring, skew and slew, the SLVT share, every port and hold budget, flat timing (+16.9 ps setup, +7.6 ps hold) and the floorplan and spare check of both routed levels.
- Recovery met: the partition's cells (30,949 without spares against 31,600) and the samples' hold buffers (99 a copy against 130), the top's east channel (23.76 um, die 64,593.4 um2), the top's leakage (-25.0%), and the partition's utilization (52.1%, 51.4% without spares).
- The spare plan for a new base is built at both levels, 544 spares in the partition and 714 at the top, and the floorplan check holds its pitch and reach.
- The five mutants that release 1.2.1 argued equivalent in writing are proved equivalent by SymbiYosys, each with a twin that fails (`make mutant-proofs`).
- The top's hold at FF is +9.6 ps (+4.7 ps on release 1.2.1).

Open (project rows in `signoff/pending`):

- The top has 19,680 cells without spares against the recovery target of 19,600.
- Logic power on the workload is 4.751 mW in the partition (-2.9%) and 2.542 mW at the top (+5.4%), against 5% below release 1.2.1's; the larger scan flops and the spare field's flops draw more sequential power than the fewer buffers save.
- The partition's leakage is 0.415 mW (-11.1%) against 25% below; its memories leak 0.387 mW of it.
- Of the eight survivors of a second mutant draw (seed 1), two have no test: the LMS walk's end (`lms.sv` line 104) and the bus reset synchronizer's `meta`; `tb/` is locked for this release. Five mutants of the sign-off's draws survive with a stated reason (run records 006 and 009).

| target | specification | measured | where |
|---|---|---|---|
| clock | 941 ps (1.0625 GHz) | partition setup +15.5 ps at SS with OCV, aging derate and uncertainty, hold +5.4 ps at FF; top setup +26.2 ps, hold +9.6 ps; flat setup +16.9 ps, hold +7.6 ps | whole sign-off runs 15 and 7; flat timing check |
| shift mode | 10 ns | setup and hold met at both levels | sign-off slack checks |
| symbols per cycle, lowest channel | 1.0 | 1.0 | bench `workload` |
| sample-in to symbol-out | at most 13 cycles, equal on all channels | 8 cycles, spread 0 | bench `workload` |
| phase loop | at most 13 cycles | 11 cycles | bench `workload` |
| cells | about 30,000 per partition, 12,000 at the top | partition 31,493 placed and routed, 30,949 without its 544 spares (25,655 synthesized); top 20,394, 19,680 without its 714 spares (12,684 synthesized) | flow run 76, floorplan check |
| outline | frozen: partition die 10,035 um2, top die 66,980 um2 at most | partition 138.672 by 72.360 um (10,034.3 um2), top 175.392 by 368.280 um (64,593.4 um2) | sign-off goals |
| partition utilization | 52% | 52.1%, 51.4% without spare cells | floorplan check on the routed partition |
| partition aspect | 2 to 1 | 2.000 to 1 (core 136.080 by 68.040 um) | floorplan check |
| channels between partitions | at most 10 um | 8 um | floorplan check |
| SLVT share | at most 25% of cells | partition 3.3%, top 1.3% | SLVT check on the routed levels |
| maximum transition | 80 ps data, 50 ps clock | no pin over at any corner; worst data 77.6 ps (top) and 72.5 ps (partition) at SS; clock pins 40.9 ps (partition) and 46.0 ps (top) | sign-off electrical, clock slew check |
| clock trunk layers | M5-M6 in the partition, M6-M7 at the top | 0.0 um of trunk off its layers (partition 99.6% of 1,691 um on M5-M6, top 98.7% of 2,274 um on M6-M7, the rest pin access) | clock wiring report |
| static IR drop | 0.5% in the partition, 2.0% at the top | partition 0.32%, top 1.38% | sign-off ir |
| DRC, LVS | clean | clean at both levels (markers of rules that stock blocks also break are not judged; ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins) | sign-off drc and lvs |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 caught | lines and branches 100% at both levels (points excluded with reasons); mutants 29 of 30 and 17 of 20 (partition), 29 of 30 and 20 of 20 (top) | sign-off coverage and mutants |
| power | | partition 15.02 mW (logic 4.75 mW), top 73.57 mW (logic 2.54 mW) on the workload (memories from typical-only views: estimates) | sign-off power |

## Releases

Tags are not carried with the main line, so each release is named here by its commits. A release is built by checking out its candidate commit beside the locked limits, with `build/` empty, and running `make release`. An older release's commit carries its own `tb/`, so beside the bench locked for release 1.3 its `lock` group fails; its layouts, sign-off runs and hand-off set still rebuild from its commit.

| release | candidate commit | release record commit | signed off | verdicts |
|---|---|---|---|---|
| 1.0 | 03b3986 | db68dad | yes | `runs/release-1.0/` |
| 1.1 | 07c740b | 0d43718 | yes | `runs/release-1.1/` |
| 1.2 | 409aad4 | dc86f2c | no: the top's transition misses and the port budget of `cfg_rdata` | `runs/release-1.2/` |
| 1.2.1 | 7be699a | 1f63a46 | yes | `runs/release-1.2.1/` |
| 1.3 | b2e484d | 2988aff | yes | `runs/release-1.3/` |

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

It runs the grade script's self-test, the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement with the floorplan, spare cell and scan check, the equivalence of the partition's placed netlist with the RTL, the top's synthesis, `signoff run --early` at both levels, the scan shift and four-state simulations with their self-tests, and the self-test of the port and hold budget check.

Other targets: `make place` (both levels through placement), `make signoff` (both levels built to GDS, whole sign-off runs of the partition and then the top, then the project's checks and the floorplan and spare cell check of both routed levels), `make release` (`make signoff` at the sign-off command's release bars, then `make handoff`; every step runs even where one fails, and the target then fails), `make handoff` (the hand-off set of both levels in `build/handoff/`, with its manifest) and `make handoff-selftest`, `make checks` (the project's own checks on the latest databases, `make check-port-budgets` among them), `make check-flat-timing-annotation-selftest` (after `make checks`), `make check-floorplan-routed`, `make link-report` and `make cell-account` (reports on a routed level, `ACCOUNT_LEVEL=creq_chan` for the partition), `make pictures-final` (pictures of both routed levels), `make mutant-proofs` and `make mutant-proofs-selftest` (the proofs of the mutants argued equivalent and their twins, about 30 minutes), `make gating-proofs` and `make gating-proofs-selftest` (the proofs that each top module with gated registers keeps release 1.3's outputs cycle for cycle, and their twins, each with one enable term missing), `make vectors` (the model's vectors).
