===========================
Flamenco-CREQ design review
===========================

The plan was checked before design work by working concrete cases through it and recomputing its budgets. Each row gives a case in which the earlier plan failed, the fix that the plan now carries, and the testbench run (of ``creq_tb``) or the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The LMS clock gate also stopped the tap file. A freeze with taps 3 and 4 in their read-modify-write held their writes, which landed after a restore and undid part of it. A ``cfg_`` tap read was never acknowledged, a reset with adaptation off never ran its walk, and a sine table behind the disabled datapath's gate could not be loaded.
     - high
     - The gate covers only the gradient pipeline. The tap file's ports, the working-copy refresh and the walk run on a clock that adaptation, the walk or a pending tap access enables. A freeze is acknowledged after the updates in flight are written, and the sine table's gate opens for ``cfg_`` accesses.
     - ``restore`` (rollback restore during adaptation), ``boot`` (start with adaptation off, tables loaded with the channels disabled)
   * - DR-2
     - Initial lock retuned the centre word while the loop filter still held the offset, so the NCO saw it twice and the first iteration rolled back. That rollback restored channel 2's 32 words of the last-locked memory, which had never been written.
     - high
     - The retuned amount is subtracted from the loop filter state. Taps and loop state are saved on entry to adaptive lock. A saved flag, cleared by reset, disable and return to search, limits a rollback to ``Nth`` while it is clear.
     - ``lock`` (rollback in the first iteration), four-state simulation
   * - DR-3
     - A host read of sine word 0x40 on a running channel either took the single port, so one symbol left rotated by an arbitrary angle, or returned the NCO's word. A host tap write between the LMS's read and write of that tap was overwritten.
     - medium
     - A sine-table access to an enabled or undrained channel and a tap-window access to an adapting channel get ERROR.
     - ``regs`` (both accesses get ERROR, symbols unchanged)
   * - DR-4
     - The loop filter's one-cycle recursion held an 18 by 16 multiply, a subtract and a 34-bit add, which no stage fits, and the loop gain needed a multiplier with no stage in the loop.
     - medium
     - The pole is ``1 - 2^-s``. The loop gain and the boost are shifts merged into the NCO's three-input add.
     - ``slack`` at SS on the loop filter and NCO paths, ``workload`` against the model in the same shift form
   * - DR-5
     - With the mean taken behind the limiter, every mean was bounded by ``Nth dL``. The rollback test (above ``2 Nth dL``) could not fire, a slipping loop kept narrowing, and nothing led back to search.
     - high
     - ``mean_acc`` sums the detector's error ahead of the limiter. Adaptive lock returns to search when a rollback at ``ENG_NSTART`` fails again or the limiter clamps a whole step.
     - ``lock`` (frequency step after adaptive lock, rollback and re-acquisition)
   * - DR-6
     - A 2.8 ns pulse on ``rst_n`` just after the core side acknowledged a write was shorter than an ``hclk`` period. The bus side missed it, the core side wrote again after reset, and the bus answered OKAY. With ``hresetn`` alone, a late acknowledge completed the next access with the wrong read data.
     - high
     - Either reset resets the whole bridge through a handshake. The core side serves only a request that rose after its own reset ended. The bus side answers ERROR for the access in flight and until core-ready is seen again.
     - ``rst_core`` (each phase of the handshake), ``rst_bus`` (mid-transfer), both with an access in the first cycle after reset
   * - DR-7
     - Gating the datapath clock with ``sym_valid`` high in the output register repeated the last symbol every cycle. On re-enable six stale symbols left, late by the disabled time.
     - high
     - The disable acts at the input register, the gate closes after the pipeline drains, and the valids stay on the free clock with a synchronous clear.
     - ``disable`` (no repeated symbol, same latency after re-enable)
   * - DR-8
     - With ``N_TAPS`` = 8 the first symbol used three pairs from before the first accepted pair, and the LMS read history words that reset had left unknown. The taps, loop filter and NCO took X and kept it, and ``irq`` and ``hreadyout`` followed.
     - high
     - The walk zeros all 64 history words, the delay line resets to zero, and no sample is accepted before the walk ends.
     - four-state simulation (no unknown control output after reset), gate simulation from random starts
   * - DR-9
     - The outline was sized from the synthesized area. With the scan swap (about 255 um2) and 8 to 24% growth to routing, the 141 by 71 um core came to 59 to 67% utilization against 52%, and the placed count came near 150,000 cells.
     - high
     - The core is the scan netlist's area times the growth measured on the first routed partition, plus taps and macros, over 0.52. ``N_TAPS`` is set against the placed count.
     - floorplan check on the routed partition, ``runs/`` record of the first routed partition
   * - DR-10
     - With one source point a bump, bumps 50 um apart read 2.7% of drop at 1.6 W/mm2, and the partitions come to 1.4 to 1.6 W/mm2, against a top share of 1.8%.
     - high
     - Each bump is modelled as points on the M9 straps under its 16 um pad. The drop is split as 0.5% in the partition and 2.0% at the top, and the M8 and M9 straps are sized against the workload's power.
     - ``ir`` at both levels
   * - DR-11
     - A 6 um west strip less a 2 um halo left 4 um row segments with no taps, so all 164 input buffers broke the 30 um tap rule. A 16 um east channel sat at the limit.
     - high
     - The strip is 10 um and the channel 20 um. The top's tap step places taps in every row segment.
     - ``placement`` at the top, floorplan check
   * - DR-12
     - Stages filled to 780 ps assumed SLVT flops. An RVT ``SDFHx1`` at SS has 92 to 130 ps of clock to output with derates and 27 to 36 ps of setup, which leaves about 745 ps after uncertainty and skew, so those stages missed by 35 to 60 ps. The SRAM read is 251 ps with the aging derate, not 240.
     - medium
     - Stages are budgeted at 740 ps with RVT scan flops, and SLVT is kept for logic.
     - placed timing of the trial netlist at SS within 5% of the period (``runs/``), ``slack`` at SS
   * - DR-13
     - Found by the first routed top, after the plan was fixed. The partitions' ``cfg_`` and ``lck_`` pins sit low on their east edges, so all four buses turn into the 20 um east channel just below the north block, and global routing after repair overflowed 117 edges there, at up to 161% of capacity.
     - high
     - The east channel is 30 um. This change to the plan has not yet been reviewed as the plan was.
     - ``routing`` at the top, ``runs/`` record of the top's back end
   * - DR-14
     - Found by a second reading of the plan, after it was fixed. Turning every tap and the NCO's phase by one angle leaves the symbols unchanged, so nothing fixed the taps' common phase, and a steady phase error let the LMS turn the taps while the NCO took up the rest. The copy in the last-locked memory was written only on entry to adaptive lock and after a narrowing, so while the largest mean stayed between ``Nth`` and ``2 Nth`` it aged without limit. Taps saved 10 degrees ago would turn a 1024-QAM constellation well past a corner's decision margin of about 1.8 degrees on a rollback.
     - high
     - The LMS leaves the Q half of the main tap, named by ``MU.MAIN``, alone, so the NCO carries the whole common phase. The engine saves at the end of every iteration that does not roll back, so a restore is at most one iteration old.
     - ``restore`` (the main tap's Q half after adapting to a turned constellation, and a rollback that restores the state saved at the end of the last iteration that did not narrow), ``limits``, model tests
   * - DR-15
     - Found by the same reading. At initial lock the loop filter took the retuned amount off at the edge of the ``LF_ADJUST`` write, while the new centre word reached the accumulator three edges later (the top loads it two edges after the acknowledge and the NCO registers it), so for three cycles the NCO ran short by the whole offset (about 18 mrad at 1 MHz, against a 1024-QAM corner's margin of about 32 mrad). The filter itself was not at risk, since the adjust is subtracted inside its own update rather than by a read and a write over ``cfg_``.
     - medium
     - The channel holds the adjust and subtracts it three edges after the write, on the edge at which the retuned centre word enters the NCO's register, so the accumulator's step does not change. The boost waits for the end of the retune, since a boost applied while the filter still held the offset would scale it.
     - ``retune`` (``PHASE`` across the retune, with a boost), model tests
   * - DR-16
     - Found by the same reading. ``hresetn`` reaches the slave's registers through a synchronizer, so they stay in reset for two ``hclk`` edges after the pin rises, and a write in the first cycle after the release would be lost. The plan's slave already took such an address phase and waited, but it read the synchronizer's first stage to do so, which a reset synchronizer must not feed (the first whole sign-off of the top failed ``crossings`` on it).
     - high
     - AHB-Lite releases ``hresetn`` synchronously to ``hclk`` and masters drive IDLE during reset, so the slave's transfer state reads ``hresetn`` as a timed input of the ``hclk`` domain: an address phase in the two edges after the release is taken and waits until the internal reset ends, and one that ``hresetn`` cuts again is dropped.
     - ``rst_bus`` (an access in the first cycle after ``hresetn`` ends, and one cut by a second ``hresetn``), ``crossings`` at the top

The phase loop's stage table sums to 11 cycles, which leaves two spare against the bound of 13.
