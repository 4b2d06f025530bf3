# Flamenco-CREQ

Flamenco-CREQ is the four-channel adaptive equalizer and carrier recovery core of a microwave backhaul QAM demodulator. Each channel takes two complex 10-bit T/2 samples per cycle and delivers one equalized, derotated 12-bit I/Q symbol per cycle at 1.0625 GHz, which is 1.0625 GBd at up to 1024-QAM. A channel holds a T/2-spaced FFE with a decision-directed LMS, a derotator fed by an NCO and a quarter-wave sine table, a fourth-power phase detector on the 12 outermost points, a bounded limiter and a single-pole loop filter. The top shares one lock and limit-estimation engine between the channels and holds a 32-bit AHB-Lite slave. The block is built on ASAP7 at the long-life grade, as four copies of the partition `creq_chan` inside the top `creq_top`, with 14 SRAM macros.

![routed top creq_top](doc/images/creq_top_routed.png)

The routed top `creq_top` of top flow run 52 (179.3 by 364.0 um core): the four partitions in one column, the north block with the lock engine and the AHB-Lite slave, and the east channel that carries the `cfg_` and `lck_` buses, drawn by `flow/picture.tcl` on M2 to M7. The partition's picture is in the physical plan (`doc/plan.rst`, *Partition floorplan*).

![release 1.2's metal-only change over the north block](doc/images/creq_top_eco.png)

Release 1.2's metal-only change over the top's north block (x = 55 to 182 um, y = 318 to 366 um), drawn by `flow/eco_picture.tcl` (`make eco-picture`) from top flow run 53: the nets that the change touched highlighted on M2 and M3 over release 1.1's wiring on those layers, and the 75 spares in use selected. The spare clusters stand in two rows (y about 328 and 353 um); the change's nets that run from cluster to cluster, 20 to 100 um, carry the transitions that fail.

## Status

**Release 1.2, not signed off** (tag `v1.2`): the top of release 1.2 fails the sign-off's `electrical` check, with 164 pins at SS over the 80 ps data transition, and two of the project's checks (the port budget of `cfg_rdata` and flat timing); `signoff/pending` lists all three. Every other sign-off check of both levels and every other project check passes. Release 1.2 adds the `START_FAIL` interrupt (`IRQ_STATUS[15:12]`, `IRQ_ENABLE[15:12]`) and `CONFIG.REVISION`, made as a metal-only change on release 1.1's routed top with its spare cells (run record `runs/009-release-1.2-metal-only-change.rst`, integration notes *Release 1.2*). Figures below come from the layouts of commit 0d2961a (partition flow run 51, release 1.1's top flow run 52 and the metal-only change on it, top flow run 53), signed off in partition whole run 13 and release 1.2's top whole run 2, and are recorded in `runs/signoff.csv`. The release candidate, commit 409aad4, was built from a clean checkout beside the locked limits with an empty `build/` by `make release` in 50 minutes: the partition SIGNOFF PASS and the top of release 1.2 SIGNOFF FAIL at the release bars (the transition item, which may not stay open there), the two project checks failing as above and every other passing, the same DEF and GDS byte for byte as the working layouts, and the full hand-off set of 49 files with the mask list (`runs/release-1.2/`, run record 009). Releases 1.0 and 1.1 (tags `v1.0`, `v1.1`) stay buildable from their tags.

The RTL of releases 1.0 and 1.1 is frozen at c8a524c, and `rtl/` stays there so that the build reproduces release 1.1's layout. Release 1.2's RTL is that RTL with `eco/start_fail_irq.patch` applied, which the build applies to a copy, and is frozen at commit 99f2360.

Closed:

- The specification, the interface specification, the model and the integration notes give `START_FAIL` and `REVISION`; a review of the change by one reader with the specification and the change alone gave DR-28 to DR-31 (`doc/design_review.rst`), each answered.
- The bench's run `start_fail` drives each channel into a start failure and checks `IRQ_STATUS[15:12]`, `irq` with and without its enable, the clearing write, clears placed within one `clk` period of the event, `EN` cleared before the write-back, reset and `CONFIG`'s revision. Coverage stays at 100% of lines and branches; the top's mutants were run again (29 of 30, 20 of 20), and two hand mutants of the new logic got better tests.
- The metal-only change (`flow/eco.mk`): release 1.1's top rebuilt and checked by SHA-256 against its hand-off set, the new registers and mends mapped onto 75 spare cells by the committed spare map `eco/spare_map.txt`, proved register by register, and only the 132 touched nets routed, on M2 and M3. The sign-off's `frozen` check finds no cell added, moved, removed or resized and the base layers, clock tree, pins and outline unchanged; 12 of the top's 46 GDS layers differ (M2 to M7, V1 to V6), as the mask list of the hand-off set gives.
- `equiv` and `rtl` pass against the new RTL with the spare flops as its new registers and no map.
- The partition `creq_chan` is release 1.1's layout and gives **SIGNOFF PASS** (whole run 13, and at the release bars in the release run).
- The release build: from a clean checkout, release 1.1's base rebuilds equal to its hand-off set, the change's layout equals the working one byte for byte, and the hand-off set holds the spare lists with used and free spares and the mask list.

Open:

- The transition limit at the top of release 1.2: 164 pins at SS over 80 ps, worst 426 ps at a spare `NOR2x1` input. The spares' drive does not reach across the north block's cluster pitch (design review DR-32); `signoff/pending` lists it, and the release is not signed off.
- Two of the project's checks fail on release 1.2's top, both on the mend of read data bit 12, which stands on the channels' `cfg_rdata[12]` path: the port budget check gives the top's side of `cfg_rdata` 767.8 ps against 735 ps, and flat timing -0.3 ps at SS; the sign-off reads the path at +14.3 ps. A mend off that path was proved, but the spare mapping then placed the patch into setup misses (run record 009); `signoff/pending` lists both.
- The top's hold margin at FF is +4.7 ps (`hwdata[19]`, an AHB-Lite input), as in release 1.1.
- Two hand mutants of the new logic survive (a clear that wins over an event in its cycle, `START_FAIL` one cycle later), and a second mutant draw left eight survivors in release 1.1's logic; five mutants of the sign-off's draws survive with a stated reason (run records 006 and 009).

