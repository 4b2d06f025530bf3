========================================
Port budgets, sign-off and release 1.0
========================================

These runs close finding DR-18 of the design review: the partitions' port budgets are set again per group from the two sides as measured on the routed levels, the top's repair is held to them, and a check measures both sides against them. Both levels are then signed off again and released. The RTL is the frozen RTL of c8a524c throughout. Figures are the flow's at SS, with hold at SS and FF, unless they are marked as the sign-off command's or a check's.

Port budgets
============

**What the budgets were.** The partition's input and output delays on its ``cfg_``, ``lck_`` and ``rst_n`` ports were 330 and 260 ps, from an estimate of 190 ps for the east channel (physical plan, *Port budgets*). The routed top of flow run 32 took 459 to 597 ps in and 640 to 683 ps out (run record *East channel review, the top's added cells and sign-off*). Both levels still met timing together, because the partitions' own side was short, but neither budget described what either level did.

**First table (runs 34 to 38).** Each group's budget was set at the top's worst side plus about half of what the two sides leave of the 913 ps after uncertainty: 630 ps for every input, 690 for ``cfg_ack``, ``cfg_err`` and ``cfg_rdata``, 580 for the ``lck_`` outputs. ``cfg_rdata`` had no room (683 + 232 ps). The partition laid out against it brought its ``cfg_rdata`` side from 232 to 190 ps (run 34), but the next top took 693 ps (run 36), and with the budget at 710 and the partition at 186 ps, 710.5 ps (run 38). The top's side of these paths is not set by its repair but by its placement, routing and the sizer's area recovery, which spends whatever slack the partition leaves.

**Budget view (run 39 on).** The views run of the partition now writes, at SS, each budgeted port's worst slack against its budget (``port_slack_SS.txt``), and ``flow/budget_view.py`` writes a copy of the SS view in which each such pin's arcs are lengthened by that slack: the clock to output tables of an output pin, the setup tables of an input pin. The top's placement, tree, route and ECO stages time the partitions by this view, so that the top sees the partition's side of each budgeted path at exactly what the budget leaves of the cycle, and its repair aims at its own side of the budget. Hold arcs, sign-off and every check keep the real views. On run 39 every link group was within its budget, with 32.4 ps of margin at least.

**Samples and symbols, and the reference of the budgets (runs 40 to 44).** Run 40's worst path was ``smp_valid`` into ``u_chan2`` (+2.9 ps): the top's side of the samples is the 376 ps outside the block, the port buffer and the hold buffers that the 0 ps minimum input delay calls for (70 to 130 ps together, where the plan gave 30), counted from the top's reference register, whose late arrival at SS stands 95 ps after its early one under the grade's derates. The partition's budget of 440 ps did not hold either. The table (``port_budgets`` in ``constraints/creq_chan.func.sdc``) therefore now holds the samples and symbols too, and the check counts the top's side from each partition's own mean arrival as the top clocks it (its clock pin's arrival plus the partition's mean insertion from its views run), which is where the partition's budgets count from. With samples at 510 and symbols at 500 (run 42), the partition brought its ``smp_valid`` side from 415 to 338 ps and the top's setup rose to +21.5 ps, but the top's side of the symbols took 514.6 to 523.5 ps and that of ``cfg_rdata`` 731.2 ps, through 18 ``BUFx2`` on 100 um of ``u_chan0``'s ``cfg_rdata[25]``. The budgets of runs 43 and 44 are samples 525, symbols 545, inputs 630, ``cfg_`` outputs 735, ``lck_`` outputs 580 ps.

**Repair-buffer chains (run 45, not kept).** Chains of three or more repair buffers on one net (2,991 buffers) were taken out before the top's first global route and repaired afresh. The top came out with more cells (22,599), less setup slack (+13.4 ps) and a longer ``cfg_rdata`` side (747.4 ps), so the change was dropped.

``make check-port-budgets`` on partition flow run 43 and top flow run 44:

.. code-block:: text

   CHECK port-budgets-creq_chan: PASS 24 groups within their limits, least margin 3.2 ps (cfg_rdata)
   CHECK port-budgets-creq_top: PASS 24 groups within their limits, least margin 7.3 ps (smp_valid)

   group       dir budget  top side  margin   partition side  margin
   smp_*       in     525     517.7     7.3            383.0     4.8   (smp_valid at both)
   sym_*       out    545     526.9    18.1            231.1   136.6
   cfg_, lck_, rst_n in 630   532.1    97.9            273.8     8.9
   cfg_ack, cfg_err, cfg_rdata 735  669.7  65.3        174.6     3.2
   lck_valid, lck_mean, lck_sat 580 414.9 165.1        227.8   105.0

Its self-test (``make check-port-budgets-selftest``, in CI) raises the ``cfg_`` output group to 900 ps in a copy of the constraints and must see the partition fail with ``cfg_rdata`` over the 12.8 ps that this leaves.

