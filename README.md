# Flamenco-CREQ

Flamenco-CREQ is the four-channel adaptive equalizer and carrier recovery core of a microwave backhaul QAM demodulator. Each channel takes two complex 10-bit T/2 samples per cycle and delivers one equalized, derotated 12-bit I/Q symbol per cycle at 1.0625 GHz, which is 1.0625 GBd at up to 1024-QAM. A channel holds a T/2-spaced FFE with a decision-directed LMS, a derotator fed by an NCO and a quarter-wave sine table, a fourth-power phase detector on the 12 outermost points, a bounded limiter and a single-pole loop filter. The top shares one lock and limit-estimation engine between the channels and holds a 32-bit AHB-Lite slave. The block is built on ASAP7 at the long-life grade, as four copies of the partition `creq_chan` inside the top `creq_top`, with 14 SRAM macros.

![routed top creq_top](doc/images/creq_top_routed.png) ![routed partition creq_chan](doc/images/creq_chan_routed.png)

The routed top `creq_top` (179.3 by 364.0 um core) with its four partitions in one column, the north block with the lock engine and the AHB-Lite slave, and the east channel that carries the `cfg_` and `lck_` buses; and the routed partition `creq_chan` (136.1 by 68.0 um core) with the history file at the west edge, the tap file on the south edge and the sine table at the east edge. Both are the layouts of the whole sign-off runs below, drawn by `flow/picture.tcl`.

## Status

The RTL is frozen at commit c8a524c, with the outlines that the specification gives under *Outlines and RTL freeze*.

The partition `creq_chan` gives **SIGNOFF PASS** in its whole sign-off runs 6 (recorded in `runs/signoff.csv`) and 7, on the layout built from the RTL of c8a524c with the bench of f5ff90e; run 7 judged the GDS that the flow of commit 269621b writes, from the same DEF as run 6. The project's floorplan check passes on the routed partition (51.0% utilization).

The top `creq_top` gives **SIGNOFF PASS** in its whole sign-off run 3 (recorded in `runs/signoff.csv`), on the layout of top flow run 20, built by the flow of commit 269621b from the RTL of c8a524c, with the four partitions of partition run 7 (also SIGNOFF PASS, on the same GDS). The project's own checks pass on the same layouts: scan shift through every chain, the four-state simulation, the clock wiring report, skew, the SLVT share, clock slew and flat timing.

A clean checkout of commit 269621b rebuilt both levels byte for byte: every DEF, netlist, timing view and GDS equals the one signed off. `make signoff` from a clean checkout of commit 08e11d1 built both levels to GDS and gave **SIGNOFF PASS** for `creq_chan` (28 checks) and for `creq_top` (29 checks), and every project check passed (`runs/signoff/make-signoff-08e11d1.txt`). `signoff/pending` lists what is open: the 30 um east channel (finding DR-13) still lacks the independent review that the rest of the plan had.

| target | specification | measured | where |
|---|---|---|---|
| clock | 941 ps (1.0625 GHz) | partition setup +38.6 ps at SS with OCV, aging derate and uncertainty, hold +7.4 ps; top setup +3.8 ps at SS, hold +6.6 ps; flat setup +8.2 ps at SS, hold +6.3 ps at FF | partition sign-off runs 6 and 7; top sign-off run 3 on top flow run 20; flat timing script |
| shift mode | 10 ns | setup and hold met at both levels | sign-off slack checks |
| symbols per cycle, lowest channel | 1.0 | 1.0 | bench `workload` |
| sample-in to symbol-out | at most 13 cycles, equal on all channels | 8 cycles, spread 0 | bench `workload` |
| phase loop | at most 13 cycles | 11 cycles | bench `workload` |
| cells | about 30,000 per partition, 12,000 at the top | partition 30,642 placed and routed (25,483 synthesized), top 23,902 routed (12,725 synthesized) | flow runs 15 and 20 |
| partition utilization | 52% | 51.0% | floorplan check on the routed partition |
| partition aspect | 2 to 1 | 2.000 to 1 (core 136.080 by 68.040 um) | floorplan check |
| channels between partitions | at most 10 um | 8 um | floorplan check, top placement |
| SLVT share | at most 25% of cells | partition 15.3%, top 12.1% | SLVT check on the routed levels |
| maximum transition | 80 ps data, 50 ps clock | electrical checks pass at both levels; clock pins 42.4 ps (partition) and 45.8 ps (top) worst at SS | sign-off electrical, clock slew check |
| clock trunk layers | M5-M6 in the partition, M6-M7 at the top | 0.0 um of trunk off its layers (partition 99.6% of 1,411 um on M5-M6, top 98.7% of 1,838 um on M6-M7, the rest pin access) | clock wiring report |
| static IR drop | 0.5% in the partition, 2.0% at the top | partition 0.3%; top 1.33% VDD, 1.20% VSS (from the check's drop map) | sign-off ir |
| DRC, LVS | clean | clean at both levels (markers of rules that stock blocks also break are not judged; ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins) | sign-off drc and lvs |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 caught | coverage and mutants pass at both levels | sign-off coverage and mutants |
| power | | partition 14.8 mW, top 72.3 mW on the workload (memories from typical-only views: estimates) | sign-off power |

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
| `flow/` | layout scripts, one for each stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and run records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

The tools are the installed synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names, the open tools of the machine (OpenROAD, Verilator, KLayout, Python 3 with pytest), and the installed `signoff` command, which is the project's sign-off. `build/` holds every result and can be a link to a folder elsewhere.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the grade script's self-test, the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow of both levels through placement with the floorplan and scan check, the equivalence of the partition's placed netlist with the RTL, `signoff run --early` at both levels, and the scan shift and four-state simulations with their self-tests.

Other targets: `make place` (both levels through placement), `make signoff` (every level built to GDS, whole sign-off runs of the partition and then the top, then the project's checks), `make checks` (the project's own checks on the latest databases), `make check-floorplan-routed` (the floorplan targets on the routed partition), `make vectors` (the model's vectors).