| target | specification | measured | where |
|---|---|---|---|
| clock | 941 ps (1.0625 GHz) | partition setup +7.7 ps at SS with OCV, aging derate and uncertainty, hold +13.0 ps at FF; top of release 1.2 setup +14.3 ps at SS, hold +4.7 ps at FF; flat setup **-0.3 ps** at SS (fails), hold +4.8 ps | partition sign-off run 13; release 1.2 top sign-off run 2; flat timing check |
| shift mode | 10 ns | setup and hold met at both levels | sign-off slack checks |
| symbols per cycle, lowest channel | 1.0 | 1.0 | bench `workload` |
| sample-in to symbol-out | at most 13 cycles, equal on all channels | 8 cycles, spread 0 | bench `workload` |
| phase loop | at most 13 cycles | 11 cycles | bench `workload` |
| cells | about 30,000 per partition, 12,000 at the top | partition 32,304 placed and routed, 31,792 without its 512 spare cells (25,655 synthesized); top 22,102 routed, 21,718 without its 384 spare cells, 75 of them in use in release 1.2 (12,634 synthesized for release 1.1, 12,615 for 1.2) | flow runs 51 and 52, floorplan check |
| outline | frozen: partition die 10,035 um2, top die 66,980 um2 at most | partition 138.672 by 72.360 um (10,034.3 um2), top 181.872 by 368.280 um (66,979.8 um2) | sign-off goals |
| partition utilization | 52% | 52.1%, 51.4% without spare cells | floorplan check on the routed partition |
| partition aspect | 2 to 1 | 2.000 to 1 (core 136.080 by 68.040 um) | floorplan check |
| channels between partitions | at most 10 um | 8 um | floorplan check |
| SLVT share | at most 25% of cells | partition 15.9%, top 15.6% | SLVT check on the routed levels |
| maximum transition | 80 ps data, 50 ps clock | partition passes; top of release 1.2 **fails**: 164 pins over 80 ps at SS (74 at TT, 49 at FF), worst 426 ps, all on nets that the metal-only change touched or on nets that their slow transitions drive; clock pins 41.0 ps (partition) and 44.2 ps (top) worst at SS | sign-off electrical, clock slew check |
| clock trunk layers | M5-M6 in the partition, M6-M7 at the top | 0.0 um of trunk off its layers (partition 99.4% of 1,528 um on M5-M6, top 98.9% of 2,274 um on M6-M7, the rest pin access) | clock wiring report |
| static IR drop | 0.5% in the partition, 2.0% at the top | partition 0.32%; top 1.34% VDD, 1.20% VSS (from the check's drop map) | sign-off ir |
| DRC, LVS | clean | clean at both levels (markers of rules that stock blocks also break are not judged; ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins) | sign-off drc and lvs |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 caught | lines and branches 100% at both levels (points excluded with reasons); mutants 29 of 30 and 17 of 20 (partition), 29 of 30 and 20 of 20 (top of release 1.2) | sign-off coverage and mutants |
| power | | partition 15.2 mW, top of release 1.2 74.0 mW on the workload (memories from typical-only views: estimates) | sign-off power |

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
| `flow/` | layout scripts, one for each stage, the metal-only change's (`eco*`) and the hand-off's |
| `eco/` | release 1.2's change of the RTL and bench as a patch, the mends of the changed registers, the committed spare map and the SHA-256 of release 1.1's routed DEF |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and excerpts of the sign-off reports |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

The tools are the installed synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names, the open tools of the machine (OpenROAD, Verilator, KLayout, Python 3 with pytest, and the z3-solver package for the metal-only change's proofs, `pip install z3-solver`), and the installed `signoff` command, which is the project's sign-off. `build/` holds every result and can be a link to a folder elsewhere.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the grade script's self-test, the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels of release 1.1 and on the top of release 1.2 (the RTL and bench with `eco/` applied), the partition's flow through placement with the floorplan, spare cell and scan check, the equivalence of the partition's placed netlist with the RTL, the top's synthesis, `signoff run --early` at both levels, the scan shift and four-state simulations with their self-tests, and the self-test of the port and hold budget check.

Other targets: `make place` (both levels through placement), `make signoff` (the partition and release 1.1's top built to GDS, the metal-only change of release 1.2 on that top, whole sign-off runs of the partition and then release 1.2's top, then the project's checks: release 1.1's base checked against its hand-off set, the committed spare map against the patch and its proof with a self-test, the project's checks on the changed top, the floorplan and spare cell check of both routed levels, and the mask list with its self-test), `make release` (`make signoff` at the sign-off command's release bars, then `make handoff`; every step runs even where one fails, and the target then fails), `make handoff` (the hand-off set of both levels in `build/handoff/`, with its manifest) and `make handoff-selftest`, `make checks` (the project's own checks on the latest databases, `make check-port-budgets` among them), `make check-flat-timing-annotation-selftest` (after `make checks`), `make check-floorplan-routed` (the floorplan and spare cell targets on both routed levels), `make link-report` and `make cell-account` (reports on the routed top), `make vectors` (the model's vectors), `make eco-layout` (the metal-only change alone), `make eco-map` and `make eco-verify` (the spare map and its proof), `make mask-list`.
