===============================================
Release 1.5: carrier recovery from any phase
===============================================

Release 1.5 mends two faults of release 1.4.1's RTL, found with legal input: the phase loop locked off the carrier from most starting phases while the engine declared lock, and ``cfg_rdata`` showed read data while the partition was in reset. Both levels were laid out again from the mended RTL (partition flow run 94, top flow run 96) and signed off as release 1.5. Before any change, release 1.4.1 was rebuilt on this machine from its commit, and its partition netlist and GDS and its top netlist came out byte for byte as recorded in ``runs/release-1.4.1/manifest.txt``.

Faults
======

**False lock of the phase loop** (design review DR-51). The detector took each symbol's constant from the slicer's decision. Once the residual phase passes the angle at which a corner crosses its decision boundary (16.9 degrees at 16-QAM, 1.87 at 1024-QAM), symbols get another point's constant or none, and the averaged error has stable zeros off the carrier. With the loop alone (engine off, main tap 1/0.70, points at 0.70 of their level):

.. list-table::
   :header-rows: 1

   * - order, carrier phase
     - PHASE settles at
     - symbols right
   * - 16-QAM, 0.20 rad
     - 0.2025 rad
     - 100%
   * - 16-QAM, 0.45 rad
     - -0.044 rad
     - 26%
   * - 1024-QAM, 0.02 rad
     - 0.0225 rad
     - 100%
   * - 1024-QAM, 0.12 rad
     - 0 (never moves)
     - 6%

With the engine on, the lock test (50 means within 100 dL) is met as well at a false zero or with a silent detector, so all four channels of a 1024-QAM boot from 0.01, 0.12, 0.30 and 0.55 rad raised ``LOCK``, three of them with 6.6%, 1.1% and 0.4% of symbols right.

**cfg_rdata in reset** (DR-52). ``cfg_rdata`` had no reset, so a ``TAP_I`` or ``SINE`` read taken at X+1 with the partition's ``rst_n`` sampled low at X+2 left the word on the port at X+3 with ``cfg_ack`` 0 (0x000bf335 after a ``TAP_I[0]`` read).

Tests
=====

Each test was run on release 1.4.1's RTL first, and each failed there:

.. list-table::
   :header-rows: 1

   * - test
     - on release 1.4.1's RTL
   * - ``pull_in`` (bench, after ``boot``)
     - 16-QAM: no carrier after 21198 cycles; ch2 from 0.45 rad, PHASE 6.2362 rad, 23.9% right; ch3 from 0.70 rad, PHASE 0.2017 rad, 25.4% right
   * - ``lock_offset`` (after ``regs``)
     - 16-QAM: ch2 from 0.45 rad raised LOCK by cycle 26064, with 25.0% of 2174 symbols right after it
   * - ``lock_1024`` (after ``disable``)
     - 1024-QAM: ch1 from 0.12 rad raised LOCK by cycle 26068, with 6.8% of 2174 symbols right after it
   * - ``creq_chan_tb`` (partition bench, ``make check-partition-bench``)
     - 4 edges with read data outside an acknowledge

The partition's bench drives its pins directly, since the top's ports can't show the fault (the bridge takes read data only with the acknowledge, and the top enters reset an edge before the partition) and the sign-off's bench may not reach inside the design. It runs as an extra bench of the partition's configuration, which counts for coverage and mutants, and as a project check in CI and ``make checks``, which counts at a release.

Mend
====

``cfg_rdata`` is cleared by the reset (8f61649). The other output registers of both levels were read against their port rules, and none needed a change.

A first mend picked the 12 outermost points by ``|z|^2``, which a rotation leaves unchanged, with a real constant per ring (run 93, from the working tree). It pulled in from every phase with the loop alone, but at 1024-QAM with the engine it still failed: only 12 of 1024 points drive the detector, so the loop took 120,000 to 490,000 cycles to pull in and the engine locked at the 51st mean before it; in adaptive lock the neighbours' zero-mean error (about 131 dL) was clamped by ``Nth``, and the 13.5% of steps without a corner then counted as saturated. It also took 288 um2 out of the partition, whose routed utilization fell to 48.5% against 52%.

