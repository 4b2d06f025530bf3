====================================================
Spare cells, hold budgets and release 1.1
====================================================

These runs give both levels spare cells for metal-only changes, give every port budget group a hold budget so that each path's hold is repaired at one level only, sign both levels off again and release the result as 1.1. The RTL is the frozen RTL of c8a524c throughout. Figures are the flow's at SS, with hold at FF, unless they are marked as the sign-off command's or a check's. Runs 47 and 48 were trial builds in folders of their own, on the flow of the time with their budgets changed.

Spare cells
===========

The spare step (``flow/spares.tcl``) runs between the power grid and placement and places the clusters that the physical plan describes under *Spare cells*: 32 clusters of 16 cells on an 8 by 4 grid in the partition, 16 clusters of 17 cells on an 8 by 2 grid over the top's north block, and one cluster of 14 gates and ties beside each partition in the west strip and in the east channel. Each cluster goes to the nearest run of free sites that holds it whole, clear of taps, macros, halos and placement blockages. Gates and ties are marked dont_touch, every spare is fixed, and every later stage compares each spare's cell and place with the step's list.

**Run 46, a near miss at any price.** The first partition with spares routed at 54.2% utilization with 36,489 cells. The repair on global routes had found 10 endpoints within its 5 ps margin and, in its closing step for near misses, put 4,897 inverters into them:

.. code-block:: text

   [INFO RSZ-9940] A near miss is worth more: slack beyond -setup_margin -0.35 % of the period before,
   +0.23 % now, for +4.78 % of area, at up to 9 % of area for 1 % of period.

The router's ``set_opt_config -area_per_period`` prices a per cent of period in per cent of area, 1.2 by default, and raises the price up to 81 for a near miss unless it is set under 3. The placement, tree and route stages now set it to 1.2 through the router hook ``plain_setup_prices`` (``tools/``).

**Run 50, buffering at placement.** With the budgets of release 1.1 the partition's placement repair left one endpoint 3.7 ps short after sizing, and its buffering pass then put 6,818 buffers in (+7.5% of area, 38,532 cells, 54.8% utilization), which the price setting did not stop. The top's placement repair already sized only, for the same kind of cause (2,517 buffers on the link buses in an earlier run); the partition's now does too, and the tree and route stages repair what sizing leaves. Run 51 placed 30,169 cells and routed at 52.1%.

.. list-table::
   :header-rows: 1

   * - level, run
     - cells with spares
     - without
     - spares
     - utilization with / without
     - farthest register from a cluster
   * - ``creq_chan``, 51
     - 32,304
     - 31,792
     - 512
     - 0.521 / 0.514
     - 12.1 um (limit 14)
   * - ``creq_top``, 52
     - 22,102
     - 21,718
     - 384
     - 0.677 / 0.677
     - 16.4 um (limit 17)

The partition is within 0.02 of the 52% target, and the top within its ceiling of 24,000 cells. Against release 1.0 (31,193 and 21,104 cells) the partition has 599 more cells without its spares, mostly hold buffers on the samples (below), and the top 614 more, 493 of them repair buffers. The spares placed in the partition moved by up to 6.1 um from their grid points (``c00`` beside the history file), and at the top by up to 10.7 um (``n15`` below ``mem_locked``). The first top run with spares stopped in the tree stage on the placement check, since the top pads every buffer by a site and the spare buffer stood against its neighbours; the spare step now leaves a site on each side of it.

The structure, equivalence and RTL checks of the sign-off command took the spares without an entry (``structure``, ``equiv``, ``rtl`` pass on trial run 47 and in the whole runs below): the spare gates' outputs are unconnected, and the spare flops are observable only through the scan chains, which those checks compare with ``scan_en`` at 0.

Hold budgets
============

**Where hold was repaired.** Up to release 1.0 every budgeted group had a minimum delay of 0 ps. Counting hold buffers on the paths through each budgeted pin of flow runs 43 and 44 (by walking buffers from each pin, with a scratch script not kept in the project), and reading the top's side at FF with the new hold check:

.. list-table::
   :header-rows: 1

   * - group
     - partition's hold buffers (pins)
     - top's hold buffers (pins)
     - top's side at FF, ps
   * - ``smp_*``
     - 22 (16 of 41)
     - 146 (140 of 164)
     - -14.2 to -21.2, about -38 without the top's buffers
   * - ``sym_*``
     - 0
     - 1
     - -7.5 to 0.2
   * - ``cfg_``, ``lck_``, ``rst_n`` in
     - 438 (111 of 112)
     - 0
     - 40.3 (``rst_n``) to 125.2
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - 0
     - 0
     - 38.0 to 89.6
   * - ``lck_valid``, ``lck_mean``, ``lck_sat``
     - 0
     - 4 (3 of 72)
     - 29.3 to 71.1

