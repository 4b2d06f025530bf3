=======================================
Release 1.3: area and power recovery
=======================================

Release 1.3 has release 1.2.1's function and bench, and places and routes both levels anew to give back the area and power that closure had spent. ``rtl/`` takes ``eco/start_fail_irq.patch`` and is frozen at 552d3bf, ``tb/`` and the vectors equal the locked bench, and both levels' bench configurations run release 1.2.1's run list. The all-layer change's flow left the main line, which builds one top again. The measures and their reasons stand in the physical plan, *Recovery in release 1.3*. This record gives what each trial showed and the figures of the layouts that were signed off (partition flow run 68 rebuilt as run 76, top flow run 76, commit b3c6f84).

.. list-table::
   :header-rows: 1

   * - release 1.2.1
     - release 1.3
   * - .. image:: ../doc/images/creq_top_routed.png
          :width: 240
     - .. image:: ../doc/images/creq_top_13.png
          :width: 232
   * - .. image:: ../doc/images/creq_chan_routed.png
          :width: 300
     - .. image:: ../doc/images/creq_chan_13.png
          :width: 300

Partition
=========

Three measures remove most of what the partition spent. Scan flops may take ``SDFHx2`` to ``SDFHx4`` instead of a buffer behind an ``SDFHx1``, and the repair after placement then leaves setup with enough slack that the ECO stage on extracted wires adds no cell (727 on run 51). Hold is repaired with the kit's delay cells, and the tree's repair on placement estimates stops 15 ps short of the margin, so the sample inputs take 99 buffers a copy instead of 262. A new stage, ``recover``, swaps flavours back on the routed layout wherever every path through the cell keeps 20 ps at SS: 3,912 cells from SLVT to LVT and 5,034 from LVT to RVT, and the SLVT share falls from 15.9% to 3.3%.

Only ``HB3xp67`` and ``HB4xp67`` were first freed (run 66). Their delay at SS took the sample inputs' setup margin: the worst path ran from ``smp_q0[8]`` to ``u_in.pairs[18]`` at +6.1 ps, against +19.9 ps on run 62 with all four cells. All four stay free.

The partition's whole sign-off run 15 (``signoff run signoff/creq_chan.toml -j 8 --record``) gives **SIGNOFF PASS**, 28 checks passed:

.. code-block:: text

   slack setup/func/SS 0.015514 ns (at least 0), smp_q0[6] to u_in.pairs[16]$_SDFFE_PP0P_/D
   slack hold/func/FF 0.005368 ns (at least 0), smp_valid to u_in.pairs[61]$_SDFFE_PP0P_/D
   electrical slew/func/SS 0 pins over; worst _45298_/A 0.07251 ns (at most 0.08)
   power total 15.02 mW on the run test=workload, mode func, corner TT
   ir drop/VDD 0.31757 % (at most 0.5), 2.22 mV at u_lms.u_taps.u_macro (72.16, 10.704)
   mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   mutants control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The worst hold is the sample input that the delay cells now close 5.4 ps past zero, where release 1.2.1 closed the partition at +13.0 ps with 163 more buffers on the samples. Its margin over the 5 ps floor is thin, and flat timing reads the whole block's hold at +7.6 ps.

Top
===

The top's cells are set by its link repeaters. On release 1.2.1 the repair priced every signal wire at the kit's 32.3 ohm and 0.173 fF per um and buffered the ``cfg_`` and ``lck_`` buses with ``BUFx2`` and ``BUFx3`` first (4,206 repeaters, 23 to 32 um apart). Starting the top's repeaters at ``BUFx4`` (run 65) took them to 3,209, and the other repair from 3,775 cells to 2,415.

The east channel narrows from 30.24 to 23.76 um. Its global route left no overflow on every run at that width (runs 64, 65, 71 and 76), with the tightest spot at 118 to 119% of what the detailed router can fill, at x = 150 to 154 um halfway down the channel, and detailed routing left no violation.

Four trials did not help and were not kept:

- Run 64 priced the top's signal wires at the buses' routed layers, 23.3 ohm and 0.162 fF per um. The repair after placement then spaced the repeaters for an RC that the global routes did not give: the repair on global routes found 562 slew misses and 202 long wires and added 2,503 cells.
- Run 72 repaired after placement at the routing stage's 25% slew margin. It added 934 cells at placement and the repair on global routes still added 1,661 link repeaters.
- Run 73 kept the samples' real arcs in the budget view. Run 74 also kept the spare field's clusters off the mouth of the east channel. Neither changed the repair on global routes, which started at -134 and -185 ps on ``cfg_rdata`` into ``u_bridge``.

What did help came from two budget faults that the port checks found, not from the repair's settings.

The top's side of ``lck_boost`` and ``rst_n`` into ``u_chan0`` read 32.6 and 26.2 ps against their hold budget of 40 ps (run 69):

.. code-block:: text

   lck_boost   in      40   40.0   32.6    -7.4  u_chan0/lck_boost[1]
   rst_n       in      40   40.0   26.2   -13.8  u_chan0/rst_n

The top's repair times hold against the partition's real FF view, which asks the top only for what the partition can bear. Closing the top's hold 24 ps past zero (run 70) took 1,408 hold buffers and still left ``cfg_wdata`` and ``rst_n`` short. The budget view now has an FF copy, in which each budgeted input's hold constraints are raised by that pin's hold slack in the partition, so the top's repair holds its side to the hold budget. Every port and hold budget is met from run 71 on.

Flat timing then read -29.0 ps at SS, 49 ps worse than the top alone, on the top's own ``clk`` chain output:

.. code-block:: text

   Startpoint: u_engine.gen_sequencer[3].u_sequencer.ctrl[19]$_DFFE_PP_
   Endpoint: scan_out[16] (output port clocked by clk)
       1279.9   data arrival time
       1250.9   data required time

The path runs from the north block to the south edge through eleven repeaters. Flat timing places the port's output delay on the mean clock arrival of every register, the partitions' too, which lies earlier than the top's own mean. The layout now holds that port 60 ps tighter than its constraint. On run 76 flat timing reads +16.9 ps, and the repair on global routes added 645 link repeaters where run 71's added 1,636, so the chase of that path had been a large part of the route stage's buffering.

The top's whole sign-off run 7 (``signoff run signoff/creq_top.toml -j 8 --record``) gives **SIGNOFF PASS**, 29 checks passed:

.. code-block:: text

   slack setup/func/SS 0.026188 ns (at least 0), u_engine.mean[0]$_DFFE_PP_/QN to u_engine.work[112]$_SDFFE_PP0P_/D
   slack hold/func/FF 0.009629 ns (at least 0), hwdata[31] to u_slave.bus_wdata[31]$_DFFE_PP_/D
   electrical slew/func/SS 0 pins over; worst u_chan1/lck_ll[5] 0.07761 ns (at most 0.07988)
   power total 73.57 mW on the run test=workload, mode func, corner TT
   ir drop/VDD 1.3797 % (at most 2), 9.66 mV at u_engine.u_locked.u_macro (165.736, 355.296)
   ir drop/VSS 1.1764 % (at most 2), 8.23 mV at u_chan3 (81, 37.233)
   mutants all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   mutants control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The top's hold at FF rises from +4.7 to +9.6 ps, on another AHB-Lite input. The worst transition is 77.6 ps on a link input of ``u_chan1``, within the 80 ps limit less the sign-off's rounding.

Figures
=======