The detector as built (8f61649) has two modes, taken from the limits that the limiter holds. With the limits released (search, boost, engine off) it acquires: rings by ``|z|^2``, real constants, and a corner's error scaled by 4^b/16, so that the corners pull about as hard at every order as at 16-QAM and the loop reaches the carrier before the 50-mean lock test. With the limits engaged (adaptive lock) the decided point's complex constant serves, as before, with no error on the neighbours at lock. The phase loop stays at 11 cycles and the sample path at 8. In the model, from -0.55 to 0.70 rad, the loop alone settles within 3,420 cycles at QPSK and 15,808 at 1024-QAM with every symbol right, and the 1024-QAM boot raises ``LOCK`` at 26,112 to 35,840 cycles within 0.003 rad of the carrier.

Review
======

A review of the change that read only the requirements, the specification and the plan found DR-53 to DR-56. The serious finding, DR-53, is not mended in this release: acquisition needs the equalizer's gain within about 1.6% at 1024-QAM, and the LMS, which the boot sequence starts with the loop, pulls it down while the constellation turns. Model runs of the boot (noise-free, four channels from 0.01, 0.30, 0.55 and 0.78 rad) bound it:

.. list-table::
   :header-rows: 1

   * - order, ``MU.SHIFT``
     - outcome
   * - 16-QAM, 12 and 10
     - every channel right; lowest gain at lock 0.965
   * - 16-QAM, 8 and 6
     - false lock near -pi/4 from 0.78 rad (and from 0.55 rad at 6), gain 0.70 to 0.87
   * - 1024-QAM, 12
     - every channel right; lowest gain 0.985
   * - 1024-QAM, 10 and below
     - from 0.55 or 0.78 rad (0.30 at 6) the gain falls below 0.953 before pull-in, the detector falls silent and ``LOCK`` rises off the carrier

At ``MU.SHIFT`` 12, 1024-QAM, carrier offsets up to 12,000 units a cycle were recovered on three seeds, 13,000 to 14,000 late on some, 15,000 to 20,000 never locked, and from 25,000 the gain drift ended in a false lock. The specification states the limits, and the integration notes' boot sequence keeps ``MU.SHIFT`` at 12 until ``LOCK``, or ``ADAPT`` clear where the offset may be larger.

At 1024-QAM each channel of the boot also left adaptive lock and locked again on the carrier two to five times in 300,000 cycles, every symbol staying right: the retune rounds the averaged mean to whole dL (256 units a cycle at ``LOOP.GAIN`` 8), and the engaged detector's slope at 1024-QAM (12/1024 of the phase error) can't hold that residue inside ``Nth`` of 64, so the limiter saturates for a whole step. The engaged detector and the retune are those of the earlier releases, so by the same reasoning they behave so there too; this was not run on them. It is left as it is and stands among the open items.

Layout
======

.. list-table::
   :header-rows: 1

   * - run
     - source
     - outcome
   * - 93
     - partition, rings by magnitude only (working tree on af00898)
     - 28,648 cells, utilization 48.5%, flow WNS +19.2 ps; not taken
   * - 94
     - partition, two-mode detector (b40b59f)
     - 31,834 cells (31,290 without spares), utilization 51.2% (50.5% without spares), flow WNS +0.8 ps on the sample inputs' hold buffers, sign-off slack +7.3 ps setup and +6.7 ps hold
   * - 95
     - top on run 94 (b40b59f)
     - stopped in recover: the routed ``clk`` came out 6.5 ps (SS) and 3.3 ps (FF) earlier than its estimate and stood 2.7 and 3.4 ps early, with no flavour step to slow it
   * - 96
     - top with the estimate aimed 6.5 and 3.4 ps late (3bef6e9)
     - routed ``clk`` +1.5 ps (SS) and -1.8 ps (FF) from release 1.3's, 20,052 cells (19,338 without spares), flow WNS +8.7 ps, hold +7.7 ps at FF; every project check passes

The partition of 3bef6e9 came out byte for byte as run 94's. Project checks on runs 94 and 96:

::

    CHECK scan-creq_top: PASS handoff netlist build/handoff/creq_top/creq_top.v build/handoff/creq_chan/creq_chan.v,
      chain order of build/creq_top/final/final.def, 18 chains (scan_in[0..17]) of 591 591 591 592 (four times) 2668 147
      flops (13 inverting), 12275 scan flops (2815 in creq_top itself, 2365 in each of 4 creq_chan), shifted 5400 cycles
    CHECK flat-timing: PASS setup WNS 7.4 ps at SS, hold WNS 6.9 ps over SS FF in func and shift modes (spef)
    CHECK port-budgets-creq_chan: PASS 24 groups within their limits, least margin 5.4 ps (smp_i0)
    CHECK port-budgets-creq_top: PASS 24 groups within their limits, least margin 8.1 ps (sym_q)
    CHECK port-hold-budgets-creq_chan: PASS 24 groups within their limits, least margin 12.3 ps (smp_valid)
    CHECK port-hold-budgets-creq_top: PASS 24 groups within their limits, least margin 8.5 ps (lck_mean)
    CHECK clock-slew-creq_top: PASS worst 49.7 ps at clkbuf_0__03022_/A, 0 of 3375 clock pins over 50 ps