Only the samples were repaired at both levels. The top delivers them before the partition's mean arrival, since its inputs count from its own reference register and the partitions are clocked about 50 ps later at FF, so the 0 ps minimum input delay was optimistic by about 38 ps: the partition repaired against it and the top repaired the rest against the partition's view, each to its own 6 ps margin. On ``ch3_smp_valid`` the top's side was -14.2 ps with two hold buffers (23.4 ps at FF) and the flat hold slack 18.9 ps. The link inputs were repaired by the partition alone, against a 0 ps that the top exceeded by 40 ps or more.

**Which level repairs the samples (runs 47 and 48).** Run 47 set the samples' hold budget at -45 ps, below what the top gives without repair, so the partition repairs them alone: the top then kept no hold buffer on them, and both checks passed. Run 48 set it at +30 ps, so that the top would repair them alone: the partition took none, and the top 547, but its side stopped at 3.8 to 7.3 ps after the partition's mean, since the top's hold repair reads the partition's FF view, which shows the partition's real hold need, not the budget. A budget view for hold would be needed for that split, and the partition knows the clock arrival of each input register, so the samples are repaired in the partition.

**The budgets.** The hold budgets are set at what the top gives at FF without repair on runs 43 and 44, less 7 to 15 ps: samples -50, symbols -15, link inputs 40, ``cfg_`` outputs 25, ``lck_`` outputs 15 ps. With the top's hold buffers gone from the samples, its setup side there fell, and the samples' budget moved from 525 to 475 ps. The symbols' moved from 545 to 575 ps after run 49, where the top, which repairs the symbols' hold, took 561.8 ps on ``sym_valid``. ``make check-port-budgets`` now also runs at FF: the top's side of each budgeted pin must reach its group's hold budget, and the partition must hold with each port at its hold budget. Its self-test sets the samples' hold budget to -300 ps and must see the partition fail. The shift mode's constraints take the same hold budgets, since the paths are the same; the first whole sign-off of run 51 (whole run 12) failed hold in the shift mode by up to 14.8 ps on 90 to 109 link inputs, whose functional budget of 40 ps had taken their hold buffers, against the shift mode's 0 ps.

**The budget view (runs 51 and 52).** On run 51 the top's side of ``cfg_rdata`` reached 747.1 ps against its budget of 735 (``u_chan1/cfg_rdata[19]``, 21 repeaters from the partition's pin to the engine), while the top's repair, timed with the budget view, saw 1.3 ps of slack on it. The budget view lengthened each arc by the partition's slack against its budget. That slack counts the partition's reference register at its early arrival and the launching register at its late one, which the view's arcs do not, and the top's late cell derate of 1.10 lengthens the view's arcs again: on ``cfg_rdata[19]`` the view gave 324.7 ps from the clock pin, and the partition's own timing 156.0 ps from its mean arrival, 372.5 ps with its mean insertion of 216.5 ps. ``flow/budget_view.py`` now shifts each budgeted arc so that, read at a nominal clock edge (15 ps), data edge (30 ps) and load (4 fF) and lengthened by the top's derate, it gives the partition's side at exactly its budget. On run 52 the top's side of ``cfg_rdata`` is within its budget, with the least margin of the groups at 16.1 ps (``smp_i0``).

``make check-port-budgets`` on partition flow run 51 and top flow run 52 (least margin of each group, ps):

.. code-block:: text

   CHECK port-budgets-creq_chan: PASS 24 groups within their limits, least margin 9.7 ps (smp_i0)
   CHECK port-budgets-creq_top: PASS 24 groups within their limits, least margin 16.1 ps (smp_i0)
   CHECK port-hold-budgets-creq_chan: PASS 24 groups within their limits, least margin 19.8 ps (smp_q0)
   CHECK port-hold-budgets-creq_top: PASS 24 groups within their limits, least margin 7.3 ps (sym_i)

   group (ps)                    budget  hold  top side, setup / hold      partition, setup side / hold need
   smp_*                         475     -50   458.9 / -37.4 (smp_i1)      428.0 (smp_i0) / -69.8 (smp_q0)
   sym_*                         575     -15   533.7 / -7.7 (sym_i)        247.2 (sym_q) / -42.5 (sym_i)
   cfg_, lck_, rst_n inputs      630      40   523.8 (lck_ul) / 51.2 (rst_n)  198.5 (lck_ack) / 14.3 (lck_centre)
   cfg_ack, cfg_err, cfg_rdata   735      25   704.5 / 44.5 (cfg_rdata)    166.9 / -17.5 (cfg_rdata)
   lck_valid, lck_mean, lck_sat  580      15   456.3 / 41.8 (lck_mean)     212.5 (lck_valid) / -31.7 (lck_mean)