The price of the split is the partition's margin: its worst setup slack in the flow fell from +28.6 ps (run 33) to +3.2 ps (run 43), on ``cfg_rdata`` and ``smp_valid``, since the budgets ask it for the time that the top does not have. The top's rose from +6.5 to +18.7 ps, and it has 529 fewer cells (21,104).

The top's cells by kind (``make cell-account``) on flow run 44, against run 32 of the previous record:

.. code-block:: text

   kind                                       run 32   run 44
   other synthesized cells                    10,003    9,933
   scan flops (synthesis, swapped)             2,701    2,701
   slew, load and length repair elsewhere      3,537    3,781
   repeaters on the link buses                 4,318    3,909
   port buffers                                  322      299
   clock tree                                    152      154
   hold buffers                                  583      308
     of which on the partitions' sample inputs   403      146

Other flow changes
==================

- The route stage repairs slew once more after its last setup repair: in run 35 that repair added 771 buffers after the last slew repair and left 113 slew misses on the routed top, 6 after the ECO.
- The top's ECO swaps a driver of a slower flavour over the slew limit to a faster one before it grows cells: in run 39 two misses stayed behind a ``BUFx3`` of the regular flavour, which the growing pass skipped.

Sign-off
========

Both levels were signed off on partition flow run 43 and top flow run 44, the partition first, each with ``--record``: whole sign-off run 11 of ``creq_chan`` and whole sign-off run 5 of ``creq_top`` give SIGNOFF PASS and wrote their figures to ``runs/signoff.csv`` (verdicts in ``runs/signoff/creq_chan-whole-run-11.txt`` and ``creq_top-whole-run-5.txt``). Partition whole run 10, on flow run 34 with the first table, had passed too (``creq_chan-whole-run-10.txt``). Two whole runs of the top, on flow runs 36 and 40, were stopped unfinished when their layouts were superseded.

.. code-block:: text

   SIGNOFF PASS creq_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS creq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``creq_chan`` run 11 (run 8 before)
     - ``creq_top`` run 5 (run 4 before)
   * - setup slack at SS
     - +1.4 ps (+33.9)
     - +15.8 ps (+5.1)
   * - hold slack at FF
     - +13.8 ps (+6.4)
     - +5.9 ps (+6.9)
   * - placed cells
     - 31,193 (30,714)
     - 21,104 (21,633)
   * - static IR drop
     - 0.32%
     - 1.33% VDD, 1.20% VSS
   * - power on the workload
     - 14.8 mW
     - 72.6 mW
   * - utilization
     - 51.1% (51.0%)
     - 67.6% (67.7%)

The partition's worst setup path at SS is a sample input, through its port buffer and three hold buffers (118 ps at SS) that the 0 ps minimum input delay calls for at FF; the top's is the same input on its side, through its port buffer and a hold buffer, into the partition's view:

.. code-block:: text

   reference u_ffe.complex_q[79]/CLK 280.7, input external delay 525.0
   smp_valid 807.1 -> port_buffer_169 847.5 -> load_slew45669 AO21 INV load_slew43691 AO32 999.3
   -> hold68963 hold68964 hold88260 1117.1 -> u_in.pairs[21]/D; required 1118.5; slack +1.4 ps (SS)
   reference u_engine.gen_sequencer[0].u_sequencer.hold_q[2]/CLK 518.4, input external delay 376.0
   ch2_smp_valid 895.7 -> port_buffer_155 940.0 -> hold54211 984.1 -> u_chan2/smp_valid 984.2
   u_chan2/clk 1141.1 - uncertainty 28.2 - library setup 113.0 = 999.9; slack +15.8 ps (SS)
   hwdata[2] 36.5 -> port_buffer_280 49.4 -> AO32 62.6 -> u_slave.bus_wdata[2]/D; slack +5.9 ps (FF)

The sample path holds hold buffers at both levels, because the locked limits set the samples' minimum input delay at 0 ps, and the partition's hold repair put in more than its 6 ps margin asks (25.6 ps of hold slack at FF on ``u_in.pairs[21]``). That is where a wider margin for the partition would come from.

The project's checks on the same layouts (``make checks``) all pass:

.. code-block:: text

   CHECK scan-creq_chan: PASS 4 chains of 570 to 571 flops (3 inverting) shifted 1206 cycles in 1 s
   CHECK scan-creq_top: PASS 18 chains of 113 to 2588 flops (13 inverting) shifted 5240 cycles in 2 s
   CHECK xprop: PASS no unknown control output in 1795 samples over 1478 clk and 346 hclk cycles
   CHECK clock-wiring-creq_chan: PASS routed wires: trunk 1335 um, 99.5% on M5-M6, 0.0 um off them beyond pin access; leaf 2490 um
   CHECK clock-wiring-creq_top: PASS routed wires: trunk 1660 um, 98.6% on M6-M7, 0.0 um off them beyond pin access; leaf 3693 um
   CHECK flat-timing: PASS setup WNS 7.2 ps at SS, hold WNS 5.6 ps over SS FF in func and shift modes (spef)
   CHECK slvt-creq_chan: PASS SLVT 5654 of 31193 standard cells, 18.1% (limit 25%); RVT 18428, LVT 7111, final.odb
   CHECK slvt-creq_top: PASS SLVT 2728 of 21104 standard cells, 12.9% (limit 25%); RVT 15806, LVT 2570, final.odb
   CHECK clock-slew-creq_chan: PASS worst 42.8 ps at clkbuf_0__02426_/A, 0 of 2585 clock pins over 50 ps (extracted)
   CHECK clock-slew-creq_top: PASS worst 43.6 ps at clkbuf_0__03015_/A, 0 of 3039 clock pins over 50 ps (extracted, partition view creq_chan_SS.lib)
   CHECK port-budgets-creq_chan: PASS 24 groups within their limits, least margin 3.2 ps (cfg_rdata)
   CHECK port-budgets-creq_top: PASS 24 groups within their limits, least margin 7.3 ps (smp_valid)

The clock skew checks pass at both levels and corners. Flat timing reads setup 7.2 ps at SS, above the partition's own +1.4 ps, since the partition's worst path starts at a sample pin, where flat timing puts the top's real side in place of the partition's budget; it reads hold 5.6 ps, 0.3 ps below the top's sign-off.

Release 1.0
===========

The first release candidate, commit 2bbfd94, passed every step below from a clean checkout. Its partition constraints still carried comments with the first figures of the port budgets (samples 510, symbols 500, ``cfg_`` outputs 710 ps, and a shift budget derived from 330 ps) beside a table that sets 525, 545 and 735, and the stand-alone SDC of the hand-off set carries those comments to chip integration. Commit 03b3986 corrects the comments alone; rebuilt from synthesis, both levels' DEF, GDS, netlists and the partition's views came out byte for byte as before. Commit 03b3986 is the release candidate of release 1.0.

From a clean checkout of 03b3986, with ``build/`` an empty folder, ``make release`` built both levels from the RTL to GDS, ran ``make signoff`` at the sign-off command's release bars (``--release``: nothing may be open) and then ``make handoff``:

- ``creq_chan`` and ``creq_top`` give SIGNOFF PASS at the release bars, with the record check passing against ``runs/signoff.csv`` (``runs/signoff/creq_chan-release-1.0.txt``, ``creq_top-release-1.0.txt``). The lock check had nothing to compare, since the checkout lay outside the project's folder; it passed in whole runs 11 and 5.
- Every project check passes, with the same figures as on the working layouts, and so does the floorplan check of the routed partition (``runs/release-1.0/verdicts.txt``).
- The DEF and GDS of both levels are byte for byte those of flow runs 43 and 44 that whole runs 11 and 5 signed off.
- ``make handoff`` built all 46 files of the hand-off set with every GDS and SDC read-back check passing; its manifest (``runs/release-1.0/manifest.txt``) names commit 03b3986 with a clean work tree. Every file equals, by SHA-256, the set built on the working layouts before the comments were corrected, but for the partition's two stand-alone SDC files, which differ in their comments only.

.. code-block:: text

   SIGNOFF PASS creq_chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS creq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   build/handoff/manifest.txt: 46 files at 03b3986ec403, work tree clean

   bytes      sha256 (first 16)  file
   42642410   612d9d8ccfbeefab   creq_chan/creq_chan.gds
   628437     72a026fe66a1a52a   creq_chan/creq_chan_SS.lib
   125799856  39207a1f478d8227   creq_top/creq_top.gds
   1008579    3d907d75cc7c9269   creq_top/creq_top_SS.lib

The commits after 03b3986 change only documents and ``runs/``, which no build step reads; the tag ``v1.0`` stands on the commit that adds this record.

Not done
========

- The partition's setup margin is now 3 to 5 ps on ``cfg_rdata`` and ``smp_valid``. A wider margin for both would need a shorter top side: the top's read multiplexer behind ``cfg_rdata``, and a minimum input delay on the sample ports from the chip's launching registers, which would take off the hold buffers, are the candidates; neither was tried.
- The repair-buffer chains on the link buses (up to 21 buffers on one net) stay; taking them out before the global route made the top worse (run 45).
- No test was added for the five surviving mutants; each stands with the reason given in the previous run record.
- The shift mode's partition budget of 3,350 ps is still derived in ``constraints/creq_chan.shift.sdc`` from the former 330 ps of the functional mode. The functional budgets now reach 735 ps, and 3,350 ps still holds the top's side of every shift path (under 700 ps, since the link buses are driven by the top's registers, not by the 3,000 ps outside); the comment was left as it is for release 1.0, because any change to the constraints rebuilds the partition.
