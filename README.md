# Flamenco-CREQ

Flamenco-CREQ is the four-channel adaptive equalizer and carrier recovery core of a microwave backhaul QAM demodulator. Each channel takes two complex 10-bit T/2 samples per cycle and delivers one equalized, derotated 12-bit I/Q symbol per cycle at 1.0625 GHz, which is 1.0625 GBd at up to 1024-QAM. A channel holds a T/2-spaced FFE with a decision-directed LMS, a derotator fed by an NCO and a quarter-wave sine table, a fourth-power phase detector on the 12 outermost points, a bounded limiter and a single-pole loop filter. The top shares one lock and limit-estimation engine between the channels and holds a 32-bit AHB-Lite slave. The block is built on ASAP7 at the long-life grade, as four copies of the partition `creq_chan` inside the top `creq_top`, with 14 SRAM macros.

![routed top creq_top of release 1.5](doc/images/creq_top_15.png)

The routed top `creq_top` of release 1.5, top flow run 96 (172.8 by 364.0 um core): the four partitions in one column, the north block with the lock engine and the AHB-Lite slave, and the 23.76 um east channel that carries the `cfg_` and `lck_` buses, drawn by `flow/picture.tcl` on M2 to M7 (`make pictures-final`). The routed partition of the same release is `doc/images/creq_chan_15.png`.

## Status

Signed off: releases 1.0, 1.1, 1.2.1, 1.3, 1.4.1 and 1.5. Not signed off: releases 1.2 and 1.4. Release 1.5 is the release to integrate. The table of releases below names each one's commits.

**Release 1.5** mends two faults of release 1.4.1's RTL (run record `runs/014-release-1.5-carrier-recovery.rst`). The phase detector took each symbol's constant from the slicer's decision, so once a turned constellation was decided wrong it had stable zeros off the carrier, and the engine declared lock there (16-QAM from 0.45 rad settled at -0.044 rad, 0.49 rad off the carrier, with 26% of symbols right; 1024-QAM from 0.12 rad never moved). It now acquires by the symbols' magnitude while the engine's limits are released and takes the decided point only in adaptive lock (specification, *Fourth-power phase detector*). `cfg_rdata` now has the partition's reset. Both levels are laid out again from that RTL with the same floorplan; the top's clock estimate on global routes is aimed 6.5 and 3.4 ps late (SS, FF). The figures below come from partition flow run 94 (commit b40b59f) and top flow run 96 (commit 3bef6e9), which the flow rebuilt byte for byte at cf47e4f from an empty `build/`, their project checks, and whole sign-off runs of both levels with `--record` (`runs/signoff.csv`): the partition's gave SIGNOFF PASS, and the top's passed every check but `gatesim`, whose netlist runs read the bench while it was being written and which passed alone on the final bench (run record 014). The release run of candidate ef65c4a, `make release` from a clean checkout beside the locked limits with an empty `build/` (`runs/release-1.5/`, 46 minutes), rebuilt both layouts byte for byte (the hand-off manifest equals that of runs 94 and 96); both levels give SIGNOFF PASS at the release bars and every project check passes, so release 1.5 is signed off. The top's pins, outline and bumps are release 1.3's and its `clk` arrives within 1.8 ps, but `hclk` arrives 13.1, 9.3 and 7.2 ps later (SS, TT, FF), so it is not a drop-in for `hclk`. Release 1.5 needs no ECO or metal-change script: both layouts come from the flow.

Closed:

- A channel reaches its carrier from any starting phase at every order: the bench's `pull_in` (loop alone, 16-QAM from 0.05 to 0.70 rad and 1024-QAM from 0.02 to 0.55 rad), `lock_offset` (boot with the engine at 16-QAM, 20,000 units a cycle of carrier offset) and `lock_1024` (boot at 1024-QAM) each fail on release 1.4.1's RTL and pass, and `LOCK` rises only with the symbols decided right. `cfg_rdata` is 0 outside an acknowledge when a read is cut by reset (`make check-partition-bench`, which fails on release 1.4.1's RTL).
- The scan shift check shifts the hand-off set's netlists, `creq_top.v` with `creq_chan.v` in each partition, through all 18 chains with the chain order of the final layouts (591, 591, 591 and 592 flops in each partition's chains, 2,668 and 147 in the top's, 12,275 in all), in `make checks`, `make signoff` and `make release`; CI shifts the placed partition.
- Every project check passes on runs 94 and 96: scan shift, four-state simulation, the partition's bench, clock wiring, skew and slew, the SLVT share, every port and hold budget (least 5.4 ps in the partition's `smp_i0` and 8.1 ps on the top's side of `sym_q`), flat timing (setup +7.4 ps, hold +6.9 ps) and the floorplan and spare check of both routed levels.
- Logic power on the workload is 4.587 mW in the partition and 1.395 mW at the top, against the targets of 4.647 and 2.291 mW, and the top has 19,338 cells without spares (target 19,600).
- Bench, coverage and mutant draws: 100% of lines and branches at both levels; mutants 29 of 30 and 17 of 20 in the partition, 29 of 30 and 20 of 20 at the top, the two survivors of the new detector caught by the `rings` and `engaged` runs.

Open:

- Acquisition needs the equalizer's gain within about 1.6% at 1024-QAM, and the LMS, which the boot sequence starts with the loop, moves it. At the reset `MU.SHIFT` of 12 the loop reaches the carrier first, and 1024-QAM recovers carrier offsets up to 12,000 units a cycle; with a faster LMS or a larger offset the engine can lock on a silent detector or a false point (design review DR-53, model runs in run record 014). The integration notes' boot sequence keeps `MU.SHIFT` at 12 until `LOCK`, or `ADAPT` clear where the offset may be larger; thresholds that follow the measured power of the symbols are not built.
- In adaptive lock a channel at 1024-QAM leaves for search and locks again on its carrier two to five times in 300,000 cycles in the model, every symbol staying right, and in the bench a 16-QAM channel with a carrier offset left adaptive lock within about 4,000 cycles: the retune's whole-dL residue is more than the engaged detector can hold inside `Nth` of 64, so the limiter saturates for a whole step. No bench run checks a window of symbols in adaptive lock.
- `hclk` reaches the top's registers 13.1, 9.3 and 7.2 ps later than on release 1.3 at SS, TT and FF (4.5, 3.7 and 2.9 ps on release 1.4.1; 2 ps for a drop-in), so the chip's `hclk` tree is to be balanced again; its tree stays as built. Inside the block the partition's `clk` arrives 18.8 ps earlier at SS and 226 of its 242 pin shapes moved along their edges (`runs/release-1.5/dropin.txt`); the top's tree and routes absorb both, and the top's pins, outline and bumps are unchanged.
- The partition's leakage is 0.415 mW against 25% below release 1.2.1's 0.467 mW, a project row in `signoff/pending`: its memories leak 0.387 mW of it (DR-38); the cells' own leakage is 28.5 uW.
- The top is not sized after routing, hold buffers are neither taken out nor made smaller beyond what sizing's guard allows in the partition, and the clock tree's buffers are resized only by the arrival and trunk trims.
- The budget view's allowance for the inputs (36 ps) rests on the trunk's spread measured on two layouts; no check measures it on each run (run record 013).
- Of the eight survivors of an earlier second mutant draw (seed 1), two have no test: the LMS walk's end (`lms.sv` line 104) and the bus reset synchronizer's `meta`. A bench trial on release 1.5's RTL, not kept, adapted every channel at `MU.SHIFT` 1 from the first pair after `rst_n`, twice, after two different histories: the taps came out equal with the walk ended after 56 words and after 32 words with nonzero data, so the history words that the walk writes are overwritten by traffic before any tap update reads them, and a channel's shorter walk is hidden at the top behind the other channels' `READY`; only the partition's own pins can show that mutant, by the cycle of the first `cfg_ack` after reset, which no test checks yet. The five survivors of the sign-off's draws (partition 12, 97, 98 and 105, top 23) are those of earlier releases and stand with the reasons of run record 006.

| target | specification | measured | where |
|---|---|---|---|
| clock | 941 ps (1.0625 GHz) | partition setup +7.3 ps at SS with OCV, aging derate and uncertainty, hold +6.7 ps at FF; top setup +15.8 ps, hold +7.6 ps; flat setup +7.4 ps, hold +6.9 ps | whole sign-off runs of partition flow run 94 and top flow run 96; flat timing check |
| shift mode | 10 ns | setup and hold met at both levels | sign-off slack checks |
| symbols per cycle, lowest channel | 1.0 | 1.0 | bench `workload` |
| sample-in to symbol-out | at most 13 cycles, equal on all channels | 8 cycles, spread 0 | bench `workload` |
| phase loop | at most 13 cycles | 11 cycles | bench `workload` |
| cells | about 30,000 per partition, 12,000 at the top | partition 31,834 placed and routed, 31,290 without its 544 spares (26,139 synthesized); top 20,052, 19,338 without its 714 spares (12,440 synthesized) | flow runs 94 and 96, floorplan check |
| outline | frozen: partition die 10,035 um2, top die 64,594 um2 at most | partition 138.672 by 72.360 um (10,034.3 um2), top 175.392 by 368.280 um (64,593.4 um2) | sign-off goals |
| partition utilization | 52% | 51.2%, 50.5% without spare cells | floorplan check on the routed partition |
| partition aspect | 2 to 1 | 2.000 to 1 (core 136.080 by 68.040 um) | floorplan check |
| channels between partitions | at most 10 um | 8 um | floorplan check |
| SLVT share | at most 25% of cells | partition 3.3%, top 0.9% | SLVT check on the routed levels |
| maximum transition | 80 ps data, 50 ps clock | no pin over at any corner; worst data 74.4 ps (top) and 74.5 ps (partition) at SS; clock pins 43.7 ps (partition) and 49.7 ps (top) | sign-off electrical, clock slew check |
| clock trunk layers | M5-M6 in the partition, M6-M7 at the top | 0.0 um of trunk off its layers (partition 99.6% of 1,687 um on M5-M6, top 98.7% of 2,875 um on M6-M7, the rest pin access) | clock wiring report |
| static IR drop | 0.5% in the partition, 2.0% at the top | partition 0.32%, top 1.36% (flow runs 94 and 96) | sign-off ir |
| DRC, LVS | clean | clean at both levels (markers of rules that stock blocks also break are not judged; ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins) | sign-off drc and lvs |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 caught | lines and branches 100% at both levels (points excluded with reasons); mutants 29 of 30 and 17 of 20 (partition), 29 of 30 and 20 of 20 (top) | sign-off coverage and mutants |
| power | | partition 14.85 mW (logic 4.59 mW), top 71.77 mW (logic 1.40 mW) on the workload (memories from typical-only views: estimates) | sign-off power |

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
| 1.5 | ef65c4a | this commit's | yes | `runs/release-1.5/` |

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

It runs the grade script's self-test, the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement with the floorplan, spare cell and scan check, the equivalence of the partition's placed netlist with the RTL, the top's synthesis, `signoff run --early` at both levels, the scan shift of the placed partition, the four-state simulation and the partition's own bench (`tb/creq_chan_tb.sv`, for a read cut by reset) with their self-tests, and the self-tests of the port and hold budget check and of the drop-in check.

Other targets: `make place` (both levels through placement), `make signoff` (both levels built to GDS, whole sign-off runs of the partition and then the top, then the project's checks and the floorplan and spare cell check of both routed levels), `make release` (`make signoff` at the sign-off command's release bars, then `make handoff` and `make check-dropin`; every step runs even where one fails, and the target then fails unless only the drop-in check failed, which it reports as not a drop-in), `make handoff` (the hand-off set of both levels in `build/handoff/`, with its manifest) and `make handoff-selftest`, `make checks` (the project's own checks on the latest databases, among them the scan shift of both levels' hand-off netlists with the chain order of their final layouts, the partition's bench and `make check-port-budgets`), `make check-flat-timing-annotation-selftest` (after `make checks`), `make check-floorplan-routed`, `make link-report` and `make cell-account` (reports on a routed level, `ACCOUNT_LEVEL=creq_chan` for the partition), `make power-account POWER_RUN=FOLDER` (the sign-off's per-instance power of a `--only power` run summed by role, drive and flavour, with the clock gates and the registers clocked while their data holds) and `make power-account-selftest`, `make check-dropin` (a hand-off set's pins, outline, power pins, bumps and clock reference arrivals against release 1.3's, `runs/release-1.3/dropin/`) and `make check-dropin-selftest`, `make pictures-final` (pictures of both routed levels), `make mutant-proofs` and `make mutant-proofs-selftest` (the proofs of the mutants argued equivalent and their twins, about 30 minutes), `make gating-proofs` and `make gating-proofs-selftest` (the proofs that each top module with gated registers keeps release 1.3's outputs cycle for cycle, and their twins, each with one enable term missing), `make vectors` (the model's vectors).
