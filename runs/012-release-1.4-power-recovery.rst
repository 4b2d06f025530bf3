==============================
Release 1.4: power recovery
==============================

Release 1.4 keeps release 1.3's outlines, pins, bumps, spare plan and ``clk`` insertion delay, and gives logic power its further attempts at both levels. Three measures carry it: sizing on the routed layout in the partition's ``recover`` stage, clock gates on the top's registers that hold their data (an RTL change of the top alone), and, so that the top stays a drop-in, its signal pins placed where release 1.3 has them and its mean ``clk`` arrival brought back to release 1.3's on global routes and on the routed layout. Both levels meet their logic power targets with no worse total power, cells' leakage or cell count, but the top's side of ``sym_i`` ends 0.1 ps over its port budget, so release 1.4 is not signed off. The plan and the tables behind each measure stand in the physical plan, *Power recovery in release 1.4*. Every trial below was built by make from the commit that its row names, with an empty build folder, and each that reached GDS was judged by ``signoff run --only power,slack,electrical`` in a folder of its own, by the project's power account and by the drop-in check on its hand-off set.

.. list-table::
   :header-rows: 1

   * - release 1.3
     - release 1.4
   * - .. image:: ../doc/images/creq_top_13.png
          :width: 232
     - .. image:: ../doc/images/creq_top_14.png
          :width: 232
   * - .. image:: ../doc/images/creq_chan_13.png
          :width: 300
     - .. image:: ../doc/images/creq_chan_14.png
          :width: 300

Where the power goes
====================

``make power-account`` sums the sign-off's per-instance power (``power/instances.tsv`` of a ``--only power`` run) by the roles of ``make cell-account``, by drive and by flavour, and reads the same run's activity for the clock gates and registers. On release 1.3's layouts (rebuilt from its commit) the partition's logic draws 4,751 uW and the top's 2,542 uW; release 1.4's figures are those of partition run 79 and top run 84, whose layouts the release rebuilt byte for byte:

.. list-table::
   :header-rows: 1

   * - uW
     - partition 1.3
     - partition 1.4
     - top 1.3
     - top 1.4
   * - clock tree buffers and gates
     - 892
     - 890
     - 939
     - 763
   * - clock pins of the registers
     - 1,369
     - 1,329
     - 1,245
     - 358
   * - registers, the rest
     - 400
     - 369
     - 18
     - 15
   * - synthesized logic
     - 1,513
     - 1,479
     - 52
     - 51
   * - slew, load and length repair
     - 488
     - 477
     - 64
     - 84
   * - repeaters and hold buffers
     - 67
     - 63
     - 56
     - 58
   * - port buffers
     - 22
     - 22
     - 168
     - 166
   * - logic (target: partition 4,647, top 2,291)
     - 4,751
     - 4,629
     - 2,542
     - 1,495
   * - of it the cells' leakage
     - 28.7
     - 28.2
     - 13.0
     - 12.7

The partition's scan flops draw 809 uW in 1,178 ``SDFHx1``, 624 uW in 864 ``SDFHx2`` and 249 uW in 234 ``SDFHx4``; the ``SDFHx4``'s clock pin takes 60% more energy an edge than the smaller three. Its four clock gates are open on 27 to 33% of the cycles and hold 1,906 of its 2,351 registers. At the top, the nine clock gates of release 1.3 are open on under 0.5% of the cycles, while the 1,006 registers on the free clock spend 1,142 of their 1,147 uW at clock pins on edges whose data holds:

.. code-block:: text

   register                                      bits  clocked   holds  clock pin  wasted uW  enable
   u_engine.centre                                128   100.0%  100.0%     190.02     190.02  ungated, enable mux
   u_engine.lck_ll                                 64   100.0%  100.0%      91.47      91.47  ungated
   u_engine.lck_ul                                 64   100.0%  100.0%      90.30      90.30  ungated
   u_engine.mean_in                                64   100.0%  100.0%      84.88      84.88  ungated
   u_bridge.wdata                                  32   100.0%  100.0%      43.90      43.90  ungated, enable mux
   u_bridge.core_rdata                             32   100.0%  100.0%      43.21      43.21  ungated, enable mux

The spare flip-flops draw 82.8 uW in the partition and 98.1 uW at the top, with 37.0 and 50.7 uW in tree buffers that reach only them. They stay on the running clock (DR-41).

In release 1.4 the partition's scan flops are 1,911 ``SDFHx1``, 301 ``SDFHx2``, 3 ``SDFHx3`` and 68 ``SDFHx4`` (1,615 uW, 1,687 before), and its synthesized logic and repair cells draw 45 uW less. At the top 30 clock gates hold all but 356 registers, which spend 338 uW at their clock pins, and the new gates are open on 0.1 to 13% of the cycles; the clock tree draws 176 uW less, since the branches behind the gates stand still with their registers.