The top's setup side must stay at or under the budget and its hold side at or over the hold budget; the partition's setup side must stay at or under what the budget leaves of the 912.8 ps (437.8, 337.8, 282.8, 177.8 and 332.8 ps), and its hold need at or under the hold budget.

After the change no budgeted path carries a hold buffer at the top, and the partition repairs the samples and the link inputs.

The sample path
===============

.. list-table::
   :header-rows: 1

   * - 
     - release 1.0 (runs 43 and 44)
     - release 1.1 (runs 51 and 52)
   * - hold buffers on the samples, partition
     - 22 on 16 pins; ``smp_valid`` 3 (``hold68963``, ``hold68964``, ``hold88260``), 118 ps at SS
     - 262 on 41 pins; ``smp_valid`` 3 (``hold59218`` and ``hold59219`` before the port buffer, ``hold74172`` before ``u_in.pairs[36]``), 118 ps at SS
   * - hold buffers on the samples, top
     - 146 on 140 pins (``ch2_smp_valid``: one after the port buffer)
     - none
   * - partition setup at SS / hold at FF, sign-off
     - +1.4 / +13.8 ps
     - +7.7 / +13.0 ps (whole run 13)
   * - top setup at SS / hold at FF, sign-off
     - +15.8 / +5.9 ps
     - +30.2 / +4.7 ps (whole run 6)
   * - flat setup at SS / hold at FF
     - +7.2 / +5.6 ps
     - +6.0 / +5.9 ps

The data bits' paths in the partition are short (the port buffer and the input register's multiplexer), so their hold buffers fit: ``smp_i0[6]`` takes seven, 101 ps at FF and 266 ps at SS, and keeps 9.7 ps of setup. ``smp_valid`` runs through the input registers' enables and takes three. The tree stage repairs the samples' hold on wires estimated from placement, where ``smp_i0[6]`` reads 13.5 ps at FF with its seven buffers; on the extracted layout the same path reads 34.0 ps, so the buffers leave 19.8 ps or more at FF where 6 is asked. SS does not bind (100 ps or more). The samples' hold now costs 262 cells in each partition where the two levels took 22 and about 37 a partition before.

Three margins fall below release 1.0's. The partition's hold at FF is +13.0 ps against +13.8: its worst hold path is not a port path but a scan-chain path inside the LMS (``u_lms.frame_error_q[0]`` into the scan input of ``u_lms.high_i[14]``), which the flow repairs to its 6 ps margin on estimated parasitics, and the new placement leaves it 0.8 ps lower after extraction. The top's hold at FF is +4.7 ps against +5.9, on the AHB-Lite data inputs (``hwdata[19]`` into ``u_slave.bus_wdata[19]``), which the flow also repairs to 6 ps on estimated parasitics and which keep 4.7 ps after extraction. The ``hclk`` tree now reaches the 16 spare ``hclk`` flops across the north block, and its insertion rose from 82.5 to 140.3 ps at SS and from 44.9 to 74.2 ps at FF, so these registers and their repair differ from release 1.0's; the 1.2 ps between the two releases was not traced further. Flat setup at SS is +6.0 ps against +7.2: the flat worst path is now inside each partition's phase detector (``u_phase_det.s_i[14]`` to ``u_phase_det.t_q[22]``), which the partition's own sign-off reads at +11.7 ps and the flat check, with its own extraction, at +6.0. The partition's setup rose from +1.4 to +7.7 ps and the top's from +15.8 to +30.2 ps, and flat hold from +5.6 to +5.9 ps.

Sign-off
========

The partition's first whole run on run 51 (whole run 12) failed ``slack`` in the shift mode only, at every corner (-14.8 ps at TT, on ``lck_centre[21]`` into ``u_nco.centre[21]``; 90 to 109 endpoints), since the shift constraints still gave every input a minimum delay of 0 while the functional hold budget of 40 ps had let the partition's repair take the hold buffers out of its link inputs. The shift constraints now take the functional table's hold budgets, and the sign-off configuration lists them per group. The layout did not change.

