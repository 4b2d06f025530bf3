====
Runs
====

Every run of the layout flow that decided something has a row here, and the rows with a record have a page of their own. Timing is at SS with the grade's derates and the setup uncertainty. Until the clock tree is built it is taken with ideal clocks and wires estimated from placement. Cell counts leave out taps, fill and decap.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - source
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area
     - record
   * - 1
     - ``creq_chan``, 6 taps
     - RTL before b533dd3
     - placement
     - +45.6
     - 0
     - not timed
     - none (tightest 97%)
     - not run
     - 34,292 (+1,927 taps)
     - core 10,332 um2
     - :doc:`001-first-placement`
   * - 2
     - ``creq_top``, 6-tap partition view
     - RTL before b533dd3
     - placement
     - +49.8
     - 0
     - not timed
     - 2.3% of the die over 100% at global route
     - not run
     - 19,708 (+6,666 taps)
     - core 67,143 um2
     - :doc:`001-first-placement`
   * - 3
     - ``creq_chan``, 4 taps, 16% growth
     - b533dd3 with N_TAPS 4
     - placement
     - +37.4
     - 0
     - not timed
     - none
     - not run
     - 34,196 (+1,799 taps)
     - core 9,127 um2, utilization 0.533
     - :doc:`002-taps-and-outline`
   * - 4
     - ``creq_chan``, 4 taps, 30% growth
     - 93cd29d
     - placement
     - +49.8
     - 0
     - not timed
     - none (tightest 93%)
     - not run
     - 29,348 (+1,895 taps)
     - core 10,024 um2, utilization 0.457
     - :doc:`002-taps-and-outline`
   * - 5
     - ``creq_top``
     - 328b1f7
     - placement
     - +61.2
     - 0
     - not timed
     - none (tightest 119% on 1.8% of the die)
     - not run
     - 18,089 (+6,503 taps)
     - core 65,568 um2
     - :doc:`002-taps-and-outline`
   * - 6
     - ``creq_chan`` flow A
     - 3c0bd8f's stages, first tree
     - final
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 33,808
     - -
     - :doc:`003-partition-back-end`
   * - 7
     - ``creq_chan`` flow B, sign-off slack run 1
     - as 6, memories on the register tree
     - final, sign-off slack, electrical, clocks
     - +25.1 (sign-off)
     - 0
     - +9.5 at FF
     - 0
     - 0
     - 30,563
     - utilization 0.474
     - :doc:`003-partition-back-end`
   * - 8
     - ``creq_chan`` flow C, whole sign-off run 1
     - port buffers, scan_en free after placement
     - whole sign-off (18 passed)
     - +26.7
     - 0
     - +6.9
     - 0
     - 0 (12,591 stock markers)
     - 30,722
     - utilization 0.471
     - :doc:`003-partition-back-end`
   * - 9
     - ``creq_chan`` flow D, whole sign-off run 2
     - ports keep their nets
     - whole sign-off (22 passed)
     - +26.8
     - 0
     - +8.6
     - 0
     - 0
     - 30,666
     - IR 1.49%, failed
     - :doc:`003-partition-back-end`
   * - 10
     - ``creq_chan`` flow E, whole sign-off run 3
     - memory straps, trunk nets held to M5-M6
     - whole sign-off (23 passed)
     - +30.6
     - 0
     - +6.2
     - 0
     - 0
     - 30,517
     - IR 0.32%
     - :doc:`003-partition-back-end`
   * - 11
     - ``creq_chan`` flow F, whole sign-off run 4
     - fc8baa8 RTL, 3c0bd8f flow
     - whole sign-off (28 passed, record open)
     - +35.2
     - 0
     - +12.7
     - 0
     - 0 (11,389 stock markers)
     - 31,386
     - cell area 3,996 um2, utilization 0.473
     - :doc:`003-partition-back-end`
   * - 12
     - ``creq_chan`` whole sign-off run 5, recorded
     - layout of run 11, bench of fb9de87
     - whole sign-off, SIGNOFF PASS
     - +35.2
     - 0
     - +12.7
     - 0
     - 0
     - 31,386
     - cell area 3,996 um2, utilization 0.473
     - :doc:`003-partition-back-end`
   * - 13
     - ``creq_top`` flow runs 1 to 9
     - cc97869
     - ECO and GDS; no whole sign-off
     - -41.4 (best with the 30 um channel)
     - -114.1
     - +30.8 / +6.3
     - 0 at 30 um, 117 edges at 20 um
     - 0
     - 18,089 (placed)
     - cell area 3,347 um2
     - :doc:`004-top-back-end`
   * - 14
     - ``creq_top`` flow run 10, sign-off slack, electrical and clocks
     - f0a305a
     - GDS; sign-off checks slack, electrical, clocks
     - -28.2 (sign-off)
     - -83.2
     - +6.5
     - 0
     - 0
     - core 69,292 um2
     - utilization 68.4%, 74 slew misses
     - :doc:`004-top-back-end`
   * - 15
     - ``creq_chan``, outline for 52%
     - c24cfb5, RTL of c8a524c
     - GDS and views
     - +25.6
     - 0
     - +7.4 / +5.4
     - 0
     - 0
     - 30,642
     - core 9,259 um2, utilization 0.510
     - :doc:`005-outline-and-top-closure`
   * - 16
     - ``creq_chan`` whole sign-off run 6, recorded
     - layout of run 15, bench of f5ff90e
     - whole sign-off, SIGNOFF PASS
     - +38.6
     - 0
     - +7.4
     - 0
     - 0
     - 30,642
     - cell area 3,977 um2, utilization 0.510
     - :doc:`005-outline-and-top-closure`
   * - 17
     - ``creq_top`` on the partition of run 15
     - c24cfb5
     - route; ECO stopped
     - -3.4
     - -3.8
     - +31.4 / +6.1
     - 0
     - 0
     - 23,378
     - core 65,251 um2, 77 slew misses
     - :doc:`005-outline-and-top-closure`
   * - 18
     - ``creq_top``, mouth kept clear, slew margin 25%
     - before 614c14d
     - route; ECO stopped
     - +0.2
     - 0
     - +31.6 / +7.0
     - 0
     - 0
     - 23,127
     - 58 slew misses
     - :doc:`005-outline-and-top-closure`
   * - 19
     - ``creq_top``, slew repair after hold, ECO by flavour swap
     - 614c14d
     - GDS; whole sign-off
     - +0.3 (sign-off +4.2)
     - 0
     - +6.9 (sign-off +7.1)
     - 0
     - 0
     - 23,378
     - 5 slew misses and 2.02% VDD drop at sign-off
     - :doc:`005-outline-and-top-closure`
   * - 20
     - ``creq_top``, ``scan_mode`` repaired, mesh every 6.25 um, ECO splits long wires
     - 269621b
     - GDS; whole sign-off
     - +6.9 (sign-off +3.8)
     - 0
     - +31.7 / +6.3 (sign-off +6.6)
     - 0
     - 0
     - 23,902
     - core 65,251 um2, utilization 0.679
     - :doc:`005-outline-and-top-closure`
   * - 21
     - ``creq_chan`` whole sign-off run 7 on the GDS written without time stamps
     - layout of run 15 (same DEF), 269621b
     - whole sign-off, SIGNOFF PASS
     - +38.6
     - 0
     - +7.4
     - 0
     - 0
     - 30,642
     - cell area 3,977 um2, utilization 0.510
     - :doc:`005-outline-and-top-closure`
   * - 22
     - ``creq_top`` whole sign-off run 3, recorded
     - layout of run 20, 269621b
     - whole sign-off, SIGNOFF PASS
     - +3.8
     - 0
     - +6.6
     - 0
     - 0
     - 23,902
     - cell area 3,218 um2, power 72.3 mW
     - :doc:`005-outline-and-top-closure`
   * - 23
     - ``creq_top``, chains restitched, far link buses held to M7 alone
     - 5ec935f with held layers
     - route
     - +2.2
     - 0
     - +31.2 / +6.7
     - 0
     - 41,652
     - 21,532
     - router rests
     - :doc:`006-east-channel-review-and-cells`
   * - 24
     - ``creq_top``, as 23 with M6 and M7
     - 5ec935f with held layers
     - route
     - +10.1
     - 0
     - +31.8 / +6.5
     - 0
     - 54,523
     - 21,658
     - router rests
     - :doc:`006-east-channel-review-and-cells`
   * - 25
     - ``creq_top``, chains restitched alone
     - 5ec935f without the memory hang's steps
     - route
     - -0.9
     - 0
     - +31.7 / +6.7
     - 0
     - 0
     - 21,434
     - 47 slew misses
     - :doc:`006-east-channel-review-and-cells`
   * - 26
     - ``creq_top``, link repeaters planned every 150 um, M6 and M7
     - 5ec935f with planned repeaters
     - route
     - -19.4
     - 0
     - +6.4 at FF
     - 0
     - 61,811
     - 23,218
     - 154 slew misses
     - :doc:`006-east-channel-review-and-cells`
   * - 27
     - ``creq_top``, link repeaters planned every 100 um, M4 to M7, kept from repair
     - 5ec935f with planned repeaters
     - route
     - +8.0
     - 0
     - +6.1 at FF
     - 0
     - 0
     - 21,857
     - 389 slew misses
     - :doc:`006-east-channel-review-and-cells`
   * - 28
     - ``creq_top``, as 27, last output repeater left to repair
     - 5ec935f with planned repeaters
     - tree stage failed
     -
     -
     -
     -
     -
     -
     - memory at +31.3 ps
     - :doc:`006-east-channel-review-and-cells`
   * - 29
     - ``creq_top``, as 28 with the finer memory hang, every held wire kept
     - 5ec935f with planned repeaters
     - route
     - +6.9
     - 0
     - +6.2 at FF
     - 0
     - 0
     - 23,454
     - 598 slew misses
     - :doc:`006-east-channel-review-and-cells`
   * - 30
     - ``creq_top``, chains restitched, finer memory hang
     - 5ec935f with the stock placement repair
     - GDS
     - +11.9
     - 0
     - +27.0 / +6.0
     - 0
     - 0
     - 22,560
     - 2,517 buffers from placement repair
     - :doc:`006-east-channel-review-and-cells`
   * - 31
     - ``creq_top``, as 30, placement repaired by sizing and Vt
     - 5ec935f
     - GDS; whole sign-off stopped at equiv
     - +6.4
     - 0
     - +31.7 / +6.5
     - 0
     - 0
     - 21,035
     - 2 registers differ from synthesis
     - :doc:`006-east-channel-review-and-cells`
   * - 32
     - ``creq_top``, as 31, chain ends at the ports' own buffers
     - 124a115
     - GDS; whole sign-off run 4
     - +6.5 (sign-off +5.1)
     - 0
     - +31.6 / +6.5 (sign-off +6.9)
     - 0
     - 0
     - 21,633
     - utilization 0.677, power 72.6 mW
     - :doc:`006-east-channel-review-and-cells`
   * - 33
     - ``creq_chan``, ``sym_*`` output delay 500 ps, whole sign-off runs 8 and 9 (recorded)
     - 5ec935f
     - GDS; whole sign-off, SIGNOFF PASS
     - +28.6 (sign-off +33.9)
     - 0
     - +20.0 / +6.7 (sign-off +6.4)
     - 0
     - 0
     - 30,714
     - utilization 0.510, IR 0.32%
     - :doc:`006-east-channel-review-and-cells`
   * - 34
     - ``creq_chan``, link budgets by group (630 in, 690 ``cfg_`` out, 580 ``lck_`` out)
     - work tree on 65424af
     - GDS; whole sign-off run 10, SIGNOFF PASS
     - sign-off +18.0
     - 0
     - sign-off +42.5 / +12.4
     - 0
     - 0
     - 31,243 placed (sign-off)
     - link check: partition's ``cfg_rdata`` 190 ps against 223
     - :doc:`007-port-budgets-and-release`
   * - 35
     - ``creq_top`` on 34
     - work tree on 65424af
     - GDS
     - +5.3
     - 0
     - +30.9 / +6.9
     - 0
     - 0
     - 22,018
     - 6 slew misses: 771 buffers of the last setup repair came after the last slew repair
     - :doc:`007-port-budgets-and-release`
   * - 36
     - ``creq_top``, slew repaired after the last setup repair
     - work tree on 65424af
     - GDS
     - +4.9
     - 0
     - +31.0 / +6.9
     - 0
     - 0
     - 22,217
     - link check fails: top's ``cfg_rdata`` 693.2 ps against 690
     - :doc:`007-port-budgets-and-release`
   * - 37
     - ``creq_chan``, ``cfg_`` outputs 710 ps
     - work tree on 65424af
     - GDS
     - +15.1
     - 0
     - +45.7 / not recorded
     - 0
     - 0
     - 30,581
     - utilization 0.510
     - :doc:`007-port-budgets-and-release`
   * - 38
     - ``creq_top`` on 37
     - work tree on 65424af
     - GDS
     - +3.9
     - 0
     - +26.1 / +5.8
     - 0
     - 0
     - 21,880
     - link check fails: top's ``cfg_rdata`` 710.5 ps against 710, as the partition's side shrank
     - :doc:`007-port-budgets-and-release`
   * - 39
     - ``creq_top``, budget view of the link pins in the repair stages
     - work tree on 65424af
     - GDS
     - +2.9
     - 0
     - +26.2 / +7.0
     - 0
     - 0
     - 21,307
     - link check passes (least margin 32.4 ps); 2 slew misses behind a BUFx3 of the regular flavour
     - :doc:`007-port-budgets-and-release`
   * - 40
     - ``creq_top``, ECO swaps slower drivers before growing
     - work tree on 65424af
     - GDS; whole sign-off started, stopped for run 44
     - +2.9
     - 0
     - +26.2 / +7.0
     - 0
     - 0
     - 21,307
     - worst path ``smp_valid`` into ``u_chan2``: the partition's view puts 158.7 ps of setup on it
     - :doc:`007-port-budgets-and-release`
   * - 41
     - ``creq_chan``, budget table with samples (510) and symbols (500), budgets from the partition's mean
     - work tree on 65424af
     - GDS
     - +14.0
     - 0
     - +36.7 / +9.5
     - 0
     - 0
     - 30,632
     - the partition's ``smp_valid`` side 415 -> 338 ps
     - :doc:`007-port-budgets-and-release`
   * - 42
     - ``creq_top`` on 41
     - work tree on 65424af
     - GDS
     - +21.5
     - 0
     - +24.7 / +6.1
     - 0
     - 0
     - 22,669
     - port check fails: ``sym_*`` 514.6 to 523.5 ps against 500, ``cfg_rdata`` 731.2 against 710 (18 BUFx2 on 100 um)
     - :doc:`007-port-budgets-and-release`
   * - 43
     - ``creq_chan``, samples 525, symbols 545, ``cfg_`` outputs 735
     - d01b4c5
     - GDS; whole sign-off run 11
     - +3.2
     - 0
     - +38.5 / +13.7
     - 0
     - 0
     - 31,193
     - utilization 0.511; port check passes (least margin 3.2 ps, ``cfg_rdata``)
     - :doc:`007-port-budgets-and-release`
   * - 44
     - ``creq_top`` on 43
     - d01b4c5
     - GDS; whole sign-off run 5
     - +18.7
     - 0
     - +26.1 / +5.6
     - 0
     - 0
     - 21,104
     - utilization 0.677; port check passes (least margin 7.3 ps, ``smp_valid``)
     - :doc:`007-port-budgets-and-release`
   * - 45
     - ``creq_top``, as 44 with chains of three or more repair buffers (2,991) taken out before the global route
     - d01b4c5 and an experiment
     - GDS
     - +13.4
     - 0
     - +25.7 / +5.4
     - 0
     - 0
     - 22,599
     - port check fails: ``cfg_rdata`` 747.4 ps against 735; not kept
     - :doc:`007-port-budgets-and-release`
   * - 46
     - ``creq_chan`` with 32 clusters of spare cells (512 cells)
     - db68dad and the spare step
     - GDS
     - +10.4
     - 0
     - +42.2 / +10.4
     - 0
     - 0
     - 36,489
     - utilization 0.542: the repair on global routes put 4,897 inverters into a 2 ps near miss; not kept
     - :doc:`008-spare-cells-and-hold-budgets`
   * - 47
     - both levels, hold budgets first set (samples 490 / -45 ps), one ``clk`` and one ``hclk`` spare flop in each north cluster
     - a trial build
     - GDS
     - +14.0 / +7.2
     - 0
     - +10.2 / +9.8 at FF
     - 0
     - 0
     - 31,321 / 22,690
     - both port checks pass; the partition repairs the samples' hold alone, the top 22 symbol outputs'
     - :doc:`008-spare-cells-and-hold-budgets`
   * - 48
     - both levels, the samples' hold left to the top (620 / +30 ps)
     - a trial build
     - GDS
     - +4.9 / +52.0
     - 0
     - +10.4 / +4.4 at FF
     - 0
     - 0
     - 31,012 / 22,111
     - hold check fails: the top's repair reads the partition's view, not the budget, and stops 3.8 to 7.3 ps after the partition's mean where 30 is asked; 547 hold buffers at the top
     - :doc:`008-spare-cells-and-hold-budgets`
   * - 49
     - both levels, budgets of release 1.1 but symbols at 560 ps
     - working tree before 0bb632f
     - GDS
     - +0.6 / +21.5
     - 0
     - +8.0 / +6.6 at FF
     - 0
     - 0
     - 31,364 / 22,472
     - top's port check fails: ``sym_valid`` 561.8 ps against 560
     - :doc:`008-spare-cells-and-hold-budgets`
   * - 50
     - both levels, symbols at 575 ps, two ``clk`` and one ``hclk`` spare flop in each north cluster
     - working tree before 0bb632f
     - GDS
     - +11.2 / +21.5
     - 0
     - +11.0 / +6.6 at FF
     - 0
     - 0
     - 38,532 / 21,272
     - utilization 0.548: the placement's repair put 6,818 buffers into one endpoint 3.7 ps short; not kept
     - :doc:`008-spare-cells-and-hold-budgets`
   * - 51
     - both levels, placement repair by sizing alone, near misses at the plain price
     - 8a0958d
     - GDS; partition whole sign-off run 12
     - +4.5 / +25.3
     - 0
     - +13.7 / +6.9 at FF
     - 0
     - 0
     - 32,304 / 22,119
     - partition utilization 0.521 (0.514 without spares); top's port check fails: ``cfg_rdata`` 747.1 ps against 735
     - :doc:`008-spare-cells-and-hold-budgets`
   * - 52
     - ``creq_top`` on 51, budget view shifted to each budget at a nominal point
     - 8a0958d
     - GDS; whole sign-off run 6
     - +28.3
     - 0
     - +27.7 / +5.9
     - 0
     - 0
     - 22,102
     - utilization 0.677; both port checks pass (least margins 16.1 ps setup, 7.3 ps hold)
     - :doc:`008-spare-cells-and-hold-budgets`
   * - 53
     - ``creq_top`` of release 1.2: the metal-only change on 52, touched nets routed on M2 and M3
     - 0d2961a
     - GDS; release 1.2's top whole sign-off runs 1 and 2
     - -1.8
     - -1.8
     - +27.0 / +4.8 at FF
     - 0
     - 0
     - 22,102 (75 spares in use)
     - 132 nets rerouted; 191 pins over 80 ps by the flow's extraction (164 by the sign-off), the open item of DR-32
     - :doc:`009-release-1.2-metal-only-change`
   * - 54
     - trial of 53: spare buffers chained cluster to cluster within each drive's reach, in a folder of its own
     - flow of 53 with a trial mapping step, not kept
     - GDS
     - -201.7
     - -722.4
     - +27.0 / +4.8 at FF
     - 0
     - 0
     - 22,102 (95 spares in use)
     - 188 pins over 80 ps, worst 388 ps; 70 groups of loads had no free buffer within reach; not kept
     - :doc:`009-release-1.2-metal-only-change`
   * - 55
     - trial of 53: touched nets routed on M2 to M7, in a folder of its own
     - flow of 53 with its layers widened, not kept
     - GDS
     - +0.6
     - 0
     - +27.0 / +4.8 at FF
     - 0
     - 0
     - 22,102 (75 spares in use)
     - the same 12 layers changed, new wiring on M4 to M7 too; 182 pins over 80 ps, worst 430 ps; not kept
     - :doc:`009-release-1.2-metal-only-change`
   * - 56
     - trial of 53: read data bit 12 mended on its data gate's other term, the mends as expressions mapped with the patch
     - flow of 53 with ``eco/rectify.txt`` changed, not kept
     - GDS
     - -67.4
     - -152.4
     - +27.0 / +4.8 at FF
     - 0
     - 0
     - 22,102 (80 spares in use)
     - the patch placed anew: an ``irq_status`` register misses setup through a shared one-unit gate; 189 pins over 80 ps; not kept
     - :doc:`009-release-1.2-metal-only-change`
   * - 57
     - trial of 53: the same mend as two ``OA22x2`` sharing their side gates
     - flow of 53 with ``eco/rectify.txt`` and the mend reader changed, not kept
     - GDS
     - -25.8
     - -25.8
     - +27.0 / +4.8 at FF
     - 0
     - 0
     - 22,102 (75 spares in use)
     - one ``irq_status`` register misses setup behind a shared ``NAND2x1`` with 399 ps of transition; 212 pins over 80 ps; not kept
     - :doc:`009-release-1.2-metal-only-change`
   * - 58
     - trial of 53: the same mend as an ``OA22x2`` and a ``NAND2x1``
     - flow of 53 with ``eco/rectify.txt`` changed, not kept
     - GDS
     - -94.9
     - -94.9
     - +27.0 / +4.8 at FF
     - 0
     - 0
     - 22,102 (78 spares in use)
     - an ``irq_status`` register misses setup; 183 pins over 80 ps, worst 369 ps; not kept
     - :doc:`009-release-1.2-metal-only-change`
   * - 59
     - trial of ``creq_top`` of release 1.2.1, the all-layer change on 52: new cells at plain pin means, in a folder of its own
     - 2f9415a with an earlier placement step, not kept
     - GDS
     - -2.3
     - -2.3
     - +27.0 / +4.8 at FF
     - 0
     - 0
     - 22,167 (65 added)
     - the mend of bit 13 between the read path and the new registers, two buffers on the path; 15 pins over 80 ps by the final stage's extraction with resistance guessed from the LEF; not kept
     - :doc:`010-release-1.2.1-all-layer-change`
   * - 60
     - trial of 59 with slack-weighted pin means
     - 2f9415a with the slew repaired at 10%, not kept
     - GDS
     - +28.3
     - 0
     - +27.7 / +5.9 at FF
     - 0
     - 0
     - 22,167 (63 added)
     - 2 pins at 80.6 ps at SS on a new register's D, slew repaired at 10% on placement estimates; not kept
     - :doc:`010-release-1.2.1-all-layer-change`
   * - 61
     - ``creq_top`` of release 1.2.1: 60 with the slew repaired at the top's routing margin
     - 2f9415a
     - GDS; release 1.2.1's top whole sign-off run 1
     - +28.2
     - 0
     - +27.7 / +5.9 at FF
     - 0
     - 0
     - 22,168 (66 added)
     - 130 nets routed, 15 of them released from over new cells; sign-off +30.7 / +4.7 ps, no pin over 80 ps; both port checks pass
     - :doc:`010-release-1.2.1-all-layer-change`
   * - 62
     - ``creq_chan`` of release 1.3, first trial: ``SDFHx2`` to ``SDFHx4`` free, the delay cells for hold, the tree's hold repair 15 ps short, flavours swapped back
     - 17098e9 with the flow changes of 44085db, release 1.2.1's spare plan
     - GDS; ``--only slack,electrical``
     - +19.9
     - 0
     - +15.0 / +7.2 at FF
     - 0
     - 0
     - 31,420 (30,908 without spares)
     - SLVT 3.0%; sign-off +17.3 / +7.1 ps; the ECO stage adds no cell (727 on run 51)
     - :doc:`011-release-1.3-area-and-power-recovery`
   * - 63
     - ``creq_top`` on 62, the same measures, 30 um channel
     - as 62
     - GDS
     - +20.0
     - 0
     - +25.2 / +10.2 at FF
     - 0
     - 0
     - 20,321 (19,937 without spares)
     - SLVT 1.5%; not kept
     - :doc:`011-release-1.3-area-and-power-recovery`
   * - 64
     - trial of 63: 23.76 um channel, signal wires priced at the link buses' routed layers (23.3 ohm, 0.162 fF per um)
     - as 62, settings changed, not kept
     - ECO; the flavour stage failed
     - -1.0
     - -1.9
     - +21.2 / +7.6 at FF
     - 0 (tightest 118%)
     - not recorded
     - 21,364 at the route stage
     - the repair on global routes found 562 slew misses and 202 long wires and added 2,503 cells; 22 slew misses after the flavour swap; not kept
     - :doc:`011-release-1.3-area-and-power-recovery`
   * - 65
     - trial of 63: 23.76 um channel, repeaters from ``BUFx4`` up
     - 44085db
     - GDS; ``--only slack,electrical``
     - +2.0
     - 0
     - +26.6 / +9.6 at FF
     - 0
     - 0
     - 19,992 (19,608 without spares)
     - 3,209 link repeaters (4,206); sign-off +11.3 / +9.1 ps; the top's side of ``cfg_rdata`` 735.1 ps against 735 and of ``rst_n`` 39.9 ps against a hold budget of 40; not kept
     - :doc:`011-release-1.3-area-and-power-recovery`
   * - 66
     - ``creq_chan`` with the spare plan for a new base and ``HB3xp67`` and ``HB4xp67`` alone for hold
     - merge of the spare plan, settings changed
     - GDS
     - +6.1
     - 0
     - +18.5 / +4.4 at FF
     - 0
     - 0
     - 31,385 (30,841 without spares)
     - the delay cells' SS delay took the sample inputs' setup margin; not kept
     - :doc:`011-release-1.3-area-and-power-recovery`
   * - 67
     - ``creq_top`` on 66
     - as 66
     - GDS
     - +14.9
     - 0
     - +20.6 / +8.7 at FF
     - 0
     - 0
     - 20,340 (19,626 without spares)
     - the top's side of ``sym_i`` 579.9 ps against 575; not kept
     - :doc:`011-release-1.3-area-and-power-recovery`
   * - 68
     - ``creq_chan`` with the spare plan and all four delay cells
     - as 66, settings changed
     - GDS; whole sign-off run 14
     - +16.9
     - 0
     - +18.2 / +4.8 at FF
     - 0
     - 0
     - 31,493 (30,949 without spares)
     - sign-off +15.5 / +5.4 ps, every check but ``record``; power 15.016 mW
     - :doc:`011-release-1.3-area-and-power-recovery`
   * - 69
     - ``creq_top`` on 68
     - as 68
     - GDS
     - +20.1
     - 0
     - +20.3 / +6.4 at FF
     - 0
     - 0
     - 21,059 (20,345 without spares)
     - the top's side of ``lck_boost`` and ``rst_n`` into ``u_chan0`` 32.6 and 26.2 ps against their hold budget of 40; not kept
     - :doc:`011-release-1.3-area-and-power-recovery`
   * - 70
     - trial of 69: the top's hold closed 24 ps past zero
     - as 68, settings changed, not kept
     - GDS
     - +20.1
     - 0
     - +40.8 / +19.4 at FF
     - 0
     - 0
     - 21,528 (20,814 without spares)
     - 1,408 hold buffers; ``cfg_wdata`` and ``rst_n`` still short of their hold budget; not kept
     - :doc:`011-release-1.3-area-and-power-recovery`
   * - 71
     - ``creq_top`` on 68 with the budget view at FF
     - a1eeaf2 before its last change
     - GDS
     - +20.0
     - 0
     - +20.2 / +7.1 at FF
     - 0
     - 0
     - 21,429 (20,715 without spares)
     - every port and hold budget met; flat setup -29.0 ps on the top's ``scan_out[16]``
     - :doc:`011-release-1.3-area-and-power-recovery`
   * - 72
     - trial of 71: the top's repair after placement at the routing stage's 25% slew margin
     - as 71, settings changed, not kept
     - GDS
     - +20.1
     - 0
     - +19.8 / +6.1 at FF
     - 0
     - 0
     - 22,351 (21,637 without spares)
     - still 1,661 link repeaters added on global routes; ``sym_q`` 581.0 ps against 575; not kept
     - :doc:`011-release-1.3-area-and-power-recovery`
   * - 73
     - trial of 71 in a folder of its own: the samples keep their real arcs in the budget view at SS
     - as 71, not kept
     - ECO; the flavour stage failed
     - -9.6
     - -9.6
     - +13.1 / +4.9 at FF
     - 0
     - 0
     - 21,381 at the route stage
     - the repair on global routes started at -134 ps on ``cfg_rdata`` into ``u_bridge``; not kept
     - :doc:`011-release-1.3-area-and-power-recovery`
   * - 74
     - trial of 73: no field cluster on the mouth of the east channel
     - as 73, spare step changed, not kept
     - ECO; the flavour stage failed
     - +2.1
     - 0
     - +23.6 / +7.8 at FF
     - 0 (tightest 119%)
     - 0
     - 20,879 at the route stage
     - not kept
     - :doc:`011-release-1.3-area-and-power-recovery`
   * - 75
     - 71 with the flavour swap guarding the cells that drive a swapped cell
     - a1eeaf2
     - GDS
     - +20.0
     - 0
     - +20.2 / +7.1 at FF
     - 0
     - 0
     - 21,429 (20,715 without spares)
     - every port and hold budget met
     - :doc:`011-release-1.3-area-and-power-recovery`
   * - 76
     - release 1.3's layouts: 75 with the top's ``scan_out[16]`` held 60 ps tighter in the layout
     - b3c6f84
     - GDS; whole sign-off runs 15 (partition) and 7 (top)
     - +16.9 (partition), +19.5 (top)
     - 0
     - +4.8 / +9.5 at FF
     - 0
     - 0
     - partition 31,493 (30,949 without spares), top 20,394 (19,680 without spares)
     - flat +16.9 / +7.6 ps; every port and hold budget met
     - :doc:`011-release-1.3-area-and-power-recovery`
   * - 77
     - trial of 76's partition: ``SDFHx3`` and ``SDFHx4`` barred again (``SDFHx2`` left free, and also barred in a second build that gave the same layout), in a folder of its own
     - b2e484d with the settings changed, not kept
     - GDS; ``--only power``
     - +3.6
     - 0
     - +6.5 at FF
     - 0
     - 0
     - 31,427
     - logic power 4.717 mW (-3.6% against release 1.2.1's 4.892), sequential 1.688 and clock 0.937 mW; setup margin too thin to keep; not kept
     - :doc:`011-release-1.3-area-and-power-recovery`
   * - 78
     - trial A of release 1.4: sizing after routing at both levels (the partition's cells down to 50.5% utilization without spares, the top's registers)
     - 93b7682
     - GDS and hand-off set; ``--only power,slack,electrical``; drop-in check
     - +15.5 (partition), +17.9 (top)
     - 0
     - +4.7 / +8.7 at FF
     - 0
     - 0
     - partition 31,493 (30,949 without spares), top 20,240 (19,526 without spares)
     - logic power 4.630 and 2.483 mW; the partition's electrical check fails on two pins at 80.6 and 80.3 ps; the top's clk arrival +11.3 ps at SS from release 1.3's; not kept
     - :doc:`012-release-1.4-power-recovery`
   * - 79
     - trial B: 78 with a faster flavour for drivers over the slew margin on nets routed again, and the top's clock gates
     - 2e2d06d
     - GDS and hand-off set; ``--only power,slack,electrical``; drop-in check
     - +15.5 (partition), +16.6 (top)
     - 0
     - +4.7 / +7.6 at FF
     - 0
     - 0
     - partition 31,493 (30,949), top 20,193 (19,479)
     - logic power 4.630 and 1.514 mW, partition setup +14.7 and hold +5.4 ps at sign-off, top +22.5 and +7.6 ps; the top's north pins moved, clk +12.9 and hclk +12.7 ps at SS, and its cells leak 13.82 uW; the partition is kept
     - :doc:`012-release-1.4-power-recovery`
   * - 80
     - trial C: 79 with one writer for each gated register, the top's pins from release 1.3's abstract and the arrival trim of clk and hclk
     - edb55e1
     - recover stage of the top (stopped)
     - +15.5 (partition)
     - 0
     - +4.7 at FF
     - 0
     - 0
     - partition 31,493 (30,949)
     - clk trimmed to +0.3 and -0.3 ps at SS and FF; hclk left 2.3 ps off at FF after four steps, and the stage stopped
     - :doc:`012-release-1.4-power-recovery`
   * - 81
     - trial D: 80 with the trim of clk alone
     - 7e39d16
     - GDS and hand-off set; ``--only power,slack,electrical`` of the top
     - -2.0 (top)
     - -2.0
     - +7.3 at FF
     - 0
     - 0
     - top 20,161 (19,447)
     - the top's setup misses by 2.8 ps at sign-off on ``u_means`` into ``u_engine.old_mean[1]``, behind twelve slew buffers, which the flow's own figures hid behind the samples' paths; not kept
     - :doc:`012-release-1.4-power-recovery`
   * - 82
     - 81 with the clk trim on global routes too, before the repair there, and the recover stage's figures taken after the trim
     - acfaec8
     - recover stage of the top (stopped)
     - -8.9 (top, samples against the budget view)
     - 0
     - +7.9 at FF
     - 0
     - 0
     - top 20,174 (19,460)
     - the samples' port buffers back to release 1.3's 77 ``BUFx4f`` and 87 ``BUFx6f``; sizing the top's registers left an untouched SLVT inverter's net at 82.8 ps, and the stage stopped
     - :doc:`012-release-1.4-power-recovery`
   * - 83
     - 82 with no sizing at the top
     - aa2b6ef
     - GDS; ``--only power,slack,electrical`` of the top
     - +20.4 (top)
     - 0
     - +8.0 at FF
     - 0
     - 0
     - top 20,174 (19,460)
     - logic power 1.495 mW, cells' leakage 12.6 uW, setup +26.1 and hold +7.1 ps at sign-off; electrical fails on two repeater inputs at 80.2 and 80.1 ps, behind drivers that the swap-back had taken to RVT; not kept
     - :doc:`012-release-1.4-power-recovery`
   * - 84
     - release 1.4's candidate: 83 with the swap-back at the top holding the slew margin at every load of a cell's nets
     - 20d203a
     - GDS; whole sign-off runs of ``make release`` at the release bars; project checks; hand-off set
     - +15.5 (partition), +20.4 (top)
     - 0
     - +4.7 / +8.0 at FF
     - 0
     - 0
     - partition 31,493 (30,949 without spares), top 20,174 (19,460 without spares)
     - partition SIGNOFF PASS; top: every check but ``record`` (power 72.04 mW, 2.1% under the recorded 73.574); logic power 4.629 and 1.495 mW; sign-off setup and hold +14.7 / +5.4 and +26.1 / +7.1 ps, flat +15.5 / +7.6 ps; the top's side of ``sym_i`` 575.1 ps against 575; ``hclk`` +11.9 ps at SS; not signed off
     - :doc:`012-release-1.4-power-recovery`
   * - 85
     - top of release 1.4 with the budget view set flat at SS (work tree on 0b6e213)
     - work tree
     - stopped in ``recover``
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - not taken
     - the routed ``clk`` 2.5 ps early at SS, all of the slowest flavour, with no flavour step to slow it
     - :doc:`013-top-port-budgets-after-1.4`
   * - 86
     - 85 with the trim's size steps and aim on global routes (work tree)
     - work tree
     - GDS; ``make check-port-budgets``
     - +9.8
     - 0
     - +6.9 at FF
     - 0
     - 0
     - top 20,799 (20,085)
     - ``sym_valid``, ``sym_i`` and ``sym_q`` 1.4, 1.1 and 0.7 ps over their budget; the samples at -13.8 ps in the flow crowded out the symbols, and the setup repair on global routes added 688 buffers
     - :doc:`013-top-port-budgets-after-1.4`
   * - 87
     - 86 with the inputs' clock allowance of 36 ps in the budget view (work tree)
     - work tree
     - GDS; ``make check-port-budgets``
     - +20.0
     - 0
     - +9.1 at FF
     - 0
     - 0
     - top 20,609 (19,895)
     - every port budget met, least 8.5 ps (``sym_i``); 535 buffers from the setup repair on global routes take the top over release 1.3's 19,680 cells
     - :doc:`013-top-port-budgets-after-1.4`
   * - 88
     - 87 with no buffering in the top's setup repair on global routes (work tree)
     - work tree
     - GDS; ``make check-port-budgets``
     - +19.8
     - 0
     - +9.0 at FF
     - 0
     - 0
     - top 20,127 (19,413)
     - every port budget met, least 4.1 ps (``sym_q``); after the recover stage's trim the flow read the symbols at -5.7 ps against a stale reference register
     - :doc:`013-top-port-budgets-after-1.4`
   * - 89
     - 88 with the constraints read again after each trim
     - 4e4fd67
     - GDS; ``make -k project-checks``; a whole sign-off run stopped after ``crossings``
     - +19.7
     - 0
     - +9.2 at FF
     - 0
     - 0
     - top 20,151 (19,437)
     - every port and hold budget met (least 1.1 and 3.2 ps), every other project check passes but flat timing, -0.1 ps at SS on ``smp_i1[8]`` into ``u_chan2``
     - :doc:`013-top-port-budgets-after-1.4`
   * - 90
     - 89 with the inputs' allowance at 20 ps
     - 0085b23
     - GDS
     - -6.3
     - n/a
     - +7.0 at FF
     - 0
     - 0
     - top 20,223 (19,509)
     - 17 repeaters on ``u_chan3/lck_centre[8]`` from the hold repair on global routes; reverted by f38d84c
     - :doc:`013-top-port-budgets-after-1.4`
   * - 91
     - 89 with the top's trunk following the trim of its registers on global routes
     - 5a4db4e
     - GDS; project checks; a whole sign-off run of the top with ``--record``
     - +20.3
     - 0
     - +7.1 at FF
     - 0
     - 0
     - top 20,132 (19,418)
     - every port and hold budget met (least 9.7 and 11.8 ps), flat +15.5 / +7.1 ps; the flow's own worst path +7.5 ps on global routes
     - :doc:`013-top-port-budgets-after-1.4`
   * - 92
     - release 1.4.1's candidate: run 91 with the top's figures renewed in ``runs/signoff.csv``
     - fef6ffc
     - GDS; whole sign-off runs of ``make release`` at the release bars; project checks; hand-off set
     - +20.3
     - 0
     - +7.1 at FF
     - 0
     - 0
     - partition 31,493 (30,949 without spares), top 20,132 (19,418 without spares)
     - byte for byte release 1.4's partition and run 91's top; SIGNOFF PASS at both levels and every project check passes; ``hclk`` +4.5 ps at SS; signed off
     - :doc:`013-top-port-budgets-after-1.4`
   * - 93
     - partition, detector rings by ``|z|^2`` only
     - working tree on af00898
     - GDS
     - +19.2
     - 0
     - +6.2 at FF
     - 0
     - 0
     - partition 28,648
     - utilization 48.5% against 52%; at 1024-QAM the engine still locked before the loop pulled in (model); not taken
     - :doc:`014-release-1.5-carrier-recovery`
   * - 94
     - partition, two-mode detector and ``cfg_rdata`` reset
     - b40b59f
     - GDS; project checks; sign-off ``slack`` and ``electrical``, then a whole sign-off run with ``--record``
     - +0.8
     - 0
     - +6.9 at FF
     - 0
     - 0
     - partition 31,834 (31,290)
     - utilization 51.2% (50.5% without spares); sign-off slack +7.3 / +6.7 ps; port budgets least 5.4 ps (``smp_i0``)
     - :doc:`014-release-1.5-carrier-recovery`
   * - 95
     - top on run 94, ``clk`` aimed 3.0 / 1.2 ps late on global routes
     - b40b59f
     - stopped in recover
     - not taken
     - not taken
     - not taken
     - 0
     - not taken
     - not taken
     - routed ``clk`` 2.7 ps (SS) and 3.4 ps (FF) early with no flavour step to slow it
     - :doc:`014-release-1.5-carrier-recovery`
   * - 96
     - top on run 94, ``clk`` aimed 6.5 / 3.4 ps late on global routes
     - 3bef6e9
     - GDS; project checks; sign-off ``slack`` and ``electrical``, then a whole sign-off run with ``--record``
     - +8.7
     - 0
     - +7.7 at FF
     - 0
     - 0
     - top 20,052 (19,338)
     - routed ``clk`` +1.5 / -1.8 ps from release 1.3's; sign-off slack +15.8 / +7.6 ps; flat +7.4 / +6.9 ps; port budgets least 8.1 ps (``sym_q``)
     - :doc:`014-release-1.5-carrier-recovery`
   * - 97
     - release 1.5's candidate: runs 94 and 96 with both levels' figures renewed in ``runs/signoff.csv``
     - ef65c4a
     - GDS; whole sign-off runs of ``make release`` at the release bars; project checks; hand-off set
     - +7.3 (partition), +15.8 (top)
     - 0
     - +6.7 and +7.6 at FF
     - 0
     - 0
     - partition 31,834 (31,290 without spares), top 20,052 (19,338 without spares)
     - byte for byte runs 94 and 96; SIGNOFF PASS at both levels and every project check passes; ``hclk`` +13.1 ps at SS; signed off
     - :doc:`014-release-1.5-carrier-recovery`
   * - 98
     - partition, power-following rings with a 15 by 12 product, tripled 16-QAM corner
     - working tree on 41eb322
     - ECO; stopped in ``recover``
     - +31.4 after the ECO, +12.1 after sizing
     - 0
     - +4.0 at FF after the ECO
     - 0
     - 0
     - 33,524 after the ECO (27,825 synthesized)
     - utilization 55.1% after the ECO; sizing's new routes left an FFE path at +12.1 ps against the stage's floor of 17 ps; not taken
     - :doc:`015-release-1.6-power-following-acquisition`
   * - 99
     - partition, the product at 12 by 8 bits
     - 1bd820d
     - GDS; project checks; a whole sign-off run with ``--record``
     - +17.0
     - 0
     - +7.0 at FF
     - 0
     - 0
     - partition 32,601 (32,057) (26,890 synthesized)
     - utilization 52.1% (51.3% without spares); SIGNOFF PASS, setup +21.2 ps and hold +6.2 ps; superseded by run 104 for the scan-out load
     - :doc:`015-release-1.6-power-following-acquisition`
   * - 100
     - top on run 99, ``hclk``'s root beside its port and its arrival trimmed
     - working tree on 10a6e35
     - GDS
     - +20.0
     - 0
     - +7.0 at FF
     - 0
     - 0
     - top 20,154
     - routed ``hclk`` -1.2 / +0.1 ps from release 1.3's, ``clk`` -33.7 / -20.5 ps (SS, FF) with no trim step left: one delay buffer fewer balanced the partitions; not taken
     - :doc:`015-release-1.6-power-following-acquisition`
   * - 101
     - top on run 99, ``clk``'s tree waiting at its port up to its aim
     - 4588dc0
     - GDS; a whole sign-off run with ``--record``
     - +20.1
     - 0
     - +7.2 at FF
     - 0
     - 0
     - top 20,211 (19,497)
     - routed ``clk`` -0.2 / +0.2 ps and ``hclk`` -1.0 / +0.2 ps from release 1.3's (SS, FF); sign-off fails ``electrical`` alone: ``port_buffer_239/A`` 80.63 ps (72.3 ps in the flow's extraction), behind 60 um of wire from ``u_chan3/scan_out[2]``; not taken
     - :doc:`015-release-1.6-power-following-acquisition`
   * - 102
     - top on run 99, a buffer beside each partition output more than 45 um from its port buffer
     - working tree on 4588dc0
     - GDS; sign-off ``electrical``
     - +20.0
     - 0
     - +7.1 at FF
     - 0
     - 0
     - top 20,077
     - the buffer was legalized beside the port buffer, 60 um from the pin (no row near the pin); ``pin_buffer_1/A`` 86.6 ps at sign-off; not taken
     - :doc:`015-release-1.6-power-following-acquisition`
   * - 103
     - partition with 12 fF on its ``scan_out`` ports
     - working tree on 4588dc0
     - stopped in ``recover``
     - +23.2 after the ECO, +16.7 after sizing
     - 0
     - +7.5 at FF after sizing
     - 0
     - 0
     -
     - sizing's new routes left setup 3.3 ps under the recovery slack, against an allowance of 3 ps; not taken
     - :doc:`015-release-1.6-power-following-acquisition`
   * - 104
     - partition with sizing's route allowance at 4 ps
     - abedb41
     - GDS; project checks; a whole sign-off run with ``--record``
     - +16.7
     - 0
     - +7.5 at FF
     - 0
     - 0
     - partition 32,600 (32,056) (26,890 synthesized)
     - utilization 52.1%; SIGNOFF PASS, setup +22.8 ps and hold +7.4 ps; 14.89 mW, logic 4.624 mW; port budgets least 19.4 ps (``cfg_rdata``)
     - :doc:`015-release-1.6-power-following-acquisition`
   * - 105
     - top on run 104
     - abedb41
     - GDS; project checks; a whole sign-off run with ``--record``
     - +5.6
     - 0
     - +9.0 at FF
     - 0
     - 0
     - top 20,264 (19,550)
     - routed ``clk`` -0.6 / +1.1 ps and ``hclk`` -0.8 / +1.0 ps from release 1.3's (SS, FF); SIGNOFF PASS, setup +22.5 ps and hold +8.9 ps; 72.05 mW, logic 1.522 mW; flat +8.0 / +7.5 ps; port budgets least 0.6 ps (``lck_mean``)
     - :doc:`015-release-1.6-power-following-acquisition`
   * - 106
     - release 1.6's candidate: runs 104 and 105 with both levels' figures renewed in ``runs/signoff.csv``
     - d82a8db
     - GDS; whole sign-off runs of ``make release`` at the release bars; project checks; hand-off set
     - +22.8 (partition), +22.5 (top)
     - 0
     - +7.4 and +8.9 at FF
     - 0
     - 0
     - partition 32,600 (32,056 without spares), top 20,264 (19,550 without spares)
     - byte for byte runs 104 and 105; SIGNOFF PASS at both levels and every project check passes; ``clk`` within 1.0 ps and ``hclk`` within 0.6 ps of release 1.3's; signed off
     - :doc:`015-release-1.6-power-following-acquisition`