Sizing after routing
====================

The ``recover`` stage first swaps flavours back as in release 1.3, then takes cells down in drive on the routed, extracted layout: registers first, since their clock pins switch on every edge, then logic cells, in order of slack. A step is kept only where every path through the cell keeps 30 ps of setup at SS before the new route and the hold margin plus 4 ps at FF, the cell's drivers lose neither, and its output stays within the slew margin. The kit's thinnest drives (``*xp*``, ``*x1p5``), which the repairs never choose on estimated wires, may be taken, each timed on its own wire. The nets of every sized cell are then routed again, extracted and timed, and a driver on such a net whose edge passes the repair's slew margin takes a faster flavour of its size. The partition's cells stop at 50.5% utilization without spares, so that the outline's 52% holds within 0.02 with and without them. The top is not sized in release 1.4: sizing its registers gave 0.06 mW (trial A), its clock gates take its logic power far below target, and on run 82 the new routes of its sized registers' nets left an untouched net over the slew limit.

The stage was developed on copies of release 1.3's routed layouts, outside the run table. Those runs showed what set the final rules:

- Taken down to 20 ps with no bound, the partition's sizing changed 11,666 cells and its logic power fell to 4.482 mW, but its utilization fell to 49.5% and, with the sizing ahead of the flavour swaps, its cells leaked more than release 1.3's. Sizing now follows the swaps and stops at the outline's bound.
- Accepted at 20 ps, paths through many sized cells lost up to 13 ps once their nets were routed again (+7.0 ps at SS on ``u_phase_det.t_i[21]``). Restoring the cells on failing paths and routing again made it worse (+3.7 ps), so the stage takes a cell down only with 30 ps in hand and routes once.
- A new route beside the partition's worst sample hold path (``smp_valid`` into ``u_in.pairs[61]``) moved it by 0.1 to 0.3 ps. Nets that carry paths within 4 ps of the hold margin keep their wires, and a path that sizing did not touch may lose 0.5 ps of hold and 3 ps of setup to its neighbours' new routes.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - partition logic mW / cells' leakage uW
     - top logic mW / cells' leakage uW
     - drop-in check
   * - A, run 78
     - 93b7682
     - 4.630 / 28.2 (electrical fails)
     - 2.483 / not measured
     - clk +11.3 ps at SS
   * - B, run 79
     - 2e2d06d
     - 4.629 / 28.2, kept
     - 1.514 / 13.8
     - north pins moved; clk +12.9, hclk +12.7 ps
   * - C, run 80
     - edb55e1
     - as run 79
     - stopped in the recover stage
     - hclk not within 1.8 ps after trim
   * - D, run 81
     - 7e39d16
     - as run 79
     - not measured (setup -2.8 ps)
     - hclk +11.9 ps
   * - run 82
     - acfaec8
     - as run 79
     - stopped in the recover stage (slew)
     - not run
   * - run 83
     - aa2b6ef
     - as run 79
     - 1.495 / 12.6 (electrical fails)
     - hclk +11.9 ps
   * - run 84, the release
     - 20d203a
     - as run 79
     - 1.495 / 12.7
     - pins and clk equal, hclk +11.9 ps

Trial A, run 78 (commit 93b7682): sizing at both levels. In the partition 5,162 cells went down in 8,437 steps and 10,175 nets were routed again, with no router marker. Logic power fell to 4.630 mW and setup and hold held at +14.7 and +5.4 ps, but the sign-off's electrical check failed on two pins that the flow had read under the limit:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_lms.x_i[3]$_DFF_P_/D 0.08056 ns (at most 0.08), _37193_/Y 0.08026 ns (at most 0.08)

Both hang on a net that sizing had routed again. From trial B on, a driver on such a net whose edge passes the repair's 10% slew margin takes a faster flavour; 13 drivers did in the partition, and the electrical check passes. The top sized 1,398 registers and drew 2.483 mW (2.542), with every check passing, but the hand-off's drop-in check found its ``clk`` reference arrival at +11.3, +6.0 and +3.8 ps from release 1.3's at SS, TT and FF: a top laid out anew on the sized partition's views builds a different tree.