Bench and mutants
=================

On the layouts of runs 94 and 96 the top's mutant draw left two survivors in the new detector: bit 4 of the registered ``|z|^2 >> 9`` stuck at 0, which no symbol at a ring's centre can show, and the slicer's ``outer_i`` held true on channel 1, which only the engaged mode uses. Two runs were added (b40b59f). ``rings`` (after ``gain``) drives 40 constant symbols just inside and just outside T1 and T2 at b = 1 to 5, at the levels where each low bit of ``|z|^2 >> 9`` decides the ring, and compares ``LF_STATE`` with the filter's state for the specified error; ``engaged`` (after ``restore``) brings all four channels into adaptive lock at order 3 and checks that ``PHASE`` stands still exactly where the engaged error is 0. Both survivors are caught by the same draw; the history file's write enable held high (survivor 23) survives as before. A window of carrier symbols decided right in adaptive lock could not be added: in ``lock_offset`` channel 3 left adaptive lock within about 4,000 cycles (the limiter saturating for a step, as at 1024-QAM above), and in ``lock_1024`` the four channels were never in adaptive lock at one poll.

Sign-off
========

Whole sign-off runs with ``--record`` renewed ``runs/signoff.csv``: the partition (run 94) gave SIGNOFF PASS, 14.85 mW on the workload, setup +7.3 ps and hold +6.7 ps; the top (run 96) passed every check but ``gatesim``, 71.77 mW, setup +15.8 ps and hold +7.6 ps. Its netlist runs had read the bench while the two runs above were being written (``lock_offset`` then held a check of a window in adaptive lock that was later taken out):

::

    FAIL  gatesim      23 of 24 items passed, 1518 s
            fail synth/test=regs,then=lock_offset: fails from seed1, seed2, seed3, ones: BENCH FAIL lock_offset:
            16-QAM: ch3 left adaptive lock, CH_STATE 0x00000601

``gatesim`` alone on the final bench then passed, 24 of 24 items. The sign-off's per-instance power gives logic power of 4.587 mW in the partition and 1.395 mW at the top (``make power-account``), and the cells' own leakage is 28.5 and 11.4 uW.

Not run for this release: ``make mutant-proofs`` and ``make gating-proofs``, whose modules (the LMS's history pointer, the engine, and the top's gated registers) are unchanged from release 1.4.1.

Commits
=======

Runs 93 to 97 were first made on commits of a history that did not reach the main line. The commits named here and in the run table are the main line's commits that hold the same files that each run reads. On a new machine, from an empty ``build/``, the flow rebuilt runs 94 and 96 at cf47e4f, whose flow, RTL and constraints are those of 3bef6e9, byte for byte: the partition's netlist and GDS and the top's netlist and GDS have the hashes of ``runs/release-1.5/manifest.txt``.

Release
=======

``make release`` on a clean checkout of candidate ef65c4a beside the locked limits, with an empty ``build/``, rebuilt runs 94 and 96 byte for byte (the hand-off manifest equals the one above but for its commit line) and took 46 minutes. Both levels gave SIGNOFF PASS at the release bars, every project check passed and the hand-off set was made (``runs/release-1.5/``):

::

    SIGNOFF PASS creq_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS creq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    CHECK scan-creq_top: PASS handoff netlist build/handoff/creq_top/creq_top.v build/handoff/creq_chan/creq_chan.v, ...
    CHECK partition-bench: PASS
    CHECK dropin: FAIL 13 differences from release 1.3

The drop-in check finds the top's abstract and bumps equal to release 1.3's and its ``clk`` within 1.8 ps. The differences are ``hclk`` at the top (+13.1, +9.3 and +7.2 ps at SS, TT and FF, against +4.5, +3.7 and +2.9 on release 1.4.1), the partition's ``clk`` (-18.8, -15.0 and -12.4 ps) and 226 moved pin shapes of the partition, which the top takes up inside the block. The ``hclk`` tree was not trimmed, as on earlier releases, so release 1.5 is not a drop-in for ``hclk``. CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed on the candidate in 12 min 21 s, with the release run going on the same machine.

