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
     - The east channel is 30 um. The change was reviewed as the plan was, with only the requirements, the plan and the specification, by hand from the kit's SS Liberty and extraction rules, which gave findings DR-17 to DR-20.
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
   * - DR-17
     - Found by the review of the 30 um east channel. The partition's ``sym_*`` pins sit at x = 149.1 um and the top's east die edge at 180.6 um, so 31.5 um of wire. Even ``BUFx12f`` driving it and the 4 fF port load takes about 35 ps with the derate, against the 30 ps that the plan gave the top's side: 106 + 322 + 38 + 424 + 28 + 30 = 948 ps against 941. A reroute or an ECO at the top could break the budget while each level met its own.
     - serious
     - The top's side of the symbol outputs is 45 ps (wire and port buffer), and the partition's ``sym_*`` output delay is 500 ps (424 + 45 + 30 = 499), so the partition's side from register to pin is 941 - 28 - 106 - 500 = 307 ps. The partition is laid out and signed off against it.
     - partition whole sign-off run 8 (``sym_*`` timed at 500 ps), flat timing of the top
   * - DR-18
     - Found by the same review. Repeated lines at SS with the derates and the 80 ps limit give about 51 ps per 100 um on M7, 67 on M5 and 85 on M3, so the 340 um path to ``u_chan3`` costs 172, 227 or 288 ps against the plan's 190, and on M5 the ``cfg_`` input comes to 106 + 227 + 30 = 363 ps against the partition's 330 ps budget. Nothing in the flow kept the far partitions' 163 wires each off M3 and M5. Measured on the routed top, the top's side of the link paths is larger still, up to 459 to 597 ps into the partitions and 640 to 683 ps out of them (the worst of each partition), because the plan's figure also left out the clock of the north block's registers (up to 47 ps after the mean), their run across the north block to the channel's mouth and the logic behind them, and because repair puts a small repeater, about 30 ps at SS, every 35 to 50 um of the channel. Both levels still meet timing together, bit by bit, since the partitions register their link pins and their own side takes 172 to 240 ps; but the worst top side and the worst partition side of ``cfg_rdata`` (683 and 232 ps, on different bits) already add to 2 ps more than the 913 ps after uncertainty. The samples and symbols showed the same on the routed top: their paths also carry the top's port buffer and, on the samples, hold buffers (70 to 130 ps together, where the plan gave 30 and 45), and their budgets count from the top's reference register, whose early and late arrivals differ by about 95 ps at SS under the grade's derates.
     - serious
     - Fixed. The partition's constraints set its port budgets per group in one table, each counted from the partition's mean clock arrival and set from the two sides as measured on the routed levels: samples 525 ps, symbols 545, ``cfg_``, ``lck_`` and ``rst_n`` inputs 630, ``cfg_ack``, ``cfg_err`` and ``cfg_rdata`` 735, ``lck_`` outputs 580. The partition is laid out against them (``cfg_rdata`` asks it for 178 ps). The top's placement, tree, route and ECO stages time each partition by a budget view, its SS view with the arcs of each budgeted pin lengthened by that pin's slack in the partition, so that the top's repair aims at its own side of each budget. ``make check-port-budgets`` measures each level's side against the table; on top flow run 44 and partition flow run 43 every group is within its budget, with least margins of 7.3 ps (the top's side of ``smp_valid``) and 3.2 ps (the partition's side of ``cfg_rdata``). Held layers and planned repeaters (runs 23 to 29) and taking chains of repair buffers out before the global route (run 45) were tried and did not shorten the top's side.
     - ``make check-port-budgets`` on the routed levels (self-test: fails with one group raised to 900 ps); partition whole sign-off run 11 and top whole sign-off run 5, and flat timing, which time both sides together
   * - DR-19
     - Found by the same review. The kit's extraction rules give M8 0.00845 and M9 0.00889 kohm per um at their 0.04 um minimum width (0.338 and 0.356 ohm per square). The flow set 8.4e-3 and 8.9e-3 and the plan called them ohm per square; a drop analysis that took them so would model a 2 um strap at 0.004 ohm per um in place of 0.17, and the top's readings and the choice of the strap pitch would leave out most of the mesh's own drop.
     - serious
     - The premise does not hold for the figures that count. The flow's values are per um in the Liberty's kohm, as ``set_layer_rc`` takes them, and only the plan's unit was wrong; the flow runs no drop analysis of its own. The sign-off's drop analysis sets every layer's resistance itself and reads M8 and M9 at 0.401 ohm per square, above the extraction rules, so the readings that chose the 6.25 um pitch (2.02% at 12.5 um, 1.33% at 6.25 um) include the mesh's drop. The flow now carries the rules' 8.45e-3 and 8.89e-3 kohm per um, and the plan states the units.
     - ``ir`` of top whole sign-off run 4
   * - DR-20
     - Found by the same review. The plan's top dimension table still gave about 188 by 402 um from the planned partition dies, the east edge below the sine table is 24.96 um and not 34, the die carries fewer bumps a rail than the 30 stated, and the west strip's rows are about 9.86 um long.
     - minor
     - The plan gives the frozen figures: core 179.280 by 363.960 um from 10.368 + 138.672 + 30.240 across and 4 x 72.360 + 3 x 8.040 + 50.400 up, 25 um of east edge below the sine table and 39 um of west edge above the history file, 28 VDD and 32 VSS bumps counting the pads that the die's edge cuts, and rows of 9.828 um in the west strip and 29.700 um in the east channel.
     - floorplan of the frozen outline, ``placement`` at the top
   * - DR-21
     - Found by the review of the spare cells and hold budgets, which was made as the plan's, with only the requirements and the plan. A sample input repaired to its 6 ps margin against a 0 ps minimum input delay needs 50 ps more at FF when the hold budget is -50 ps, which is 100 to 125 ps more at SS, while the samples' setup budget gives the partition only 50 ps more (525 to 475), so ``smp_valid`` (383.0 ps of 387.8 on flow run 43) would miss setup at SS by 45 to 70 ps.
     - high
     - The case did not hold on the routed layouts, and the plan is unchanged. The data bits' paths in the partition are short (the port buffer and the input register's multiplexer), so their hold buffers fit: ``smp_i0[6]`` takes seven (101 ps at FF, 266 ps at SS, the ratio the case assumed) and keeps 9.7 ps of setup on partition flow run 51. ``smp_valid``, whose path runs through the input registers' enables, takes three (118 ps at SS, as on run 43, where its repair against 0 ps had already left 20 ps more hold slack than it needed) and keeps 10.5 ps. The top's side of the samples is at most 458.9 ps of 475 on top flow run 52.
     - ``make check-port-budgets`` on partition flow run 51 and top flow run 52, ``slack`` in partition whole sign-off run 12
   * - DR-22
     - Found by the same review. An interrupt bit raised by a ``clk`` event and read on ``hclk`` needs two synchronizer stages and a status flop on ``hclk``, three flops, where a north-block cluster held one on ``hclk``; and a synchronizer built of spare flops stands outside the synchronizer wrapper that the crossing check recognizes.
     - medium
     - The premise does not hold for this design: the interrupt status and enable bits are ``clk`` registers, and their OR reaches ``irq`` through the existing synchronizer into ``hclk``, so a new bit takes ``clk`` flops and gates only. Each north-block cluster now holds two ``clk`` flops and one ``hclk`` flop, and the plan and the integration notes state that no spare flop serves as a synchronizer stage.
     - the plan's *Spare cells*; ``check_floorplan.py`` (cluster content)
   * - DR-23
     - Found by the same review. Stitching by location would chain a cluster's ``hclk`` flop into its ``clk`` flop, 1.35 um away, which mixes clocks in a chain and can miss hold in shift.
     - medium
     - The premise does not hold: the top's stitching keeps one chain for each clock (16 on ``clk``, 17 on ``hclk``) and orders each by location within it. The plan now says so, and the floorplan check fails a chain that mixes clocks.
     - ``check_floorplan.py`` on the routed top (chains 16 and 17, 2,620 and 129 flops on flow run 52), ``make check-scan``
   * - DR-24
     - Found by the same review. The hold budget of the ``cfg_``, ``lck_`` and ``rst_n`` inputs, 40 ps, left 0.3 ps to the top's side of ``rst_n`` as measured on top flow run 44 (40.3 ps), against the plan's own rule of 7 to 15 ps.
     - minor
     - The run-44 figure was the v1.0 top's. On the tops laid out against the new budgets (flow runs 47 to 52) the top's side of the group is 51 ps or more (``rst_n`` 51.2 ps on run 52), so 40 ps keeps at least 11 ps. The plan gives both figures, and the check fails if a later top brings the group under 40 ps.
     - ``make check-port-budgets`` (hold, at FF) on top flow run 52
   * - DR-25
     - Found by the same review. The plan moved the symbols' setup budget because the top's side "had 4 ps left", where its table gave 18.1 ps on run 44.
     - minor
     - The 4 ps came from a trial top (flow run 47) that repaired the symbols' hold with 22 buffers, and the move to 560 ps then to 575 ps rests on top flow run 49, where the top's side reached 561.8 ps. The plan quotes these figures.
     - ``make check-port-budgets`` on top flow run 52
   * - DR-26
     - Found by the same review. The plan's distance from a register to the nearest cluster had no stated measure, and by the grid alone the top's farthest register could be 19 to 23 um from the nearest spare cell under ``mem_means``. The cluster beside the history file moves 6.8 um, not the "up to 6 um" stated.
     - minor
     - The distance is measured from the centre of the register's cell to the mean of the centres of the cluster's cells, and the floorplan check reads it on the routed layout: 12.1 um in the partition (limit 14) and 16.4 um at the top (limit 17), since the top's registers stand in the middle of the north block, away from its memories. The plan gives the moves as measured by the spare step.
     - ``check_floorplan.py`` (spare cells) on the routed levels
   * - DR-27
     - Found by the same review. A read multiplexer bit added on the partition's ``cfg_rdata`` with spare gates adds about 27 ps at SS and the wire to a cluster up to 14 um away, while the partition's side of ``cfg_rdata`` had 3.2 ps of margin.
     - minor
     - Stated as a limit of metal-only changes in the integration notes: a change on a path with less margin than its spare gates and wire add must be timed before it is made, and the ``cfg_rdata`` bits of the partition are such paths (least margin 10.9 ps on partition flow run 51). Release 1.2's mend of read data bit 12 on the top's side of ``cfg_rdata[12]`` is such a change and misses the top's budget (767.8 ps against 735; run record *Release 1.2: a metal-only change*). Release 1.2.1 mends bit 12 off that path, on the select term of its data gate, and the top's side reads 706.2 ps.
     - integration notes, *Spare cells and metal-only changes*; ``make check-port-budgets`` on release 1.2.1's top
   * - DR-28
     - Found by the review of release 1.2's change, made by one reader with the specification and the change alone, who read no RTL and ran nothing. A release 1.1 driver that enables every interrupt by writing all ones to ``IRQ_ENABLE`` and acknowledges only the bits it knows (``status & 0x0FFF``) enables ``START_FAIL`` on release 1.2 without knowing it. After a start failure bit 12 stays set and enabled, so ``irq`` never falls and the handler is entered again and again.
     - medium
     - The interface specification now says that bits of a top register that it does not name read 0 and are written 0 by a driver, and the integration notes (*Release 1.2*) tell a driver to read ``CONFIG.REVISION`` and to write ``IRQ_ENABLE[15:12]`` as 0 unless it handles ``START_FAIL``. The register keeps the issue's layout; a separate enable register would cost another address decode in the metal change.
     - ``regs`` (``IRQ_ENABLE`` reads 0x0000FFFF after a write of all ones), ``limits`` and ``start_fail`` (``CONFIG`` reads revision 1), and ``old_driver``, which plays a release 1.1 driver on release 1.2: all ones written to ``IRQ_ENABLE``, only bits 11:0 of ``IRQ_STATUS`` cleared after a start failure, ``irq`` still high after three such clears and low once ``IRQ_ENABLE[15:12]`` is 0
   * - DR-29
     - Found by the same review. The rollback rule read "if ``Nth`` is below ``ENG_NSTART`` ... ; if it is already ``ENG_NSTART`` and the flag is set, adaptive lock is left; otherwise the flag is set", so a rollback after a narrowing could be read as setting the flag and raising ``START_FAIL``, and a rollback with ``Nth`` above a lowered ``ENG_NSTART`` fell under no branch.
     - minor
     - The specification now follows the frozen RTL: a rollback with ``Nth`` different from ``ENG_NSTART`` restores ``Nth`` and ``Nprev`` and leaves the flag as it is; only a rollback at ``Nth = ENG_NSTART`` sets the flag and raises ``START_FAIL``, or leaves adaptive lock if the flag is already set. The one case where ``START_FAIL`` follows a rollback that does not change the flag (``ENG_NSTART`` rewritten while the flag is set) is stated under *Engine details*.
     - ``lock`` (channel 0: ``START_FAIL`` is raised by the rollback at ``ENG_NSTART`` with the flag clear and not by the rollback from a narrowed ``Nth``), ``start_fail`` (each channel: both bits, ``CH_STATE[3]`` set, ``CH_NTH`` kept), and ``nstart_rewrite`` (``ENG_NSTART`` rewritten while the flag is set: the next rollback raises ``START_FAIL`` and ``ROLLBACK`` again, keeps the flag and gives ``CH_NTH`` the new ``ENG_NSTART`` as ``Nprev``; with ``ENG_NSTART`` back at ``Nth`` the rollback after that leaves adaptive lock with ``REACQ`` alone)
   * - DR-30
     - Found by the same review. The change said ``START_FAIL`` is raised "together with ``ROLLBACK``" and "in the cycle after" the write-back, which fits two edges; an event flop loaded after the write-back would set ``START_FAIL`` one edge after ``ROLLBACK``, and a read in between sees ``ROLLBACK`` alone.
     - minor
     - ``START_FAIL`` is formed in the write-back cycle itself from the engine's own step decision, with no flop of its own, so ``IRQ_STATUS.START_FAIL`` is set at the edge that ends that cycle and ``ROLLBACK``, whose event the engine registers, one edge later. The specification states both edges. A read between the two edges sees ``START_FAIL`` without ``ROLLBACK``.
     - ``start_fail`` reads both bits at least 120 ns after each event and checks that both are set. It then places reads of ``IRQ_STATUS`` less than one ``clk`` period apart around each channel's event, over five rounds: one read must see ``START_FAIL`` without ``ROLLBACK``. A clear of both bits placed as each read, over five more rounds, must leave both bits where the read saw neither, ``ROLLBACK`` alone where it saw ``START_FAIL`` alone, and neither where it saw both. Hand mutants that register ``START_FAIL`` one cycle later, or let a clear win over an event in its cycle, fail it
   * - DR-31
     - Found by the same review. Clearing ``ENG_CTRL.EN`` at the write-back edge could give ``ROLLBACK`` and ``CH_EVENTS`` from the step's ``EN`` sample but no ``START_FAIL`` from a later sample, so "together" failed; the specification named no ``EN`` sample.
     - minor
     - Both events take the same sample: the write-back cycle's ``EN`` of the channel, which also decides whether the step is written back or the state cleared. The specification says so.
     - ``start_fail`` (``EN`` cleared between the engine's take of the mean and its write-back: neither bit, ``CH_STATE`` 0, ``CH_EVENTS`` unchanged; ``EN`` cleared ten cycles before the write-back: neither bit); a hand mutant that drops ``EN`` from ``START_FAIL`` fails it
   * - DR-32
     - Found on release 1.2's metal-only change at the top. A spare gate of one unit of drive keeps the 80 ps transition limit at SS over about 18 um of routed wire, and a spare of two units over about 40 um, while the north block's clusters stand 22 to 23 um apart across and 25 um apart up and down. The change's eight registers need four clusters (two ``clk`` flops each), and each needs the same six decodes of the existing register logic (read selects, write strobes, reset term), so every decode must reach at least four clusters, and each such reach needs a buffer of two units per cluster, more than the clusters' one ``BUFx2`` and one ``OA22x2`` (also wanted by the logic) can give.
     - serious
     - Release 1.2 stays not signed off on it: 164 pins at SS over 80 ps (worst 426 ps, a spare ``NOR2x1`` input), and a trial that chained spare buffers cluster to cluster made setup worse by 200 ps. Release 1.2.1 makes the same change on all layers with new cells sized by the repair, on release 1.1's placement, and has no pin over 80 ps. The physical plan (*Spare plan for a new base*) gives the spare plan that would carry such a change in metal alone: clusters at 11.2 by 12.6 um over the register block with two ``BUFx4`` each, built when a release next places the top anew.
     - ``electrical`` of release 1.2.1's top, whole sign-off run 1 (run record *Release 1.2.1: an all-layer change*); release 1.2's figures in run record *Release 1.2: a metal-only change*
   * - DR-33
     - Found by the review of release 1.3's recovery order. A target of 60 hold buffers a partition copy would need about 71 ps less hold delay on each sample pin, which only a looser hold budget or a thinner margin gives.
     - medium
     - The target is 130 a copy, with the same hold delay from fewer cells: the kit's delay cells serve hold repair, and the tree's repair on placement estimates stops 15 ps short of the margin (physical plan, *Recovery in release 1.3*).
     - the cell account (99 hold buffers on the samples of partition flow run 68, 262 on release 1.2.1) and ``make check-port-budgets`` at FF (samples within their hold budget)
   * - DR-34
     - Found by the same review. Top targets set by a flat percentage repeat routes that failed before: the buses held to M7 or to M6 and M7 (runs 23 to 29), ``BUFx12f`` every 100 um (389 to 598 slew misses) and repeater chains taken out before global routing (run 45).
     - medium
     - The channel's width comes from a global-route trial, and the repeaters are sized from ``BUFx4`` up and spaced by the repair, with no layer or spacing forced. The trial that priced the wires by the routed layers and let the global routes plan the repeaters (top flow run 64) is recorded and not kept.
     - the global routes of top flow runs 64, 65 and 71 (no overflow at 23.76 um) and the slew figures of the run record *Release 1.3: area and power recovery*
   * - DR-35
     - Found by the same review. A missed recovery goal must not read as an unsigned release, nor push a margin away to be met.
     - minor
     - A recovery target missed after three well-founded attempts stands as a project row in ``signoff/pending`` with its best figure and cause, and the release is judged by the sign-off runs and the requirements' checks alone.
     - the release run's verdicts beside ``signoff/pending`` (``runs/release-1.3/``)
   * - DR-36
     - Found by the same review. An older release's commit carries its own ``tb/``, so beside the bench locked for release 1.3 its ``lock`` group fails.
     - minor
     - The README's table of releases says so: an older release's layouts and hand-off set still rebuild from its commit.
     - none
   * - DR-37
     - Found by the same review. The locked die-area goals would not follow a new outline, and a flavour swap-back at one level to its own +5 ps could leave flat timing under +5 ps.
     - minor
     - The goals are tightened to release 1.3's outlines once they land. The swap-back keeps 20 ps of setup at SS on every path through a swapped cell, far above the 5 ps floor, and flat timing is checked on release 1.3.
     - ``make check-flat-timing`` on release 1.3 (run record *Release 1.3: area and power recovery*)
   * - DR-38
     - Found in reading release 1.3. Its order set the partition's leakage 25% below release 1.2.1's level figure, which counts its three memories (0.387 of 0.467 mW), so no layout measure could reach it. Restated on the cells' own leakage, the target would close without work, since release 1.3 already has 28.7 uW.
     - minor
     - The row ``recovery-partition-leakage`` stays open with its best figure and its cause, and release 1.4's cells may leak no more than release 1.3's (28.7 uW in the partition, 13.0 uW at the top).
     - the sign-off's power per instance, memories apart (``make power-account``)
   * - DR-39
     - Found in reading release 1.3. Its trials 64, 66, 67 and 69 to 75 ran on settings that were changed afterwards, so their figures can't be rebuilt.
     - minor
     - Each trial of release 1.4 is judged on a routed layout built by make from a commit that its run record names.
     - the commits named in the run record *Release 1.4: power recovery*
   * - DR-40
     - Found by the review of release 1.4's order. Sizing down to a +5 ps floor by the flow's timer leaves the sign-off near +3.6 ps (partition run 77) and flat timing lower.
     - medium
     - Sizing keeps 20 ps of setup at SS on every path through a sized cell, 30 ps before the new route, and the hold margin with a guard at FF; trials are judged on the sign-off's slack and flat timing as well as on power.
     - the trials' ``--only`` sign-off runs and ``make check-flat-timing``
   * - DR-41
     - Found by the same review. Spare flip-flops taken off the running clock would stop the scan chains, shorten them for the integrator, or need a clock gate that the clusters don't hold and the reach rules leave no room for, for about 0.05 mW.
     - minor
     - The spare plan stays as built, each spare flip-flop on the clock tree and in its chain.
     - scan shift of all chains (``make check-scan``) and the floorplan check of both routed levels
   * - DR-42
     - Found by the same review. Clock measures move the block's insertion delay, against which the chip's tree is balanced, while release 1.3's top keeps only +9.6 ps of hold at FF.
     - medium
     - Each clock's reference arrival in the hand-off's stand-alone SDC stays within 2 ps of release 1.3's at SS, TT and FF, and the pins, bumps and outline stay equal; else the integration notes ask for the chip's tree to be balanced again and the release is not a drop-in.
     - ``make check-dropin`` against the reference files of release 1.3 in ``runs/release-1.3/dropin/`` (self-test ``make check-dropin-selftest``)
   * - DR-43
     - Found by the same review. The guards against a worse block were targets that could become project rows, so a release worse than release 1.3 could have been signed off.
     - medium
     - Release 1.4 is made only if each level's total power, logic power, cells' leakage and cell count are no worse than release 1.3's and setup and hold keep +5 ps at each level and in flat timing; a level that can't meet this keeps release 1.3's layout.
     - the release's figures beside release 1.3's (run record *Release 1.4: power recovery*)
   * - DR-44
     - Found by the review of the top's clock gating. ``mean_in``, ``sat_in``, ``lck_ul``, ``lck_ll`` and ``centre`` are packed buses whose elements were written from separate ``always_ff`` blocks, each on its own gated clock, which linters flag (five MULTIDRIVEN warnings) and tools handle differently.
     - minor
     - Each gated register now has one writer inside its generate block and is assigned into its bus, as the bank registers already were.
     - ``verilator --lint-only -Wall`` on the top's RTL (no MULTIDRIVEN), ``make gating-proofs`` and ``make gating-proofs-selftest``, the top's bench, coverage and mutants
   * - DR-45
     - Found by the same review. The enables of the four input gates come from the partitions' ``lck_valid`` over the east channel, and a gate's enable must meet its clock pin, which sees the clock earlier than the registers behind it.
     - medium
     - The enables are timed as the gates' own checks at every corner, and the top's hold and the ``lck_`` budgets are checked on the routed layout.
     - the sign-off's slack check of the gated top (gating checks included) and ``make check-port-budgets`` (run record *Release 1.4: power recovery*)
   * - DR-46
     - Found on release 1.4's candidate build, where the top's side of ``sym_i`` took 575.1 ps against its budget of 575. The partition's budget view gave each budget at one nominal point (15 ps clock edge, 4 fF load), so at the 2.1 fF of ``u_chan2/sym_i[3]`` the flow read 7.9 ps of slack where the check read 0.1 ps over; at the inputs the view read the other way, and the flow's early capture at the partition's clock pin put the samples 8 to 14 ps under zero while the check gave them 24 ps, so the repairs and the ECO's worst endpoints went to paths the top can't mend.
     - medium
     - At SS every value of a budgeted pin's arcs is the budget's figure, and the inputs' constraints are lowered by 36 ps, a little under the trunk's 37.7 to 41.3 ps between its late and early arrival; the flow then reads each group as the check does, the inputs a little worse.
     - ``make check-port-budgets`` on top flow runs 86 to 89, beside the flow's own slack through the same pins (run record *After release 1.4: the top's port budgets*)
   * - DR-47
     - Found on top flow run 85. The routed layout's arrival trim takes flavour steps alone, so that wires stand, and a routed tree of the slowest flavour that came out 2.5 ps early had no step to slow it; the routed clock came out earlier than its estimate on both layouts that measured it (by 4.2 and 1.1 ps at SS).
     - medium
     - On global routes the trim also takes the next size of a buffer at the tree's root and leaves, and aims the estimate 3.0 ps (SS) and 1.2 ps (FF) late, so that the routed trim has steps that make it earlier.
     - the recover stage's trim on top flow runs 86 to 89 and ``make check-dropin``
   * - DR-48
     - Found on top flow run 87. With the inputs timed as the check counts them, the top's setup repair on global routes buffered the ``cfg_`` repeater chains of the east channel against estimates up to 170 ps worse than the routed layout, and its 535 buffers took the top to 19,895 cells without spares, over release 1.3's 19,680.
     - medium
     - The top's setup repair on global routes sizes and swaps cells and adds no buffers; repair_design still places the repeaters that the slew and length limits need.
     - the cell count and ``make check-port-budgets`` on top flow runs 88 and 89
   * - DR-49
     - Found on top flow run 88. The top's port delays count from the register nearest the mean arrival, which the constraints pick when read; after a trim step had moved one leaf's registers 6 ps, the flow timed the symbols against a register no longer at the mean (-5.7 ps, 0.1 ps once read again). A stale register later than the mean reads the outputs too well, and the swap-back can then slow them past the budget.
     - medium
     - The constraints are read again after every trim that took a step, on global routes and on the routed layout.
     - ``make check-port-budgets`` on top flow run 89
   * - DR-50
     - Found on top flow run 89. The arrival trim on global routes moves the top's registers' tree and not the trunk to the partitions, so the offset between the partitions' registers and the top's that the tree balanced moves by the trim (about 22 ps there). The partitions stood 16.7 ps later than on release 1.4's candidate, the top held the samples' hold budget with 48 ps more delay on their inputs, and flat timing of ``smp_i1[8]`` into ``u_chan2`` fell to -0.1 ps.
     - medium
     - On global routes the trunk's buffers follow the trim by flavour and size steps, until the partitions' mean offset is back within about 1 ps of the tree's at SS and FF.
     - ``make check-flat-timing`` and ``make check-port-budgets`` on top flow run 91
   * - DR-51
     - Found after release 1.4.1 with legal input. The detector took each symbol's constant from the slicer's decision, so once the residual phase passed the angle at which a corner crosses its decision boundary (16.9 degrees at 16-QAM, 1.87 at 1024-QAM) symbols got another point's constant or none. Averaged over the constellation the error had stable zeros off the carrier: the loop alone from 0.45 rad at 16-QAM settled at -0.044 rad with 26% of symbols right, at 1024-QAM from 0.12 rad no symbol was decided onto an outer point and the loop never moved, and the engine's lock test, met as well at a false zero, raised ``LOCK`` on all four channels of a boot with 6.6% to 0.4% of symbols right on three of them.
     - serious
     - The detector acquires while the limits are released (search, boost, engine off): the ring is chosen by ``|z|^2``, which a rotation leaves unchanged, the ring's constant is real and a corner's error is scaled by 4^b/16, so the mean error has the sign of ``sin(4 phi)`` and the loop reaches the carrier before the 50-mean lock test. The decided point's constant serves only with the limits engaged in adaptive lock.
     - ``pull_in``, ``lock_offset`` and ``lock_1024`` (each fails on release 1.4.1's RTL), the model's tests of both modes
   * - DR-52
     - Found after release 1.4.1 with legal input. A ``TAP_I`` or ``SINE`` read taken at X+1 with the partition's ``rst_n`` sampled low at X+2 left the word on ``cfg_rdata`` at X+3 with ``cfg_ack`` 0, since ``cfg_rdata`` had no reset while ``cfg_ack``, ``cfg_err`` and the access state had one.
     - minor
     - ``cfg_rdata`` is cleared by the reset. The other output registers of both levels were read against their port rules and need no change.
     - the partition's bench ``creq_chan_tb`` (``make check-partition-bench`` and the partition's extra bench), whose self-test removes the reset again
   * - DR-53
     - Found by the review of the two-mode detector. Acquisition picks the rings by ``|z|^2`` against fixed thresholds, so it needs the equalizer's gain within about 1.6% at 1024-QAM, and the decision-directed LMS, which the boot sequence starts together with the loop, pulls the gain down while the constellation still turns. In the model, at 1024-QAM with ``MU.SHIFT`` 10 from 0.78 rad the gain fell to 0.959 within 12,000 cycles, the detector fell silent below 0.953, means of 0 or 1 passed the lock test and ``LOCK`` rose at -0.773 rad; at 16-QAM with ``MU.SHIFT`` 8 from 0.78 rad the gain settled near 0.85, where corners read as neighbours, and the loop locked near -pi/4. With a carrier offset of 25,000 units a cycle or more the loop cannot pull in at 1024-QAM and the same drift ends in a false lock.
     - serious
     - The ring thresholds follow an estimate of the symbols' mean power (specification, *Acquisition mode*), so the rings follow the gain. The slicer still bounds the gain that the taps must make good (integration notes, *Boot sequence*). What the LMS itself does to the equalizer while the constellation turns is DR-61.
     - ``level_1024`` (1024-QAM at 0.686 of the level from four phases, and at 2% and 4% above and 4% below from 0.30 rad; fails on release 1.5's RTL), the model's ``test_rings_follow_the_gain``
   * - DR-54
     - Found by the review of the two-mode detector. At the switch to adaptive lock the loop's gain changes with the detector's slope, from about 0.29 (now 0.79, DR-58), 0.33, 0.28 and 0.26 of the phase error in acquisition at b = 2 to 5 to 12/4^b engaged (0.75, 0.19, 0.047, 0.012), which the specification did not state: 22 times less at 1024-QAM.
     - medium
     - The specification states both slopes and the change at the switch. The engaged mode is the detector that the lock, rollback and narrowing tests were written for, and software chooses ``LOOP.GAIN`` with it.
     - the specification's detector section; ``lock``, ``restore``, ``limits`` and ``lock_1024``
   * - DR-55
     - Found by the same review. With ``ENG_NSTART`` of 32768 or more the limits come out released in adaptive lock, so the detector acquires there until the first narrowing, against the statement that it acquires only outside adaptive lock.
     - minor
     - The specification states that a ``Nth`` of 32768 or more leaves the limits released and the detector acquiring. The behaviour is safe, since acquisition has no false zero.
     - none: a statement of the specification
   * - DR-56
     - Found by the same review. The limits while the engine is off were not given (``CH_LIMITS`` had no reset value), so the statement that the detector acquires whenever the engine is off could not be checked.
     - minor
     - The specification states that the limits are released in every state but adaptive lock and while a channel's ``EN`` bit is 0, and ``CH_LIMITS`` resets to 0x7FFF8000.
     - ``regs`` (``CH_LIMITS`` and ``CH_NTH`` after reset), ``pull_in`` (engine off)
   * - DR-57
     - Found after release 1.4.1. The scan shift check shifted the placed netlists, while the clock-tree stage stitches the top's chains 16 and 17 again by clock leaf and hold repair and the ECO add cells on scan paths at both levels, so the netlists of the hand-off set, from which the test program is built, had never been shifted; on the routed top none of chain 16's 2,668 flops keeps its placed position. The routed floorplan check traces each chain but does not simulate ``SE``, the clock gates' test enables or a shift.
     - medium
     - ``make checks``, ``make signoff`` and ``make release`` shift each level's hand-off netlist with the chain order traced in its final layout, the top with the partition's in its four instances, and the check also fails on a scan flop or partition chain left off every chain. CI shifts the placed partition.
     - ``make check-scan`` and ``make check-scan-selftest`` (the partition's chain 0 and the top's chain 16 each broken once)
   * - DR-58
     - Found after release 1.5 with legal input. At 16-QAM the acquisition mode had no corner scale and real constants that leave the neighbours' zero-mean error, so its mean slope was 0.29 of the phase error against 0.75 engaged. The loop pulled in 2.6 times slower, and the engine's 50 means averaged the pull-in: with a T-spaced echo of 0.06 and a carrier offset of 62,259 units a cycle the retune moved the centre word by 83% of the offset, the mean error in adaptive lock stayed above ``2 Nth``, and the channel left adaptive lock. At 80,000 to 130,000 units a cycle ``LOCK`` rose with 70% to 99% of the symbols right.
     - serious
     - A corner at 16-QAM in acquisition takes three times the engaged constant, so the mean slope in acquisition is 0.79, within 5% of the engaged 0.75.
     - ``echo_retune`` and ``offset_16`` (each fails on release 1.5's RTL), the model's ``test_rotated_corner`` and ``test_mean_error_has_one_zero_per_quarter_turn``
   * - DR-59
     - Found with DR-58. The 50-step lock test passes while the loop still pulls in, since a pull-in moves the mean by far less than 100 dL a step, and the retune turns the pull-in's phase over the averaged window into a lasting frequency error: from 0.01 rad at 1024-QAM the average came to 1 dL (256 units a cycle at ``GAIN`` 8), from 0.26 rad to 10 dL, while the engaged detector holds about 1 dL. Each channel left adaptive lock two to four times in 300,000 cycles.
     - serious
     - The engine still declares lock after 50 stable steps but averages only the last 25 of those means, so the first 25 let the loop settle (specification, *Lock and limit-estimation engine*).
     - ``churn_1024`` (at most one return to search in 300,000 cycles; fails on release 1.5's RTL), ``search_window``, ``retune``, ``lock``, the model's ``test_lock_average_takes_the_last_25_means``
   * - DR-60
     - Found by the review of the power-following rings. The estimate counts every valid symbol, so data that is not uniform moves the limits: with one valid zero symbol in ten at ``GAIN`` 11 the 1024-QAM loop decided only 82% right, and a corner pilot in 32 symbols raised the estimate 6%, after which a re-acquisition locked while still pulling in, 3,600 to 10,000 units a cycle off. Fixed thresholds gave 100% in these cases.
     - serious
     - The specification and the integration notes require that ``smp_valid`` marks scrambled data symbols only. A register to read, load or hold the estimate is not added in this release.
     - none: a rule of the integration notes; open in the README
   * - DR-61
     - Found by the same review and by ``fast_lms``. The decision-directed LMS misadjusts the equalizer while the constellation turns: at 1024-QAM with ``MU.SHIFT`` 10 from the enable and a start 0.005 rad from the unstable phase, the main tap fell 7% before the loop reached the carrier, and with the carrier found the symbols stayed about 18% right. At ``MU.SHIFT`` 9 the model locked 0.1 rad off.
     - medium
     - Not mended. The integration notes keep ``MU.SHIFT`` at 12 or more until ``LOCK`` (11 and 12 worked in the model); holding the LMS while the engine searches would mend it.
     - ``fast_lms``, a listed miss outside the sign-off bench (``make bench-misses``); ``lock_1024`` and ``level_1024`` at the reset ``MU``
   * - DR-62
     - Found by the same review. The tripled 16-QAM corner takes one step of loop gain: at an SNR of 32 dB and an offset of 1/3000 turn a cycle the loop lost the carrier at ``GAIN`` plus ``ENG_BOOST.SHIFT`` of 15, where the single corner lost it only at 16.
     - medium
     - The specification bounds the sum at 14 at 16-QAM. The orders vectors' 16-QAM channel runs at ``GAIN`` 14, and the model's engine test at 13 plus a boost of 1.
     - ``orders``, the model's ``test_engine_locks_on_carrier_offset``
   * - DR-63
     - Found by the same review. The detector's slope goes with the fourth power of the gain, and while the estimate converges from its start the detector can be silent: at a gain of 0.6 with 75% of the pairs valid it was silent for about 20,000 cycles and ``LOCK`` rose 0.48 rad off. Fixed thresholds fail there too.
     - medium
     - The specification states the fourth-power slope. Gains within 10% to 15% of nominal locked on the carrier in the review. The slicer decides the symbols right only within the bounds of the integration notes' boot sequence. Loading the estimate at the enable is not added.
     - ``level_1024`` at 0.672 to 0.728 of the level
   * - DR-64
     - Found by the same review. The offsets that the specification gave as pulled in are offsets at which the loop's frequency follows, with a static phase error; the engine declared lock at 1024-QAM up to 12,000 units a cycle but not at 16,000, because the scaled corners move the step means by 100 dL or more in 41% of steps.
     - medium
     - The specification gives the offsets at which the engine locks and the settings that lock larger ones (``GAIN`` 9 or 10, ``NMC`` 10 to 12), and the integration notes' boot sequence uses them.
     - ``offset_16`` (16-QAM to 140,000 units a cycle at ``GAIN`` 8)
   * - DR-65
     - Found by the same review. With 50% or fewer of the pairs valid the last 25 means still hold the tail of the pull-in, 1.3 to 1.8 dL, and the average's step of 1 dL is 256 units a cycle at ``GAIN`` 8, about what the engaged loop holds: in 8 of 10 such runs the channel left adaptive lock within 35,000 cycles and then locked again on its carrier.
     - medium
     - Not mended. A retune with the average's fractional bits and a settling test between the two halves of the window would narrow it.
     - none; open in the README
   * - DR-66
     - Found by the same review. No document gave the input level that leaves room for rotation: at the level of the unit tap a turn of 0.1 rad clips the corners, the corner ring empties and ``LOCK`` rose at the starting phase. Fixed thresholds behave the same.
     - medium
     - The integration notes keep the outer level at about 0.7 of full scale or less, with the taps making up the level, as every lock run of the bench does.
     - ``lock_1024``, ``level_1024``, ``fast_lms`` (input at 0.70 with the tap of 1/0.70)
   * - DR-67
     - Found by the same review. The specification left the form of the 25-mean sum open, and a sum that subtracts the mean 25 back could read history words from before a reset or a cleared ``EN``; it also gave 290 where 1 dL at ``GAIN`` 8 is 256 units a cycle, and a signed 27-bit estimate would overflow at the largest symbols.
     - minor
     - The specification defines the sum over the means since the channel last entered search (the engine clears it there) and gives 256; the estimate is unsigned and holds at most 2^26.
     - ``search_window``, ``rings``

The phase loop's stage table sums to 11 cycles, which leaves two spare against the bound of 13.
