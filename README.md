# Flamenco-CREQ

Flamenco-CREQ is the four-channel adaptive equalizer and carrier recovery core of a microwave backhaul QAM demodulator. Each channel takes two complex 10-bit T/2 samples per cycle and delivers one equalized, derotated 12-bit I/Q symbol per cycle at 1.0625 GHz, which is 1.0625 GBd at up to 1024-QAM. A channel holds a T/2-spaced FFE with a decision-directed LMS, a derotator fed by an NCO and a quarter-wave sine table, a fourth-power phase detector on the 12 outermost points, a bounded limiter and a single-pole loop filter. The top shares one lock and limit-estimation engine between the channels and holds a 32-bit AHB-Lite slave. The block is built on ASAP7 at the long-life grade, as four copies of the partition `creq_chan` inside the top `creq_top`, with 14 SRAM macros.

![routed top creq_top of release 1.6](doc/images/creq_top_16.png)

The routed top `creq_top` of release 1.6, top flow run 105 (172.8 by 364.0 um core): the four partitions in one column, the north block with the lock engine and the AHB-Lite slave, and the 23.76 um east channel that carries the `cfg_` and `lck_` buses, drawn by `flow/picture.tcl` on M2 to M7 (`make pictures-final`). The routed partition of the same release is `doc/images/creq_chan_16.png`.

## Status

Signed off: releases 1.0, 1.1, 1.2.1, 1.3, 1.4.1, 1.5 and 1.6. Not signed off: releases 1.2 and 1.4. Release 1.6 is the release to integrate. The table of releases below names each one's commits.

**Release 1.6** mends three faults of release 1.5 found with legal input (run record `runs/015-release-1.6-power-following-acquisition.rst`). In acquisition the detector chose its rings by `|z|^2` against fixed thresholds, so with the front end's level 2% off, or an LMS that moved the gain, 1024-QAM raised `LOCK` off the carrier with 0.2% to 1.5% of the symbols right; the thresholds now follow an estimate of the symbols' mean power (specification, *Acquisition mode*). At 16-QAM the acquisition mode pulled in 2.6 times slower than release 1.4.1, so `LOCK` rose while the loop still pulled in and the first retune fell short by 17%; a corner there now takes three times its constant. The engine's retune averaged the pull-in, which became a lasting frequency error that the engaged detector can't hold at 1024-QAM, so channels left adaptive lock two to four times in 300,000 cycles; it now averages the last 25 of the 50 stable means. `hclk` and `clk` are brought back to release 1.3's arrivals at the top (the root of `hclk` beside its port, both trimmed, and `clk`'s tree waiting at its port). The figures below come from partition flow run 104 and top flow run 105 (commit abedb41), their project checks and whole sign-off runs of both levels with `--record` (`runs/signoff.csv`), which gave SIGNOFF PASS at both levels. The release run of candidate d82a8db, `make release` from a clean checkout beside the locked limits with an empty `build/` (`runs/release-1.6/`, 59 minutes), rebuilt both layouts byte for byte (the hand-off manifest equals that of runs 104 and 105); both levels give SIGNOFF PASS at the release bars and every project check passes, so release 1.6 is signed off. The top's pins, outline and bumps are release 1.3's, and `clk` and `hclk` reach the top's reference registers within 1.0 and 0.6 ps of release 1.3's arrivals at SS, TT and FF (`make check-dropin` on the hand-off set of runs 104 and 105), so release 1.6 is a drop-in for both clocks; inside the block the partition's `clk` arrives 12.0 ps earlier at SS and 230 of its pin shapes moved, which the top takes up. Release 1.6 needs no ECO or metal-change script: both layouts come from the flow.

Closed:

- Acquisition off the nominal gain, 16-QAM pull-in and the retune: the bench's `level_1024`, `offset_16`, `echo_retune` and `churn_1024` each fail on release 1.5's RTL and pass; every existing run still passes, with `search_window`, `retune` and `lock` holding the 25-mean average and `rings` the power-following limits.
- `CH_NTH` outside adaptive lock and the offset that each order pulls in are given in the specification (*Engine details*, *Fourth-power phase detector*).
- Four statements of the documents found false of release 1.6 with legal input are mended, with no change to the RTL (run record 015, *After the release*): the integration notes' boot sequence gives the gain that the taps must make good at each order, `LOCK` can rise while the loop still pulls in, mostly with few valid pairs, the specification gives what fewer valid pairs do to the offsets pulled in and locked, and the partition's `rst_n` is held low for at least two edges (interface specification).
- The lock link at the partition's pins: the partition's bench has run `lck_link`, which judges `lck_valid`, `lck_mean` and `lck_sat` on every edge after reset, through steps, the hold and `lck_ack`, and across a reset while a mean is held; a mean accumulator whose reset sets `lck_valid` fails it and `rdata_reset`, where it had passed every test. The top's ports can't show that fault, since the engine takes and drops the mean within a few cycles of reset (run record 015, *The lock link at the partition's pins*; `make bench` on commit 9d59622).
- Every project check passes on runs 104 and 105: scan shift of the hand-off netlists through all 18 chains (598, 599, 598 and 599 flops in each partition's chains, 2,659 and 147 in the top's, 12,382 in all), four-state simulation, the partition's bench, clock wiring, skew and slew, the SLVT share, every port and hold budget (least 19.4 ps in the partition's `cfg_rdata` and 0.6 ps on the top's side of `lck_mean`), flat timing (setup +8.0 ps, hold +7.5 ps) and the floorplan and spare check of both routed levels.
- Logic power on the workload is 4.624 mW in the partition and 1.522 mW at the top, against the targets of 4.647 and 2.291 mW, and the top has 19,550 cells without spares (target 19,600).
- Bench, coverage and mutant draws: 100% of lines and branches at both levels; mutants 29 of 30 and 17 of 20 in the partition, 29 of 30 and 20 of 20 at the top.

Open:

- `fast_lms` fails and stands outside the sign-off bench (`make bench-misses`): at 1024-QAM with `MU.SHIFT` 10 from the enable and a start 0.005 rad from the unstable phase, the LMS takes the main tap 7% low before the loop finds the carrier, and with the carrier found the symbols stay about 18% right. Holding the LMS while the engine searches would mend it; the integration notes keep `MU.SHIFT` at 12 until `LOCK` (design review DR-61).
- The power estimate counts every valid symbol, so idle symbols or pilots marked valid move the limits (one valid zero symbol in ten left 82% of 1024-QAM decisions right in the model); the integration notes require data symbols only, and no register reads, loads or holds the estimate (DR-60).
- With half the pairs valid or fewer the last 25 means can still hold the tail of a pull-in, and a channel then leaves adaptive lock once and locks again on its carrier; at full rate each 1024-QAM channel of `churn_1024` left it once in 300,000 cycles, which is the run's bound (DR-65). With a carrier offset of 3,000 to 10,000 units a cycle each channel leaves it two or three times in 300,000 cycles, since the retune loads whole dL (256 units a cycle at `LOOP.GAIN` 8) and the engaged detector holds about 1 dL. No bench run has such an offset in adaptive lock at 1024-QAM. No bench run checks a window of symbols in adaptive lock at 16-QAM with a carrier offset.
- The partition's leakage is 0.416 mW against 25% below release 1.2.1's 0.467 mW, a project row in `signoff/pending`: its memories leak 0.387 mW of it (DR-38); the cells' own leakage is 29.5 uW.
- The top's side of `lck_mean` keeps 0.6 ps of its port budget (8.1 ps least on release 1.5).
- The top is not sized after routing, hold buffers are neither taken out nor made smaller beyond what sizing's guard allows in the partition, and the clock tree's buffers are resized only by the arrival and trunk trims.
- The budget view's allowance for the inputs (36 ps) rests on the trunk's spread measured on two layouts; no check measures it on each run (run record 013).
- Of the eight survivors of an earlier second mutant draw (seed 1), two have no test: the LMS walk's end (`lms.sv` line 104) and the bus reset synchronizer's `meta`. A bench trial on release 1.5's RTL, not kept, showed that the walk's end can't be seen at the top: the history words that the walk writes are overwritten by traffic before any tap update reads them, and a channel's shorter walk is hidden behind the other channels' `READY`; only the partition's own pins can show it, by the cycle of the first `cfg_ack` after reset, which no test checks yet. The five survivors of the sign-off's draws (partition 12, 97, 98 and 105, top 23) are those of earlier releases and stand with the reasons of run record 006.

| target | specification | measured | where |
|---|---|---|---|
| clock | 941 ps (1.0625 GHz) | partition setup +22.8 ps at SS with OCV, aging derate and uncertainty, hold +7.4 ps at FF; top setup +22.5 ps, hold +8.9 ps; flat setup +8.0 ps, hold +7.5 ps | whole sign-off runs of partition flow run 104 and top flow run 105; flat timing check |
| shift mode | 10 ns | setup and hold met at both levels | sign-off slack checks |
| symbols per cycle, lowest channel | 1.0 | 1.0 | bench `workload` |
| sample-in to symbol-out | at most 13 cycles, equal on all channels | 8 cycles, spread 0 | bench `workload` |
| phase loop | at most 13 cycles | 11 cycles | bench `workload` |
| cells | about 30,000 per partition, 12,000 at the top | partition 32,600 placed and routed, 32,056 without its 544 spares (26,890 synthesized); top 20,264, 19,550 without its 714 spares (12,508 synthesized) | flow runs 104 and 105, floorplan check |
| outline | frozen: partition die 10,035 um2, top die 64,594 um2 at most | partition 138.672 by 72.360 um (10,034.3 um2), top 175.392 by 368.280 um (64,593.4 um2) | sign-off goals |
| partition utilization | 52% | 52.1%, 51.3% without spare cells | floorplan check on the routed partition |
| partition aspect | 2 to 1 | 2.000 to 1 (core 136.080 by 68.040 um) | floorplan check |
| channels between partitions | at most 10 um | 8 um | floorplan check |
| SLVT share | at most 25% of cells | partition 3.2%, top 0.8% | SLVT check on the routed levels |
| maximum transition | 80 ps data, 50 ps clock | no pin over at any corner; clock pins 41.7 ps (partition) and 49.3 ps (top) | sign-off electrical, clock slew check |
| clock trunk layers | M5-M6 in the partition, M6-M7 at the top | 0.0 um of trunk off its layers (partition 99.5% of 1,758 um on M5-M6, top 98.7% of 2,901 um on M6-M7, the rest pin access) | clock wiring report |
| static IR drop | 0.5% in the partition, 2.0% at the top | partition 0.32%, top 1.36% (flow runs 104 and 105) | sign-off ir |
| DRC, LVS | clean | clean at both levels (markers of rules that stock blocks also break are not judged; ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins) | sign-off drc and lvs |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 caught | lines and branches 100% at both levels (points excluded with reasons); mutants 29 of 30 and 17 of 20 (partition), 29 of 30 and 20 of 20 (top) | sign-off coverage and mutants |
| power | | partition 14.89 mW (logic 4.62 mW), top 72.05 mW (logic 1.52 mW) on the workload (memories from typical-only views: estimates) | sign-off power |

## Releases

Tags are not carried with the main line, so each release is named here by its commits. A release is built by checking out its candidate commit beside the locked limits, with `build/` empty, and running `make release`. Releases 1.3 to 1.4.1 were signed off beside the bench locked for release 1.3, which an older release's commit does not carry, so its `lock` group failed beside that bench; the locked set now holds the limits alone, and the bench is the project's own. Each release's layouts, sign-off runs and hand-off set rebuild from its commit.

| release | candidate commit | release record commit | signed off | verdicts |
|---|---|---|---|---|
| 1.0 | 03b3986 | db68dad | yes | `runs/release-1.0/` |
| 1.1 | 07c740b | 0d43718 | yes | `runs/release-1.1/` |
| 1.2 | 409aad4 | dc86f2c | no: the top's transition misses and the port budget of `cfg_rdata` | `runs/release-1.2/` |
| 1.2.1 | 7be699a | 1f63a46 | yes | `runs/release-1.2.1/` |
| 1.3 | b2e484d | 2988aff | yes | `runs/release-1.3/` |
| 1.4 | 20d203a | 23553b2 | no: the top's side of `sym_i` 0.1 ps over its port budget, and the top's `record` check on its lower power | `runs/release-1.4/` |
| 1.4.1 | fef6ffc | 25c96be | yes | `runs/release-1.4.1/` |
| 1.5 | ef65c4a | ccf1fe1 | yes | `runs/release-1.5/` |
| 1.6 | d82a8db | this commit's | yes | `runs/release-1.6/` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, ports and registers, physical plan, design review, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog: `chan/` the partition, `top/` the top, `lib/` the wrappers of memories, clock gates and synchronizers |
| `models/` | simulation models of the SRAM macros with the pins of their LEF |
| `model/` | bit-true reference model and the generator of the vectors in `tests/cases/` |
| `tb/` | self-checking top-level testbench, and the partition's own bench for what the top's ports can't show |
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

It runs the grade script's self-test, the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement with the floorplan, spare cell and scan check, the equivalence of the partition's placed netlist with the RTL, the top's synthesis, `signoff run --early` at both levels, the scan shift of the placed partition, the four-state simulation and the partition's own bench (`tb/creq_chan_tb.sv`, for a read cut by reset and the lock link) with their self-tests, and the self-tests of the port and hold budget check and of the drop-in check.

Other targets: `make place` (both levels through placement), `make signoff` (both levels built to GDS, whole sign-off runs of the partition and then the top, then the project's checks and the floorplan and spare cell check of both routed levels), `make release` (`make signoff` at the sign-off command's release bars, then `make handoff` and `make check-dropin`; every step runs even where one fails, and the target then fails unless only the drop-in check failed, which it reports as not a drop-in), `make handoff` (the hand-off set of both levels in `build/handoff/`, with its manifest) and `make handoff-selftest`, `make checks` (the project's own checks on the latest databases, among them the scan shift of both levels' hand-off netlists with the chain order of their final layouts, the partition's bench and `make check-port-budgets`), `make check-flat-timing-annotation-selftest` (after `make checks`), `make check-floorplan-routed`, `make link-report` and `make cell-account` (reports on a routed level, `ACCOUNT_LEVEL=creq_chan` for the partition), `make power-account POWER_RUN=FOLDER` (the sign-off's per-instance power of a `--only power` run summed by role, drive and flavour, with the clock gates and the registers clocked while their data holds) and `make power-account-selftest`, `make check-dropin` (a hand-off set's pins, outline, power pins, bumps and clock reference arrivals against release 1.3's, `runs/release-1.3/dropin/`) and `make check-dropin-selftest`, `make pictures-final` (pictures of both routed levels), `make mutant-proofs` and `make mutant-proofs-selftest` (the proofs of the mutants argued equivalent and their twins, about 30 minutes), `make gating-proofs` and `make gating-proofs-selftest` (the proofs that each top module with gated registers keeps release 1.3's outputs cycle for cycle, and their twins, each with one enable term missing), `make vectors` (the model's vectors), `make bench-misses` (the bench runs that stand as listed misses, outside the sign-off bench; it fails while one does).