Trial B, run 79 (commit 2e2d06d): the same sizing with the slew guard, and the top's clock gates. The partition's layout is the one that release 1.4 keeps (its DEF and GDS are byte for byte those of runs 80, 81 and the release). At the top the 21 new gates cut logic power to 1.514 mW, 40% below release 1.3's, with setup +22.5 ps and hold +7.6 ps, but the drop-in check failed on 98 pin shapes of the north edge, which the pin placer had moved for the new netlist, and on both clocks (``clk`` +12.9 to +5.9 ps, ``hclk`` +12.7 to +7.4 ps). The top's cells also leaked 13.82 uW against release 1.3's 13.0 uW, 0.56 uW of it in 164 SLVT port buffers on the sample inputs, whose paths the later clock had tightened.

Trial C, run 80 (commit edb55e1): the gated RTL with one writer for each register (DR-44), the top's pins from release 1.3's abstract, and the arrival trim. All 404 signal pins stood where release 1.3 has them. The trim brought ``clk`` to +0.3 and -0.3 ps at SS and FF in two flavour steps, but ``hclk``'s steps moved SS three times as far as FF and left it 2.3 ps off at FF, so the stage stopped:

.. code-block:: text

   arrival: clkbuf_wait_141639 takes BUFx4_ASAP7_75t_L, clk's mean SS +1.4, FF +0.1 ps from its reference
   arrival: clkbuf_leaf_5_clk takes BUFx4_ASAP7_75t_L, clk's mean SS +0.3, FF -0.3 ps from its reference
   arrival: clkbuf_0_hclk takes BUFx16f_ASAP7_75t_L, hclk's mean SS +0.5, FF +3.3 ps from its reference
   ...
   STAGE FAILED: hclk's mean arrival is 2.3 ps from its reference after 4 steps

Trial D, run 81 (commit 7e39d16): the trim on ``clk`` alone. The drop-in check passed on every pin, shape, outline, power pin and bump and on ``clk`` (within 0.6 ps at SS, TT and FF), with ``hclk`` at +11.9, +8.3 and +6.7 ps. The top's setup failed at sign-off by 2.8 ps on one path, from the ``u_means`` memory through twelve slew buffers into ``u_engine.old_mean[1]``, which stands behind the work registers' clock gate and is clocked 88 ps before the memory:

.. code-block:: text

   fail setup/func/SS: -0.002789 ns (at least 0), u_engine.u_means.u_macro/rd_out[1] to u_engine.old_mean[1]$_DFFE_PP_/D; 1 of 6289 endpoints miss, by 0.002789 ns in all

The flow read it at -2.0 ps, but its own worst paths were the samples' inputs against the partition's budget view (-19.9 ps), so the ECO stage, which swaps the cells of the 100 worst endpoints to faster flavours, never reached it. The samples' paths were that far down because the top's clock had come out late on global routes, and the repair there had grown the samples' 81 ``BUFx4f`` port buffers to ``BUFx6f`` for it; the top's cells leaked more than release 1.3's for the same reason.

Run 82 (commit acfaec8) trims ``clk`` on global routes as well, before the repair there, and holds the recover stage's swaps and sizing to the figures taken once the clock stands at its reference. On global routes the mean stood 15 ps late at SS and two steps brought it to -0.5 and +0.5 ps; the repair then kept the samples' port buffers at release 1.3's 77 ``BUFx4f`` and 87 ``BUFx6f``, and the memory path of run 81 was the worst path there (-17.7 ps); the ECO stage swapped 14 cells to faster flavours, after which a sample input was the worst (-2.8 ps, against the partition's budget view). Sizing the top's registers then left one net that it had not touched, from an SLVT ``INVx3`` over 25 um of wire, at 82.8 ps at SS, from the new routes beside it, and the stage stopped, since no faster flavour of that inverter exists.

Run 83 (commit aa2b6ef) leaves the top unsized. Logic power is 1.495 mW, the cells leak 12.6 uW, and setup and hold are +26.1 and +7.1 ps at sign-off, but two repeater inputs read 80.2 and 80.1 ps at SS:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst load_slew39937/A 0.08018 ns (at most 0.08), load_slew39898/A 0.08007 ns (at most 0.08)

Their drivers, ``BUFx6f`` repeaters, had been swapped back from SLVT to RVT, which the swap-back allows where the driver's own output stays within the 10% slew margin; the far pins of their long nets are slower than the output. At the top the swap-back now holds the margin at every load of the cell's nets.

Run 84 (commit 20d203a) is the release candidate's build by ``make release`` from a clean checkout, judged here by the same ``--only`` runs on a copy of it while the release's own sign-off ran. The top draws 1.495 mW of logic power with its cells leaking 12.7 uW, setup and hold are +26.1 and +7.1 ps, and the worst data transition is 75.6 ps at SS (``_21302_/B1``). The drop-in check passes on every pin, outline, power pin and bump of both levels and on ``clk`` at both levels, and finds ``hclk`` late:

.. code-block:: text

   level      clock  corner release 1.3     set difference   mean
   creq_chan  clk    SS           271.9   272.3       +0.4   +0.3
   creq_top   clk    SS           493.3   493.5       +0.2   -0.7
   creq_top   clk    TT           343.5   342.7       -0.8   -0.1
   creq_top   clk    FF           259.1   258.5       -0.6   +0.4
   creq_top   hclk   SS           128.0   139.9      +11.9  +11.8
   creq_top   hclk   TT            90.0    98.2       +8.2   +8.3
   creq_top   hclk   FF            69.0    75.7       +6.7   +6.7
   CHECK dropin: FAIL 6 differences from release 1.3

Release
=======

``make release`` on a clean checkout of the candidate 20d203a beside the locked limits and bench, with ``build/`` empty, built partition run 79's layout byte for byte and top run 84, and gave (``runs/release-1.4/``):

.. code-block:: text

   SIGNOFF PASS creq_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 72.039, recorded as 73.574 (within 1.47)
   SIGNOFF FAIL creq_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   CHECK flat-timing: PASS setup WNS 15.5 ps at SS, hold WNS 7.6 ps over SS FF in func and shift modes (spef)
   CHECK port-budgets-creq_top: FAIL 1 of 24 groups miss their limit: sym_i 575.1 ps over 575.0
   CHECK port-hold-budgets-creq_top: PASS 24 groups within their limits, least margin 5.6 ps (smp_valid)
   CHECK dropin: FAIL 6 differences from release 1.3

The top's ``record`` check fails because its power fell 2.1% below the figure recorded for release 1.3, by more than the check's 2%. A whole run of the top with ``--record`` renews the figure and was not made: ``--only power --record`` on the same layout wrote 12.464 mW, the top's own power with the partitions counted at none, which the whole run would not match, so that figure was not kept. The top's side of ``sym_i`` takes 575.1 ps against its budget of 575 ps, so a project check of the requirements fails and release 1.4 is not signed off. The symbol and read data groups have less margin than on release 1.3 (``sym_q`` 2.9 ps, ``cfg_rdata`` 4.1 ps, against 11.9 ps at least before). No attempt on them has been made yet. The drop-in check fails on ``hclk`` alone, as on run 84.

Worst paths
===========

At sign-off (``--only power,slack,electrical`` of partition run 79 and top run 84, the layouts of the release):

.. code-block:: text

   creq_chan setup/func/SS  +14.7 ps  smp_i1[8] to u_in.pairs[28]$_SDFFE_PP0P_/D
   creq_chan hold/func/FF    +5.4 ps  smp_valid to u_in.pairs[61]$_SDFFE_PP0P_/D
   creq_top  setup/func/SS  +26.1 ps  u_engine.u_means.u_macro to u_engine.old_mean[1]$_DFFE_PP_/D
   creq_top  hold/func/FF    +7.1 ps  hwdata[27] to u_slave.bus_wdata[27]$_DFFE_PP_/D

The partition's worst paths are release 1.3's, at release 1.3's figures (+15.5 and +5.4 ps): sizing touched no path under 30 ps. The top's worst setup path is the memory read that failed on run 81, now with its repeaters swapped to faster flavours by the ECO stage. The top's hold at FF falls from +9.6 to +7.1 ps on another AHB-Lite input.

Not done
========

- Release 1.4 is not signed off: the top's side of ``sym_i`` is 0.1 ps over its port budget (a project row in ``signoff/pending``), and the top's recorded power in ``runs/signoff.csv`` is release 1.3's until a whole run with ``--record`` renews it.
- ``hclk``'s arrival at the top's registers is 11.9, 8.2 and 6.7 ps later than release 1.3's at SS, TT and FF, over the 2 ps of a drop-in. The gated top's ``hclk`` tree came out one level deeper (16 buffers, 14 before), and flavour steps of its upper buffers moved SS about three times as far as FF (run 80), so no such trim could bring all three corners within 2 ps; a resized or rebuilt ``hclk`` tree was not tried. The integration notes ask for the chip's ``hclk`` tree to be balanced again.
- The top is not sized after routing, and no hold buffer is taken out or made smaller beyond what sizing's guard allows in the partition; clock tree buffers are not resized, and spare flip-flops stay on the running clock (DR-41).
- The partition's leakage stays a project row (0.415 mW against 0.350 mW); its memories leak 0.387 mW of it (DR-38).
- The partition's hold at FF is +5.4 ps against the 5 ps floor, as in release 1.3.
- The development runs of the sizing stage (on copies of release 1.3's layouts) are not in the run table, and their figures can't be rebuilt from a commit.
- Lint of the RTL (``verilator --lint-only -Wall``, DR-44) was run by hand and is not a make target.