.. code-block:: text

   partition whole run 13, on partition flow run 51
   PASS  slack        36 of 36 items passed, 106 s
   SIGNOFF PASS creq_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   top whole run 6, on top flow run 52 with the four partitions of run 51
   PASS  slack        48 of 48 items passed, 139 s
   PASS  ir           2 of 2 items passed, 647 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS creq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst paths of the two runs, and what limits each:

.. code-block:: text

   partition, setup at SS (ps)
     +7.7   smp_valid -> u_in.pairs[36]            sample budget of 475 ps, three hold buffers (118 ps)
     +8.4   smp_i0[6] -> u_in.pairs[6]             sample budget, seven hold buffers (266 ps)
     +11.7  u_phase_det.s_i[14] -> u_phase_det.t_q[22]   the phase detector's product stage
   partition, hold at FF (ps)
     +13.0  u_lms.frame_error_q[0] -> u_lms.high_i[14] (scan input)   repair margin of 6 ps, then extraction
     +13.8  u_lms.high_i_cos[5] -> u_lms.low_i_cos[16]                 the same
   top, setup at SS (ps)
     +30.2  ch1_smp_i0[6] -> u_chan1               376 ps outside, the port buffer and the partition's setup arc
     +30.6  ch1_smp_valid -> u_chan1               the same
   top, hold at FF (ps)
     +4.7   hwdata[19] -> u_slave.bus_wdata[19]    0 ps minimum delay from the hclk reference, repair margin of 6 ps
     +4.9   hwdata[21] -> u_slave.bus_wdata[21]    the same

The project's checks on the same layouts all pass: scan shift (4 chains of 586 to 587 flops in the partition, 18 chains of 129 to 2,620 at the top, the spare flops among them), the four-state simulation, clock wiring (trunk 99.4% on M5-M6 in the partition, 98.9% on M6-M7 at the top, nothing off its layers), clock skew, flat timing (+6.0 ps setup at SS, +5.9 ps hold at FF), SLVT share (15.9% and 15.6%), clock slew (41.0 and 44.2 ps worst), the port and hold budgets, and the floorplan and spare cell check of both routed levels. The flat timing check first failed on these layouts with 2,046 of 162,882 drivers unannotated (1.3%, over its 1% guard): 1,824 of them are the spare gates' unconnected outputs. It now counts only drivers on a net, and a self-test that drops every other net of the partition's SPEF must see it fail.

Release 1.1
===========

Commit 07c740b is the release candidate. From a clean checkout of it in a folder beside the project's locked limits, so that the lock check had its copy to compare, and with ``build/`` an empty folder, ``make release`` built both levels from the RTL to GDS, ran ``make signoff`` at the sign-off command's release bars and then ``make handoff``, in 42 minutes:

- ``creq_chan`` and ``creq_top`` give SIGNOFF PASS at the release bars, the lock and record checks passing (``runs/signoff/creq_chan-release-1.1.txt``, ``creq_top-release-1.1.txt``).
- Every project check passes with the figures of the working layouts, and so does the floorplan and spare cell check of both routed levels (``runs/release-1.1/verdicts.txt``).
- Both levels' DEF and GDS are byte for byte those of flow runs 51 and 52.
- ``make handoff`` built all 48 files of the hand-off set, the two spare cell lists among them, with every GDS and SDC read-back check passing. Its manifest (``runs/release-1.1/manifest.txt``) names commit 07c740b with a clean work tree, and every file equals, by SHA-256, the set built on the working layouts.

.. code-block:: text

   SIGNOFF PASS creq_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS creq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   build/handoff/manifest.txt: 48 files at 07c740b227d3, work tree clean

Review
======

The spare cell plan and the hold budgets were reviewed as the plan was, with only the requirements and the plan, and the findings stand in the design review as DR-21 to DR-27. One was rejected by the routed layouts (DR-21, the samples' setup at a -50 ps hold budget), two did not apply to this design but led to clearer text (DR-22 and DR-23), and the rest were fixed in the plan or stated as limits.

Not done
========

- No metal-only change was made on the spare cells, so the equivalence map that such a change needs and the sign-off command's ``frozen`` check of the base layers are untried.
- The samples' hold repair in the partition takes 262 cells in each copy (7 on some data bits), where the two levels took about 59 a partition together before. The tree stage's estimate reads the samples' hold about 20 ps worse at FF than the extracted layout does; taking hold buffers out again after routing, on extracted wires, would save some of these cells, and was not tried.
- The budget view is read at one nominal clock edge, data edge and load; a top whose clock edges or loads at the partition's pins differ much from them can still drift from the budgets, which the check would show.
- The hold check counts only the budgeted groups; the scan pins keep their minimum delay of 0 at both levels.
