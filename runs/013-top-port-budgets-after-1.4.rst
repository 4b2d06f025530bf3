=============================================
After release 1.4: the top's port budgets
=============================================

Release 1.4 (candidate 20d203a, top flow run 84) was not signed off: the top's side of ``sym_i`` took 575.1 ps against its budget of 575 ps, and the top's ``record`` check failed on its lower power. This record gives the causes that were found behind the budget miss, the flow changes made for them, top flow runs 85 to 91, each built by make with release 1.4's partition (whose layout was rebuilt byte for byte, compared after runs 86 and 90), and release 1.4.1, built from run 91's flow. Runs 85 to 90 are trials judged by the project's checks and the flow's own reports; run 91 also had a whole sign-off run of the top.

Causes
======

Four causes were found by reading the flow's and the check's timing of the same pins on run 84's layout:

- **The budget view was exact at one point only.** The partition's budget view, which the top's repair stages read in place of the partition's real views, shifted each budgeted pin's arcs so as to give the budget at a 15 ps clock edge and a 4 fF load. Most of the top's pins carry less (0.77 to 11.9 fF, 43 of 308 outputs under 2 fF), so at ``u_chan2/sym_i[3]`` (2.1 fF, 11.1 ps edge) the flow read 7.9 ps of slack where the port budget check read 0.1 ps over. At the inputs it was off both ways (``cfg_wdata`` 125.7 ps in the flow against a check margin of 58.7).
- **The inputs are captured early.** For an input the flow captures at the partition's clock pin at its early arrival, while the check counts from its late one; on the trunk the two lie 37.7 to 41.3 ps apart at SS (runs 84 and 86). The samples therefore stood 8 to 14 ps under zero in the flow while the check gave them 24 ps, and the repairs and the ECO's 100 worst endpoints went to paths that the top can't mend.
- **The port delays count from a register picked when the constraints are read.** The register nearest the mean arrival is the reference of the top's port delays. After a trim step the flow kept the old one: on run 88 one step moved a leaf's registers 6 ps earlier, and the symbols read -5.7 ps in the flow where they read 0.1 ps once the constraints were read again. A stale reference later than the new mean reads the outputs too well, and the flavour swap-back can then slow them.
- **The routed trim could only make the clock earlier.** On run 85 the routed tree, all of the slowest flavour, came out 2.5 ps early and the recover stage stopped, since flavour steps were its only steps.

Changes
=======

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 5004d24
     - budget view at SS: every value of a budgeted pin's clock to output or setup arcs is the budget's figure; the inputs' constraints are lowered by ``budget_input_clock_allowance`` (36 ps)
   * - bfb220b
     - the trim on global routes also takes a clock buffer's next size, and aims the top's ``clk`` 3.0 ps (SS) and 1.2 ps (FF) late (``clock_estimate_bias``), since the routed clock came out earlier than its estimate on both layouts that measured it
   * - c9aef6a
     - the top's setup repair on global routes sizes and swaps, and adds no buffers (``route_setup_buffering``)
   * - 4e4fd67
     - the constraints are read again after each trim that took a step
   * - 0085b23, reverted by f38d84c
     - the inputs' allowance at 20 ps (run 90)
   * - 5a4db4e
     - trial: on global routes the trunk follows the registers' trim, so that the partitions keep the offset that the tree gave them (run 91)

Runs
====

Runs 85 to 88 were built from the working tree on top of 0b6e213 while the changes above were being written, so each is named by the changes it held; run 89 is commit 4e4fd67, run 90 commit 0085b23 and run 91 commit 5a4db4e.