Release 1.2.1's figures are from its release run and ``make cell-account`` on its layouts; release 1.3's from whole sign-off runs 15 and 7, the project's checks and ``make cell-account`` on top flow run 76. Power is the sign-off's, on the workload at 941 ps and TT; logic is ``power_mw`` less ``macro_power_mw``.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - partition 1.2.1
     - partition 1.3
     - top 1.2.1
     - top 1.3
   * - standard cells without spares
     - partition 31,600, top 19,600
     - 31,792
     - 30,949
     - 21,784
     - 19,680 (missed)
   * - spares
     - the new plan
     - 512
     - 544
     - 384
     - 714
   * - hold buffers on the samples, a copy
     - 130
     - 262
     - 99
     - none
     - none
   * - link repeaters (``cfg_``, ``lck_``)
     -
     - 9
     - 9
     - 4,206
     - 3,217
   * - other slew, load and length repair
     -
     - 3,913
     - 3,775
     - 3,775
     - 2,502
   * - hold buffers, all
     -
     - 943
     - 854
     - 149
     - 495
   * - die (um2)
     - top east channel 24 um at most
     - 10,034.3
     - 10,034.3
     - 66,979.8
     - 64,593.4 (channel 23.76 um)
   * - utilization (without spares)
     - 52% within 0.02
     - 52.1% (51.4%)
     - 52.1% (51.4%)
     -
     -
   * - logic power (mW)
     - 5% below
     - 4.892
     - 4.751, -2.9% (missed)
     - 2.412
     - 2.542, +5.4% (missed)
   * - clock, sequential, combinational (mW)
     -
     - 0.951, 1.612, 2.330
     - 0.892, 1.769, 2.090
     - 0.867, 1.075, 0.470
     - 0.939, 1.262, 0.340
   * - internal and switching (mW)
     -
     - 7.395, 1.796
     - 7.346, 1.755
     - 7.384, 0.636
     - 7.589, 0.651
   * - leakage (mW)
     - 25% below
     - 0.467
     - 0.415, -11.1% (missed)
     - 0.361
     - 0.271, -25.0%
   * - of it the cells' own (uW)
     -
     - 80.4
     - 28.7
     - 103.5
     - 13.0
   * - SLVT share
     - 25% at most
     - 15.9%
     - 3.3%
     - 15.6%
     - 1.3%
   * - setup at SS, hold at FF (ps)
     - +5 at least
     - +7.7, +13.0
     - +15.5, +5.4
     - +30.7, +4.7
     - +26.2, +9.6
   * - flat timing, setup and hold (ps)
     - +5 at least
     - +6.0, +5.9
     - +16.9, +7.6
     -
     -
   * - static IR drop
     - 0.5% and 2.0%
     - 0.32%
     - 0.32%
     - 1.34%
     - 1.38%
   * - total power (mW)
     -
     - 15.16
     - 15.02
     - 74.01
     - 73.57

The top's hold buffers rise from 149 to 495 because its hold is now closed against the partition's hold budgets and the shift paths of 54 more spare flops, and the partition's sample inputs close 5.4 ps past zero with 163 fewer. Every project check passes on release 1.3's layouts: scan shift of all 18 chains, four-state simulation, clock wiring (trunk 99.6% on M5-M6 in the partition and 98.7% on M6-M7 at the top, 0.0 um off its layers), clock skew and slew (worst 40.9 and 46.0 ps), the SLVT share, every port and hold budget (least margins 11.9 ps on ``cfg_rdata`` and 6.3 ps on ``smp_valid``), flat timing, and the floorplan and spare check of both routed levels.

Mutants argued equivalent
=========================

The five survivors of the second mutant draw that run record *Release 1.2.1: an all-layer change* argued equivalent in writing are now proved by SymbiYosys (``make mutant-proofs``, 1,162 s, ``mutant-proofs: all 5 mutants proved equivalent``). Each mutant is made by hand as a patch in ``formal/mutants/`` and applied to a copy, and each has a twin that is not equivalent and fails its proof (``make mutant-proofs-selftest``, 609 s, ``mutant-proofs-selftest: every twin failed its proof``). Every proof is unbounded, and ``rst_n`` is free after the power-up reset.