.. list-table::
   :header-rows: 1

   * - run
     - held
     - cells (without spares)
     - flow, routed
     - port budgets, least margin
     - flat timing at SS
     - outcome
   * - 85
     - the flat budget view alone
     - not taken
     - stopped in recover
     - not run
     - not run
     - the routed ``clk`` 2.5 ps early with no step to slow it
   * - 86
     - 85 and the trim's sizes and aim
     - 20,799 (20,085)
     - +9.8 ps
     - fail: ``sym_valid`` 1.4, ``sym_i`` 1.1 and ``sym_q`` 0.7 ps over
     - not run
     - the samples at -13.8 ps in the flow crowded out the symbols; 688 buffers from the setup repair on global routes
   * - 87
     - 86 and the inputs' allowance of 36 ps
     - 20,609 (19,895)
     - +20.0 ps
     - pass, 8.5 ps (``sym_i``)
     - not run
     - 535 buffers from the setup repair on global routes, over release 1.3's 19,680 cells
   * - 88
     - 87 and no buffering in that repair
     - 20,127 (19,413)
     - +19.8 ps
     - pass, 4.1 ps (``sym_q``)
     - not run
     - the symbols read -5.7 ps in the flow after the recover stage's trim (stale reference)
   * - 89
     - 88 and the constraints read again after a trim (4e4fd67)
     - 20,151 (19,437)
     - +19.7 ps
     - pass, 1.1 ps (``sym_q``); hold budgets pass, 3.2 ps (``smp_i0``)
     - fail, -0.1 ps (``smp_i1[8]`` into ``u_chan2``)
     - every other project check passes; a whole sign-off run was stopped when run 90 began
   * - 90
     - 89 with the inputs' allowance at 20 ps (0085b23)
     - 20,223 (19,509)
     - -6.3 ps
     - not run
     - not run
     - the hold repair on global routes strung 17 repeaters on ``u_chan3/lck_centre[8]``; reverted
   * - 91
     - 89 with the trunk following the trim (5a4db4e)
     - 20,132 (19,418)
     - +20.3 ps
     - pass, 9.7 ps (``sym_i``); hold budgets pass, 11.8 ps (``cfg_wdata``)
     - pass, +15.5 ps (hold +7.1 ps)
     - the flow's own worst path stood at +7.5 ps on global routes and +5.5 ps after the ECO, the first of these runs with no miss of its own there

The flow's routed figure is its own timing of the final layout with the partition's real views (``final/summary.txt``); the port budgets and flat timing are ``make check-port-budgets`` and ``make check-flat-timing`` on each run's own folder.

Run 89's project checks, the excerpt of ``make -k project-checks``:

.. code-block:: text

   CHECK scan-creq_top: PASS 18 chains of 147 to 2668 flops (13 inverting) shifted 5400 cycles in 3 s
   CHECK xprop: PASS no unknown control output in 1795 samples over 1478 clk and 346 hclk cycles
   CHECK clock-wiring-creq_top: PASS routed wires: trunk 2933 um, 98.5% on M6-M7, 0.0 um off them beyond pin access; leaf 4541 um
   CHECK flat-timing: FAIL setup WNS -0.1 ps at SS, hold WNS 7.6 ps over SS FF in func and shift modes (spef)
   CHECK slvt-creq_top: PASS SLVT 91 of 20151 standard cells, 0.5% (limit 25%); RVT 19073, LVT 987, final.odb
   CHECK clock-slew-creq_top: PASS worst 48.3 ps at clkbuf_0__03036_/A, 0 of 3397 clock pins over 50 ps (extracted, partition view creq_chan_SS.lib)
   CHECK port-budgets-creq_top: PASS 24 groups within their limits, least margin 1.1 ps (sym_q)
   CHECK port-hold-budgets-creq_top: PASS 24 groups within their limits, least margin 3.2 ps (smp_i0)

Run 89's flat miss
==================

The failing flat path is a sample input into a partition's input register. Against run 84 its top side carries 48 ps more: the hold repair had made the port buffer an ``HB1xp67`` and added a second one, where run 84 has a ``BUFx6f`` of 18.7 ps. The clock skew check gives the reason: the partitions' clock pins stand 16.7 ps later at SS against the top's registers than on run 84 (pins' mean 258.7 against 242.0 ps, the top's registers' mean 541.1 and 541.4), so the samples' hold at the partitions asked the top for more delay, and flat timing, which counts the inputs from the mean of all registers, the partitions' too, took it from setup. On run 90 the tree stage already left the pins' mean 16.3 ps later than run 84's; the trim on global routes then moved the top's registers about 22 ps earlier (15 ps on run 84), and the trunk did not follow.

Run 91
======