.. list-table::
   :header-rows: 1

   * - mutant
     - scope and assumptions
     - engine
     - twin that fails
   * - ``lock_engine.sv`` line 452, bit 0 of channel 1's history pointer inverted for every reader
     - two engines on free inputs; bits 15:0 of channel 1's words of each means memory held in the proof; an invariant that the words written since the channel's last reset, wake or sleep lie at the same distance behind each copy's next write
     - k-induction, depth 2, 368 s
     - the pointer that steps by two, at cycle 12
   * - ``mem_means.sv`` line 10, bit 25 of ``wd_in`` inverted
     - two engines whose means memories return the same bits 15:0 and free bits 31:16
     - k-induction, depth 3, 231 s
     - bit 15 inverted, at once
   * - ``lock_sequencer.sv`` line 159, ``state == ISSUE`` stuck at 1 in the load of ``ctrl``
     - the sequencer alone, every input free
     - PDR, 42 s
     - ``op == 0`` stuck at 1, on ``wdata``
   * - ``lock_sequencer.sv`` line 124, the match of ``IDLE`` inverted in the logic of ``fresh``
     - two sequencers with the channel's real ``cfg_arbiter`` and register block and the top's reset path; the engine held to three lemmas proved on the real engine (a sequence starts only on an idle sequencer, the last-locked memory grants only a requester, and within four cycles)
     - PDR, 235 s
     - the match of ``ISSUE`` inverted, on ``mem_req``
   * - ``lock_sequencer.sv`` line 237, the load of ``fetch_word`` inverted
     - as the line above, ``mem_word`` compared while the sequencer requests the memory
     - PDR, 284 s
     - word k fetched for tap k, on ``mem_word``

Every proof replaces the clock gate by a latch model reduced to a clock enable, takes ``scan_en`` and ``scan_mode`` as 0, and starts both copies from the same unknown state with ``rst_n`` low in the first cycle. The earlier miter's traces were not kept. A harness rebuilt to its description gave counterexamples in which ``start`` reached a busy sequencer, acknowledges came without a request, or registers without reset started from different values; none is a difference that the design can show, and the ``rst_n`` pulses in them were incidental. The equivalence tool was tried on the ``ctrl`` mutant and ended with no proof, since it pairs registers whose next states differ by design and takes no assumption (``tools/README.rst``).

The patches are readings of the sign-off's netlist mutants in the RTL and were not compared with the sign-off's mutated netlists. The two survivors without a test, ``lms.sv`` line 104 (the walk's end) and the bus reset synchronizer's ``meta``, stay, since ``tb/`` is locked for this release.

Release
=======

``make release`` on a clean checkout of the candidate b2e484d beside the locked limits and bench, with ``build/`` empty, took 48 minutes. The layouts it built are byte for byte those of flow run 76 (DEF and GDS of both levels), both levels give SIGNOFF PASS at the release bars with the lock check run, every project check passes, and the hand-off set holds 48 files (``runs/release-1.3/``):

.. code-block:: text

   SIGNOFF PASS creq_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS creq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   CHECK flat-timing: PASS setup WNS 16.9 ps at SS, hold WNS 7.6 ps over SS FF in func and shift modes (spef)
   build/handoff/manifest.txt: 48 files at b2e484dac9b4, work tree clean

The hand-off set no longer carries the mask list of releases 1.2 and 1.2.1, since every mask of a new base is new.

Not done
========

- Four recovery targets are missed and stand as project rows in ``signoff/pending``: the top's cells (19,680 against 19,600), the logic power of both levels (-2.9% in the partition, +5.4% at the top, against -5%), and the partition's leakage (-11.1% against -25%), which no layout measure can reach because its memories leak 83% of it. The top's leakage meets its target at -25.0%.
- Logic power was measured on two partition layouts and one top. The scan flops' larger drives, which removed the partition's late mends, cost 0.157 mW of sequential power in the partition and, with the spare field's 54 flops, 0.187 mW at the top. Partition run 77 barred ``SDFHx3`` and ``SDFHx4`` again: logic power 4.717 mW (-3.6%), still 0.070 mW over the target, with the flow's setup margin down to +3.6 ps, so it was not kept. No third attempt was made, and no trial at the top.
- The link repeaters are planned by the repair after placement and mended on global routes, not planned from global routes alone (physical plan, *Recovery in release 1.3*).
- Trials 64, 66, 67 and 69 to 75 ran on settings that were changed afterwards, in the working tree, and only 65, 68 and 76 were judged by the sign-off command (``--only slack,electrical`` on 62 and 65). Runs 73 and 74 ran in a folder of their own.
- The partition's hold at FF is +5.4 ps against the 5 ps floor.
- Recovery after routing swaps flavours only. Hold buffers are not taken out on extracted parasitics and repeaters are not resized, since either changes cells' outlines and needs a new route of their nets.