On global routes the trim took the top's registers about 22 ps earlier in two steps (a wait buffer grown to ``BUFx6f`` and another of the faster flavour), and three flavour steps of the trunk then brought the partitions' mean offset from the top's registers back to within 1.0 ps at SS and 0.9 ps at FF of what the tree had left:

.. code-block:: text

   arrival: clkbuf_wait_841887 takes BUFx6f_ASAP7_75t_R, clk's mean SS +9.7, FF +4.5 ps from its aim
   arrival: clkbuf_wait_141880 takes BUFx4_ASAP7_75t_L, clk's mean SS +0.0, FF +1.2 ps from its aim
   trunk: clkbuf_trunk_0 takes BUFx16f_ASAP7_75t_L, the partitions' mean offset SS +13.0, FF +5.7 ps from the tree's
   trunk: clkbuf_trunk_root takes BUFx16f_ASAP7_75t_L, the partitions' mean offset SS +3.3, FF +2.6 ps from the tree's
   trunk: clkbuf_trunk_2 takes BUFx16f_ASAP7_75t_L, the partitions' mean offset SS -1.0, FF +0.9 ps from the tree's

The routed trim took one more flavour step and left ``clk`` 0.3 ps early at SS and 0.6 ps late at FF. The project's checks of timing on run 91:

.. code-block:: text

   CHECK port-budgets-creq_chan: PASS 24 groups within their limits, least margin 13.3 ps (smp_i1)
   CHECK port-budgets-creq_top: PASS 24 groups within their limits, least margin 9.7 ps (sym_i)
   CHECK port-hold-budgets-creq_chan: PASS 24 groups within their limits, least margin 7.1 ps (smp_valid)
   CHECK port-hold-budgets-creq_top: PASS 24 groups within their limits, least margin 11.8 ps (cfg_wdata)
   CHECK flat-timing: PASS setup WNS 15.5 ps at SS, hold WNS 7.1 ps over SS FF in func and shift modes (spef)

Release 1.4.1
=============

``make release`` on a clean checkout of the candidate fef6ffc (run 91's flow with the top's figures renewed in ``runs/signoff.csv``) beside the locked limits and bench, with ``build/`` empty, built release 1.4's partition and run 91's top byte for byte (their GDS and the top's DEF compared with ``cmp``) and gave, in 79 minutes (``runs/release-1.4.1/``):

.. code-block:: text

   SIGNOFF PASS creq_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS creq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   CHECK flat-timing: PASS setup WNS 15.5 ps at SS, hold WNS 7.1 ps over SS FF in func and shift modes (spef)
   CHECK port-budgets-creq_top: PASS 24 groups within their limits, least margin 9.7 ps (sym_i)
   CHECK port-hold-budgets-creq_top: PASS 24 groups within their limits, least margin 11.8 ps (cfg_wdata)
   check_floorplan creq_top: PASS
   CHECK dropin: FAIL 6 differences from release 1.3
   release: NOT A DROP-IN for release 1.3, see the drop-in check above

Every project check passed, so release 1.4.1 is signed off. The drop-in check, which does not decide sign-off, finds the pins, outlines, power pins and bumps of both levels equal to release 1.3's and ``clk`` within 0.6 ps, and ``hclk`` 4.5, 3.7 and 2.9 ps late at SS, TT and FF in both modes. At sign-off the top's worst setup path is the memory read ``u_engine.u_means.u_macro/rd_out[2]`` to ``u_engine.old_mean[2]`` (+22.1 ps at SS) and its worst hold path a scan link in ``u_engine.gen_bank[3].upper_limit`` (+6.9 ps at FF); the top draws 71.89 mW on the workload, 1.348 mW of it in logic (``make power-account``: clock tree 0.700 mW, registers' clock pins 0.350 mW), with its cells leaking 10.7 uW, its worst data transition 76.1 ps at SS (``_20955_/A3``) and its IR drop 1.36%.

Not done
========

- No whole sign-off run of runs 85 to 90 was completed; runs 85 to 90 are trials only.
- ``hclk`` stays 4.5, 3.7 and 2.9 ps later than release 1.3's; its tree was not trimmed or rebuilt.
- Runs 85 to 88 can't be rebuilt from a commit of their own.
- The budget view's inputs' allowance (36 ps) rests on two layouts' trunk spread; no check measures it on each run.
