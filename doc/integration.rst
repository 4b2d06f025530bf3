===============================
Flamenco-CREQ integration notes
===============================

Flamenco-CREQ is delivered as one hard block, ``creq_top``, built on ASAP7 at the long-life grade for 1.0625 GHz. It contains four placed copies of the partition ``creq_chan`` (``u_chan0`` at the north to ``u_chan3`` at the south), the lock engine, the AHB-Lite slave with its bridge, the reset synchronizers and two memories of its own. The chip places it with its west edge toward the front-end DSP and its east edge toward the soft demapper. Ports and registers are specified in :doc:`interface` and are not repeated here.

Every figure below names its source. The recorded sign-off runs are partition whole run 13 and top whole run 6, both SIGNOFF PASS, on partition flow run 51 and top flow run 52, the layouts of release 1.1; release 1.2.1's top is the all-layer change on run 52 (top flow run 61), recorded in its own whole run 1 (section *Release 1.2.1*). Their figures are given in the run records *Spare cells, hold budgets and release 1.1* and *Release 1.2.1: an all-layer change* under *Sign-off*, and the clock, scan, SLVT and flat timing figures come from the project's checks on the same layouts. The other figures come from the reports of the hand-off set itself.

Hand-off set
============

``make handoff`` writes the set into ``build/handoff``, with one folder for each level and ``manifest.txt`` beside them. The manifest names the commit that the set was built from, lists every file that differed from that commit in the work tree, and gives the size and SHA-256 of every file of the set. The set's reports describe the layouts that it was written from. The set described here is that of release 1.2, built from the release candidate, commit 409aad4, with a clean work tree; it holds 49 files. Its layouts are partition flow run 51 and top flow run 53 (release 1.1's top flow run 52 with the metal-only change), byte for byte the ones that the recorded runs judged, so the set's reports and the sign-off describe the same layouts. Release 1.1's set (48 files, commit 07c740b) differs in the top's folder, which now holds the mask list, and in the partition's spare list, which now marks every spare used or free.

.. list-table::
   :header-rows: 1

   * - file, in each level's folder
     - content
   * - ``LEVEL.gds``
     - layout, written without time stamps, the top's with the partition's cell placed four times
   * - ``LEVEL.lef``
     - abstract with the pins, the supply straps and the obstructions
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing view of each corner, each written in a session of its own
   * - ``LEVEL.v``
     - netlist for simulation and equivalence, scan stitched, without physical cells or supply ports, the top's with the partitions as instances of ``creq_chan``
   * - ``LEVEL_lvs.v``
     - netlist for LVS, with ``VDD`` and ``VSS`` ports, taps and fill
   * - ``LEVEL_spares.txt``
     - every spare cell, with its cell, lower-left corner in um and orientation, marked used or free, and what is left free in each cluster (`Spare cells and metal-only changes`_)
   * - ``creq_top_masks.txt``, the top's folder only
     - each GDS layer of the top and whether its shapes differ between releases 1.1 and 1.2.1, base layers named apart (`Release 1.2.1`_)
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of the routed level, the top's without those inside the partitions
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - stand-alone constraints of each mode, every value resolved and nothing sourced
   * - ``clock_wiring.rpt``
     - routed clock wire by layer, for trunk and leaf nets
   * - ``grade/longlife.toml``, ``grade/grade.tcl``, ``grade/manifest.json``
     - the grade's settings, the values that the flow applied, and the graded kit views with their fingerprint
   * - ``models/*.v``
     - simulation models of the four memory masters
   * - ``gds.rpt``, ``sdc_func.rpt``, ``sdc_shift.rpt``
     - checks of the GDS and of the stand-alone constraints

The kit has one set of extraction rules, so the three SPEF files of a level are identical (one SHA-256 in the manifest) and are named by corner only for the chip's flow. ``gds.rpt`` confirms that the top's GDS holds the partition's own layout, with 10,259,141 shapes on 37 layers under ``creq_chan``, equal on every layer to the partition's GDS. ``sdc_func.rpt`` and ``sdc_shift.rpt`` read each stand-alone SDC back in a bare session and find every held constraint (1,241 at the top, 747 in the partition) and every slack equal to those of the project's constraints. ``grade.tcl`` names the graded views from the grade's own folder (``lib/``), which the set does not carry, so the chip writes its own (`Long-life grade`_).

Simulation of ``LEVEL.v`` needs the kit's cell models and the set's memory models. Flat timing of the chip reads the top's netlist and SPEF, with the partition's netlist and SPEF under each of ``u_chan0`` to ``u_chan3``.

The block holds 14 memories, listed below with the sizes of the plan's macro tables. The kit gives each master only a LEF abstract, a Liberty view and a simulation model. Their cells in the GDS are empty, and ``gds.rpt`` lists them as black boxes. The block's DRC and LVS took them as their LEF pins, and the chip's merge must either supply their layout or carry them as black boxes in its own DRC and LVS.

.. list-table::
   :header-rows: 1

   * - master
     - in the block
     - instances
     - size (um)
   * - ``fakeregfile_64x64``
     - 4
     - ``u_chanC.u_lms.u_history.u_macro``
     - 8.36 x 28.0
   * - ``fakeregfile_32x46``
     - 4
     - ``u_chanC.u_lms.u_taps.u_macro``
     - 6.08 x 16.8
   * - ``fakeram7_256x32``
     - 5
     - ``u_chanC.u_nco.u_table.u_macro``, ``u_engine.u_means.u_macro``
     - 8.36 x 42.0
   * - ``fakeram7_128x64``
     - 1
     - ``u_engine.u_locked.u_macro``
     - 16.72 x 21.6

Outline and pins
================

Both outlines were frozen with the RTL, as the specification gives under *Outlines and RTL freeze*, and ``gds.rpt`` reads the same top cells.

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - die (um2)
   * - ``creq_chan``
     - 136.080 x 68.040
     - 138.672 x 72.360
     - 10,034.3
   * - ``creq_top``
     - 172.800 x 363.960
     - 175.392 x 368.280
     - 64,593.4

Coordinates below are from the die's lower-left corner. The routed top's DEF places all four partitions in orientation N with their lower-left corners at x = 11.664 um and y = 243.360 (``u_chan0``), 162.960, 82.560 and 2.160 um (``u_chan3``).

The pins of ``creq_top``, from its LEF abstract, are all at the die's edge, each 0.024 um wide and 0.084 um deep.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
     - position (um)
   * - west
     - M4
     - 164
     - ``chC_smp_*``
     - beside each partition, at y = 244.1 to 287.7 (channel 0), 163.6 to 207.2, 83.3 to 126.9 and 2.8 to 46.4 (channel 3)
   * - east
     - M4
     - 100
     - ``chC_sym_*``
     - beside each partition, at y = 262.8 to 314.9 (channel 0), 182.4 to 234.5, 102.0 to 154.1 and 21.6 to 73.7 (channel 3)
   * - north
     - M5
     - 102
     - AHB-Lite, ``irq``, ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - x = 10.8 to 155.9, with ``clk`` at 127.836, ``rst_n`` at 121.308, ``hclk`` at 121.500 and ``hresetn`` at 121.212
   * - south
     - M5
     - 38
     - ``scan_en``, ``scan_mode``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - x = 0.7 to 149.1 (as in release 1.2.1)
   * - over the die
     - M9
     - 57 straps
     - ``VDD``, ``VSS``
     - see `Power`_

Layers and routing over the block
=================================

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - clock trunk
     - power
     - supply pins
   * - ``creq_chan``
     - M1 to M6 (the router starts at M2)
     - M5, M6
     - rails on M1 and M2, straps on M5 and M6
     - M6
   * - ``creq_top``
     - M1 to M7
     - M6, M7
     - rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9
     - M9

The top routes over the partitions' column on M7 alone, and M8 and M9 carry power only. The top's LEF obstructs every layer from M1 to M9 over the whole die, so no chip wire may cross the block, and that includes the chip's own power mesh. Chip signals reach the pins at the die's edge, on M4 at the west and east and on M5 at the north and south. The block's supply comes only through the bumps over its M9 straps.

Power
=====

The supply pins are the top's M9 straps, vertical and 2.0 um wide, each rail every 6.25 um. There are 28 ``VDD`` straps from x = 5.296 um and 29 ``VSS`` straps from x = 2.296 um, each from y = 2.151 to 366.129 um (LEF abstract). The supply is 0.7 V nominal, and setup is signed off at 0.63 V.

The IR figures assume the chip's bumps in this pattern, one every 50 um for each rail, with the two rails' grids offset by 25 um both ways. Each bump has a 16 um pad, and the top's IR check models it as source points every 2 um along the rail's M9 strap nearest its centre, within the pad. The points stand in the top's sign-off configuration under ``[power]``, written from the routed grid by ``scripts/bump_sources.py``.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres (um)
     - bumps over the block
     - source points
   * - ``VDD``
     - x = 25 + 50 i, y = 25 + 50 j
     - 28 (4 columns of 7)
     - 252
   * - ``VSS``
     - x = 50 i, y = 50 j
     - 32 (4 columns of 8, the row at y = 0 cut by the die's edge)
     - 264

A chip whose bumps fall elsewhere on the block must have the top's IR check run again with its points written for those bumps.

The static drop is at most 2.5% of the supply on each rail. It is shared between the levels as the physical and clocking plan derives under *IR drop*, and the drops of the two levels add. The drop in the chip's grid and package comes on top of the 2.5%.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - mV
     - fed at
     - reading
     - source
   * - ``creq_chan``
     - 0.5%
     - 3.5
     - its M6 supply pins
     - 0.32% (2.2 mV)
     - partition whole run 13
   * - ``creq_top``
     - 2.0%
     - 14.0
     - the bumps on M9
     - 1.34% on ``VDD``, 1.20% on ``VSS``
     - top whole run 6
   * - block
     - 2.5%
     - 17.5
     -
     -
     -

The block draws 74.0 mW on the sustained workload, counting each partition at the 15.16 mW of its own run (top whole run 6 and partition whole run 13). The memories are counted at 2.5 mW for each single-port and 1.5 mW for each 1R1W, 27 mW for the 14, and activity comes from a simulation without cell delays, so the power and every IR figure are estimates.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty, setup and hold
     - domain
   * - ``clk``
     - 941 ps
     - 28.23 ps, 8 ps
     - partitions, lock engine, core side of the bridge
   * - ``hclk``
     - 4.0 ns
     - 120 ps, 8 ps
     - AHB-Lite slave, bus side of the bridge, ``irq``
   * - both, ``shift`` mode
     - 10 ns
     - 300 ps, 8 ps
     - every chain

The constraints of each mode set these periods and uncertainties, and the chip's clocks must need no more at the pins. ``clk`` and ``hclk`` are asynchronous. Every path between them is bounded by the period of the capturing clock and has no hold check, as the stand-alone SDC states.

Each port delay counts from the clock pin of the register whose arrival lies nearest the block's mean arrival of its clock. The chip's clock tree therefore treats ``clk`` and ``hclk`` as sinks with the block's insertion delay behind them, so that the block's mean arrival meets the chip's registers that exchange data with the block. Skew between the two comes out of the budgets under `Port timing`_. Each clock must reach its pin within the grade's 50 ps of transition. The timing views give the clock pins the model's own limit of about 78 ps, which is looser, so the chip applies the 50 ps itself. The views carry the insertion delay as minimum and maximum clock tree path arcs on both clock pins.

The project's clock skew check on the routed top of run 52 gives these late arrivals after the pins, with the grade's derates and extracted wires (ps).

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - SS, min to max (mean)
     - FF, min to max (mean)
   * - ``clk``, top's registers
     - 2,622
     - 494.7 to 511.1 (503.1)
     - 255.0 to 266.8 (261.2)
   * - ``clk``, top's memories
     - 2
     - 496.9 to 502.5 (499.7)
     - 263.1 to 265.4 (264.2)
   * - ``clk``, partitions' clock pins
     - 4
     - 231.6 to 257.4 (243.4)
     - 129.1 to 146.9 (137.7)
   * - ``clk``, partitions' registers, flat timing check
     - 4 x 2,347
     - 468.8 to 510.5
     - 256.7 to 285.1
   * - ``hclk``, registers
     - 131
     - 134.8 to 142.8 (140.3)
     - 72.5 to 75.5 (74.2)

The stand-alone SDC of the set names the reference register of each clock and its arrival, which lies within 0.2 ps of the mean of its clock's registers at every corner. These arrivals are taken midway between the early and the late arrival, so they lie below the late arrivals of the table above. The chip's tree is balanced against the set that it receives.

.. list-table::
   :header-rows: 1

   * - clock
     - reference register
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - ``u_engine.gen_bank[3].held[142]``
     - 457.2
     - 317.1
     - 238.6
   * - ``hclk``
     - ``u_slave.u_sync_reset_ack.q``
     - 127.8
     - 89.4
     - 68.0

The top drives the four partitions' clock pins through a trunk of its own, a chain of repeaters down the column with a last buffer for each partition, balanced on the mean of SS and FF (run record *Top back end: clock tree and routing*). It runs on M7 over the column and on M6 in the channels. Inside each partition the trunk runs on M5 and M6 from the clock pin at the centre of its north edge (x = 69.3 um in the partition) to the leaf buffers. The partition's clock skew check gives its registers 254.7 to 270.6 ps after its pin at SS and 134.6 to 145.0 ps at FF, and its memories 268.0 to 270.3 ps and 143.0 to 144.3 ps.

.. list-table::
   :header-rows: 1

   * - level
     - trunk layers
     - trunk wire
     - on the trunk layers
     - leaf wire
   * - ``creq_chan``
     - M5, M6
     - 1,528 um
     - 99.4%
     - 3,253 um
   * - ``creq_top``, ``clk`` and ``hclk``
     - M6, M7
     - 2,274 um
     - 98.9%
     - 4,181 um

These are the set's ``clock_wiring.rpt`` figures, and no trunk wire lies off its layers beyond pin access. The clock slew check finds the worst transition on a clock pin at SS to be 44.2 ps at the top and 41.0 ps in the partition, within the grade's 50 ps.

Resets
======

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both are active low and synchronized at the top, and either one resets the whole bridge.

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
   * - ``rst_n``
     - asynchronous
     - asynchronous, through the top's synchronizer, with the wire inside the block bounded by one ``clk`` period
   * - ``hresetn``
     - asynchronous
     - synchronous to ``hclk``, timed as an AHB-Lite input with 2.0 ns outside the block, while masters drive IDLE

Both clocks must run while either reset is applied and after it ends, because each reset is carried into the other domain by a handshake and the partitions' reset is synchronous. A reset shorter than an ``hclk`` period is not lost. ``scan_mode`` must be 0 in operation, because it holds both synchronized resets inactive. The outcome of each case at the bridge is given in the specification under *Resets of one domain alone*.

``rst_n`` alone
  The top registers the partitions' reset, so all four leave reset on the same edge and then run their walk of 64 cycles. An access in flight on the bus ends with ERROR, unless its acknowledge had already been sampled, in which case it completes with OKAY within 3 ``hclk`` cycles. Every access gets ERROR until core-ready rises again.

``hresetn`` alone
  The bus side returns to idle with ``hreadyout`` 1 and OKAY. A write that the core side has already taken is performed, and a read's data is dropped. An address phase in the two ``hclk`` edges after the release is taken and waits until the handshake has completed and core-ready has been synchronized again.

Both
  At power-up both resets are applied with both clocks running, and they may be released in either order. Core-ready (``STATUS`` bit 0) rises when the ``clk`` domain and all four partitions are out of reset and every walk has ended. Until then every access gets ERROR, so software repeats the read of ``STATUS`` until it is OKAY with bit 0 set.

Reset leaves the sine tables and the engine's memories as they were. After power-up they hold unknown words, so the sine tables must be loaded before any channel is enabled.

Scan
====

There are 18 chains, each with its own port pair and each in one clock domain, so no lockup latch is needed. The lengths below are those of the project's scan shift check on the set's own netlists, ``creq_top.v`` with ``creq_chan.v`` in each of its four partitions, shifted through every chain with the chain order traced in the final layouts of release 1.6 (partition flow run 104, top flow run 105). These netlists hold 2,394 scan flip-flops in each partition and 2,806 at the top, 12,382 in all, the spare flip-flops among them (64 in each partition, 48 at the top).

.. list-table::
   :header-rows: 1

   * - chains
     - place
     - clock
     - length
     - inverting
   * - 4 C to 4 C + 3
     - partition C
     - ``clk``
     - 598, 599, 598, 599
     - 4 C + 1 and 4 C + 3
   * - 16
     - top
     - ``clk``
     - 2,659
     - yes
   * - 17
     - top
     - ``hclk``
     - 147
     - yes

In the ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 10 ns, with 3.0 ns each way on every port against the clock of its chain or bus. Chain 16 sets the load at 2,659 shift cycles. In the ``func`` mode both are 0, and the scan ports keep 94 ps each way on ``clk`` (400 ps on ``hclk`` for chain 17) as the test controller's budget.

The reset synchronizers hold the only asynchronous flip-flops and stay out of the chains. The clock gates take ``scan_en`` as their test enable, so every gated register shifts. The kit's scan flip-flop has only an inverted output, so the chains of odd length invert. The constraints cover the ``func`` and ``shift`` modes only, so capture with ``scan_mode`` at 1 has not been timed.

Timing views and corners
========================

Every corner is timed with the grade's derates and transition limits. The chip loads one corner a session, because with several corners loaded the fast view takes the slow clock to output. The views were written from constraints without a driving cell on the inputs, since a driving cell would be counted into every arc and hide hold at the next level.

.. list-table::
   :header-rows: 1

   * - corner
     - conditions
     - signed off for
     - top's setup and hold slack in the set (ps)
   * - SS
     - 0.63 V, 100 C
     - setup and hold
     - -1.8, 24.9
   * - TT
     - 0.70 V, 25 C
     - timed only
     - 197.2, 10.7
   * - FF
     - 0.77 V, 0 C
     - hold
     - 288.1, 3.6

The slacks are those of release 1.2's set (``sdc_func.rpt``), for the top alone with the partition's views; release 1.1's set gave 27.9 and 25.8 ps at SS, 198.5 and 11.5 at TT, 289.6 and 4.9 at FF. The top of release 1.2 (its whole run 2) signed off setup at +14.3 ps and hold at +4.7 ps, and partition whole run 13 at +7.7 and +13.0 ps. The top's worst setup path at SS is now the mended read data bit 12 (``u_chan0``'s ``cfg_rdata[12]`` into ``u_bridge.core_rdata[12]``), which the set's timer reads at -1.8 ps and the sign-off at +14.3 ps, and its worst hold path at FF in the sign-off is the AHB-Lite input ``hwdata[19]`` into ``u_slave.bus_wdata[19]``, as in release 1.1. The set is timed by the router's timer on the set's own parasitics, whose clock arrivals and extraction differ from the sign-off's, so its slacks differ from the sign-off's by up to 16 ps on this path. Flat timing of the same layouts, with all four partitions' netlists and parasitics in place of their views, gives setup -0.3 ps at SS on that path (it fails the project's check; see `Open items`_) and hold +4.8 ps at FF. Release 1.1's flat figures were +6.0 and +5.9 ps, setup on a path inside each partition's phase detector (``u_phase_det.s_i[14]`` to ``t_q[22]``), which the partition's sign-off reads at +11.7 ps on its own extraction. Hold inside the partition is closed with 6 ps of margin to cover such differences.

The memories have a typical view only, and the same view serves every corner. The constraints derate them by 0.90 early and 1.15 late, and every path that starts or ends at a memory is an estimate at every corner. So are the SRAM read of 251 ps under the late derate and the memories' power.

Port timing
===========

The constraints time every port with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load, and with a minimum delay of 0. The chip's drivers and loads must be no weaker and no heavier, or the budgets must be agreed again.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - budget outside the block
   * - ``chC_smp_*`` in
     - ``func``
     - ``clk``
     - 376 ps input delay
   * - ``chC_sym_*`` out
     - ``func``
     - ``clk``
     - 424 ps output delay
   * - AHB-Lite, ``hresetn`` and ``irq``
     - ``func``
     - ``hclk``
     - 2.0 ns each way
   * - scan ports
     - ``func``
     - ``clk``, ``hclk`` for chain 17
     - 94 ps each way, 400 ps for chain 17
   * - every port
     - ``shift``
     - its chain's clock or ``hclk``
     - 3.0 ns each way

Each channel's samples and symbols pass no register of the top, only the port buffers, and hold on the samples is repaired inside the partitions (physical plan, *Hold budgets*). A sample pair that is captured at a rising edge leaves as a symbol eight edges later, on every channel and in every configuration, and the demapper's frame alignment may rely on that.

``irq`` is a level output on ``hclk``. Its bits are formed in the ``clk`` domain and synchronized into ``hclk``, so ``irq`` falls a few ``hclk`` cycles after the write that clears the last enabled bit.

Boot sequence
=============

After power-up and core-ready, software sets the block up in this order. The registers are given in :doc:`interface`.

#. Load the sine tables through the broadcast window while every channel is disabled (``CTRL.ENABLE`` is 0 after reset). One write loads all four tables.
#. Write the taps (``TAP_I``, ``TAP_Q``) while ``CTRL.ADAPT`` is 0.
#. Write each channel's NCO centre word (``CH_CENTRE``).
#. Write ``MU``, ``LOOP``, ``ENG_NSTART``, ``ENG_NMIN`` and ``ENG_BOOST`` where the reset values do not suit.
#. Enable each channel by writing ``CTRL`` with ``ENABLE``, ``ADAPT`` and ``LOOP`` set and its ``ORDER`` and ``NMC`` (0x957 for 1024-QAM and 512-cycle steps).
#. Set the ``ENG_CTRL.EN`` bit of each channel that is to lock, then ``IRQ_ENABLE``.

The front end keeps the outer level at about 0.7 of the 10-bit full scale or less, with the taps making up the level, because a turned constellation with its corners at full scale is clipped and empties the corner ring. The taps must make good the gain to the nominal constellation within 3% at 1024-QAM, 5% at 256-QAM, 10% at 64-QAM and 25% at 16-QAM. Beyond that the slicer decides the outer levels wrong, and the decision-directed LMS has nothing that brings the gain back, so the symbols stay wrong although the loop may lock on its carrier. Within these bounds the detector's acquisition rings follow the gain, since they follow the symbols' mean power (the specification's *Acquisition mode*). That power estimate counts every symbol of a pair taken with ``smp_valid``, so the front end marks only scrambled data symbols valid, never idle symbols or pilots.

The decision-directed LMS still misadjusts the equalizer while the constellation turns. At 1024-QAM with ``MU.SHIFT`` 10 from the enable and a start within 0.01 rad of the unstable phase (a quarter of pi from the carrier), the main tap fell by about 7% before the loop reached the carrier, and the symbols stayed wrong after ``LOCK``. Keep ``MU.SHIFT`` at 12 or more until the channel's ``LOCK`` rises. The loop with the engine locks 1024-QAM carrier offsets up to about 12,000 units a cycle (about 3.0 kHz) at the reset ``LOOP`` and ``NMC`` 9. Where the offset may be larger, raise ``LOOP.GAIN`` to 9 or 10 or ``NMC`` to 10 to 12 for the acquisition, which brought 20,000 to 40,000 units a cycle into lock in the reference model, and keep ``LOOP.GAIN`` plus ``ENG_BOOST.SHIFT`` within the specification's bounds (12 at 1024-QAM, 14 at 16-QAM). Software may enable the channel with ``ADAPT`` clear and set it by a write of ``CTRL`` with the other fields unchanged once ``LOCK`` has risen. The engine's sequences own the channel's ``cfg_`` port while they run, so that write lands between them, and each sequence writes ``CTRL`` back as it read it.

A sine table can be rewritten only while its channel is disabled and drained (``STATUS.IDLE``), and taps only while ``CTRL.ADAPT`` is 0. The engine rewrites ``CTRL`` and the taps of a channel at each save and restore, so software clears the channel's ``ENG_CTRL.EN`` bit before it changes them, the setting of ``ADAPT`` above aside.

Long-life grade
===============

The grade tightens the kit for 15 years of outdoor service. Its values stand in ``grade/longlife.toml``, and ``grade/grade.py`` writes graded copies of the kit's Liberty views, with the values for the flow and the constraints in ``grade.tcl`` and ``grade.mk``. The set carries the settings, the ``grade.tcl`` that the block used and the ``manifest.json`` of its graded views. The script itself is taken from the repository at the commit that the manifest names.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - applied by
   * - cell derate
     - 0.95 early, 1.10 late
     - the constraints (``set_timing_derate``)
   * - net derate
     - 0.95 early, 1.05 late
     - the constraints
   * - memory derate
     - 0.90 early, 1.15 late
     - the constraints, on the memories' library cells
   * - maximum transition, data
     - 80 ps
     - the graded Liberty (library default and every pin) and the constraints
   * - maximum transition, clock
     - 50 ps
     - the graded Liberty (clock input pins) and the constraints (clock paths)
   * - maximum capacitance
     - the kit's
     - unchanged
   * - clock trunk layers, SLVT share
     - M5 and M6 in the partition, M6 and M7 at the top, at most 25% SLVT
     - the block's own layout flow

On release 1.3's layouts SLVT cells make up 3.3% of the partition's 31,493 standard cells and 1.3% of the top's 20,394 (the project's SLVT check), against 15.9% and 15.6% on release 1.2.1.

The graded Liberty differs from the kit only in its transition limits. The script sets the library's ``default_max_transition`` and every pin's ``max_transition`` to 80 ps, and the limit of every clock input pin to 50 ps, adding one where the kit has none. Derates are not written into the Liberty, so the chip's constraints must apply them, as the set's stand-alone SDC does. The script only tightens. It stops and names the pin when a kit limit is already tighter than the grade, and it refuses settings with an early derate above 1.0 or a late one below 1.0.

To grade the chip's own libraries, the script is run with the set's settings and ``--kit-dir`` pointing at the chip's copy of the kit's NLDM views, then again with ``--compare``. ``FLOW_HOME`` must name the kit's installation, because the settings find the technology LEF through it. The comparison fails any graded view that differs from the kit in more than its transition limits or is looser than the kit or the grade, and any ``grade.tcl`` or ``grade.mk`` that differs from the settings. The ``[kit]`` section lists the library groups, flavours, corners and memories that are graded, and a library outside it must be added there. The fingerprint in ``manifest.json`` covers the script, the settings and every kit view, so a chip that grades the same kit with the same script and settings gets the block's fingerprint.

Spare cells and metal-only changes
==================================

Both levels carry spare cells in clusters, so that a later change of function can be made in the metal and via layers alone, on the base layers of a release. The physical plan, *Spare cells*, gives a cluster's content, the ties and the grid. Every copy of the partition carries the partition's clusters.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - a cluster
     - spare cells
   * - ``creq_chan``, in each of ``u_chan0`` to ``u_chan3``
     - ``c00`` to ``c31``, 8 x 4 over the core
     - 2 ``SDFHx1`` on ``clk``, 13 gates (two ``BUFx4`` among them), a tie-high and a tie-low
     - 544 in each copy
   * - ``creq_top``
     - ``f00`` to ``f23``, a field of 6 x 4 over the register block at 11.2 um across and 12.6 um up, each in two adjacent rows
     - 2 ``SDFHx1`` on ``clk``, 1 on ``hclk``, 13 gates (two ``BUFx4`` among them) and two ties
     - 432
   * - ``creq_top``
     - ``n00`` to ``n09`` over the rest of the north block
     - 2 ``SDFHx1`` on ``clk``, 1 on ``hclk``, 12 gates and two ties
     - 170
   * - ``creq_top``
     - ``w0`` to ``w3`` in the west strip and ``e0`` to ``e3`` in the east channel, one beside each partition
     - 12 gates and two ties
     - 112

Release 1.3 builds this plan (physical plan, *Spare plan for a new base* and *Spare plan as built*); releases 1.1 to 1.2.1 had 16 clusters ``n00`` to ``n15`` over the north block, 384 spares at the top and 512 in each partition.

``LEVEL_spares.txt`` in each level's folder of the hand-off set lists every spare cell with its instance name, cell, lower-left corner in um and orientation, and the manifest lists the file. Every spare is named ``spare_CLUSTER_CELL``, and its inputs are tied to ``spare_CLUSTER_high`` or ``spare_CLUSTER_low``. The spare flip-flops are scan flops on the clock tree and in the chains, with D tied low.

A metal-only change may change the routing layers and their vias, M1 to M7 at the top and M1 to M6 in the partition, outside the cells' own shapes. It adds, moves and removes no cell, keeps fill and taps, leaves the wells, diffusion, gates, local interconnect and the cells' layouts as they are, and leaves the power grid's straps and vias in place. A spare gate is used by cutting its inputs from the tie nets and wiring them to the new signals; its output is unconnected until then. A spare flip-flop is used by rewiring its D pin and loading its QN net, which already drives the next flop's scan input, so its clock and its chain stay and every functional register stays scanned. The cluster's tie cells give the change its constants. A new interrupt bit is a ``clk`` flip-flop beside the existing status bits, whose OR reaches ``irq`` through the existing synchronizer. The change's layout is compared with the release's by the sign-off command's ``frozen`` check, which keeps the base layers. Its equivalence checks match a spare flip-flop put to use with the register of the new RTL by function, with no map (release 1.2, below).

Release 1.2
===========

Release 1.2 adds the ``START_FAIL`` interrupt, ``IRQ_STATUS[15:12]`` with its enables ``IRQ_ENABLE[15:12]``, and ``CONFIG.REVISION`` (``CONFIG[11:8]``, 1), as the specification gives under *Engine details* and the interface specification under *Top registers*. The partition, the ports, the pins, the outline, the clocks and every timing view's arcs other than the top's own paths are those of release 1.1.

A driver:

- reads ``CONFIG``: 0x00000144 on release 1.2, 0x00000044 on releases 1.0 and 1.1 (four taps). Only ``REVISION`` tells the releases apart; probing ``IRQ_ENABLE`` would enable interrupts for a moment.
- writes bits that the interface specification does not name as 0. A release 1.1 driver that writes all ones to ``IRQ_ENABLE`` enables ``START_FAIL`` on release 1.2, and if it then clears only the bits that it knows, ``irq`` stays high (design review DR-28). Such a driver must run with ``IRQ_ENABLE[15:12]`` at 0, or clear ``START_FAIL`` too.
- takes ``START_FAIL`` of a channel as "the engine has set this channel's start-failure flag": the channel rolled back at ``ENG_NSTART`` and will leave adaptive lock at the next such rollback unless an iteration narrows or saves first. The bit is set one ``clk`` cycle before the same rollback's ``ROLLBACK`` bit, and a write-one-to-clear in the event's cycle leaves it set, as for the other bits. ``irq`` is the OR over all sixteen bits of ``IRQ_STATUS`` and ``IRQ_ENABLE``, through the same synchronizer into ``hclk``.

The change was made as a change after tape-out is made, on release 1.1's routed top in its metal and via layers alone, with the spare cells that release 1.1 placed (run record *Release 1.2: a metal-only change*):

- No cell was added, moved, removed or resized, and fill and taps stayed: the sign-off's ``frozen`` check finds 0 changes to the base layers, the placement, the clock tree, the ports, the pins, their order, the outline and the layers M8, M9, V7 and V8, and 132 nets rerouted.
- 75 spare cells are in use at the top (8 flip-flops and 67 gates, in 11 of the north block's 16 clusters); 261 gates and flip-flops stay free, fewest in ``n12`` (3), ``n04`` and ``n05`` (6 each). ``creq_top_spares.txt`` of the hand-off set marks each spare used or free and gives what is left in each cluster, and ``eco/spare_map.txt`` at the tag ``v1.2`` names each used spare and the register or function that it implements.
- Of the top's 46 GDS layers, 12 differ from release 1.1's: M2 to M7 and V1 to V6. The wells, diffusion, gates, local interconnect, V0, M1, V7, V8, M8, M9 and every pin layer are equal shape for shape (``creq_top_masks.txt`` of the hand-off set). New wiring lies on M2 and M3; M4 to M7 and V3 to V6 differ only because a touched net of release 1.1 is rerouted whole, on M2 and M3, and loses its old wiring there.
- The partition's layout, GDS and views are release 1.1's, byte for byte.

A driver that uses ``START_FAIL`` needs nothing else. Release 1.2's layout is not signed off: 164 pins at SS exceed the 80 ps data transition (worst 426 ps, design review DR-32), and the mend of read data bit 12 stands on the channels' ``cfg_rdata[12]`` path, so the top's side of ``cfg_rdata`` takes 767.8 ps against its budget of 735 ps (design review DR-27). Release 1.2.1 replaces it.

Release 1.2.1
=============

Release 1.2.1 has release 1.2's function and register map, ``CONFIG`` reads 0x00000144 as on release 1.2, and the driver rules above hold unchanged. It is made on all layers of release 1.1's routed top, with new library cells, and keeps release 1.1's placement, clock tree, ports and pins (run record *Release 1.2.1: an all-layer change*):

- No cell of release 1.1 was moved, removed or resized: the sign-off's ``frozen`` check finds 0 changes to the placement, the clock tree, the ports, the pins, their order, the outline and the layers M8, M9, V7 and V8. The change adds 66 cells (51 of its logic, 15 buffers of the repair) on sites where 239 fill cells stood, and 130 nets are routed anew.
- The eight new registers are spare ``clk`` flip-flops, already on the clock tree and in the scan chains; ``eco/cell_map.txt`` names each and the register it holds. No other spare is in use: 328 gates and flip-flops stay free, and ``creq_top_spares.txt`` of the hand-off set marks each spare used or free and gives what is left in each cluster.
- Of the top's 46 GDS layers, 25 differ from release 1.1's: the base layers under the new cells (Active, GCut, LIG, LISD, SDT, LVT, SLVT), V0, M1, M2 to M7 and V1 to V6, and the well and substrate pin labels (``creq_top_masks.txt`` of the hand-off set). M8, M9, V7 and V8, the gate and fin layers and the wells stay as they were.
- Read data bit 12 is mended off the channels' ``cfg_rdata[12]`` path, and the top's side of ``cfg_rdata`` holds its budget of 735 ps (706.2 ps).
- The partition's layout, GDS and views are release 1.1's, byte for byte.

A chip that took release 1.2's metal layers in a metal-only respin takes release 1.2.1 as a change of all masks.

Release 1.3
===========

Release 1.3 has release 1.2.1's function and register map (``CONFIG`` reads 0x00000144, as on releases 1.2 and 1.2.1), and places and routes both levels anew to give back area and power (physical plan, *Recovery in release 1.3*; run record *Release 1.3: area and power recovery*). For an integrator:

- The top's die is 175.392 by 368.280 um (64,593.4 um2), 6.48 um narrower, because the east channel narrows from 30.24 to 23.76 um. Its east edge, with the symbol pins, moves 6.48 um west. The partitions keep their places, and the partition's outline, pins and pin order are release 1.2.1's.
- The top's pins move along their edges: the sample and symbol pins by up to 6 um, the north edge's AHB-Lite, clock and reset pins spread over x = 10.8 to 155.9 um (table above). The scan pins stand where they stood.
- The M8 and M9 mesh follows the new outline, and the bumps of the power sources lie in four columns for each rail at the same 50 um pitch.
- Every view of both levels is new: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC. The ports and their budgets are unchanged, and the partition's views keep their arcs' names.
- Power on the workload is 73.57 mW at the top and 15.02 mW in a partition (74.01 and 15.16 mW on release 1.2.1), of which the logic draws 2.54 and 4.75 mW (2.41 and 4.89 mW). The memories' and partitions' figures are estimates from typical-only views, as before.
- The spare plan is the new one (*Spare cells and metal-only changes* above), and ``LEVEL_spares.txt`` lists the spares by cluster, each cluster headed by its kind, its cell count, its rows and its centre.

Release 1.4
===========

Release 1.4, which is not signed off (see `Open items`_), has release 1.3's function and register map (``CONFIG`` reads 0x00000144), and gives back logic power (physical plan, *Power recovery in release 1.4*; run record *Release 1.4: power recovery*). It is a drop-in for an integration built on release 1.3 in everything but ``hclk``'s insertion delay:

- Unchanged: both outlines, every pin's name, layer, shape and position, the power pins, the M8 and M9 mesh and the bumps, the ports and their budgets, the spare plan as built (544 spares in the partition, 714 at the top, each spare flip-flop on the clock tree and in its chain), and the partition's clock arrival within 0.4 ps. ``make check-dropin`` compares each release's hand-off set with release 1.3's (``runs/release-1.3/dropin/``).
- ``clk`` reaches the top's reference register within 0.8 ps of release 1.3's arrival at SS, TT and FF, so the chip's ``clk`` tree stands as it was balanced. The reference register's name in the stand-alone SDC changes (``u_bridge.core_rdata[1]`` in place of ``u_engine.centre[88]``), since it is the register nearest the mean.
- ``hclk`` reaches the top's registers 11.9, 8.2 and 6.7 ps at SS, TT and FF later than on release 1.3. The chip's ``hclk`` tree must be balanced again against the new arrival, which the stand-alone SDC of the hand-off set names; against the AHB-Lite budgets of 2.0 ns each way this is a shift of the reference only.
- New: the timing views of both levels (Liberty at SS, TT and FF, SPEF, netlists and SDC), since cells are resized and the top's registers that hold their data now stand behind 21 more clock gates. In capture, a gated register loads only when its enable is true, which a test pattern generator must model; shift clocks every register, since each gate's test enable is ``scan_en``.
- Power on the workload is 72.04 mW at the top and 14.89 mW in a partition (73.57 and 15.02 mW on release 1.3), of which the logic draws 1.50 and 4.63 mW (2.54 and 4.75 mW).

Release 1.4.1
=============

Release 1.4.1 is release 1.4 with the top laid out again by the flow changes of the run record *After release 1.4: the top's port budgets*: the partition's layout, netlist and views are release 1.4's, byte for byte, and the top's RTL, pins, outline and bumps are release 1.4's. For an integration built on release 1.3 it is a drop-in in everything but ``hclk``'s insertion delay, as release 1.4 is, and it holds the top's side of every partition port within its budget:

- Unchanged against release 1.3: as for release 1.4 above.
- ``clk`` reaches the top's reference register within 0.6 ps of release 1.3's arrival at SS, TT and FF (top flow run 91).
- ``hclk`` reaches the top's registers 4.5, 3.7 and 2.9 ps at SS, TT and FF later than on release 1.3 (11.9, 8.2 and 6.7 ps on release 1.4), still over the 2 ps of a drop-in: the chip's ``hclk`` tree must be balanced again against the arrival that the stand-alone SDC names.
- New against release 1.4: the top's timing views, netlist, SPEF and GDS. Inside the block the trunk to the partitions now follows the trim of the top's registers' tree, so the partitions are clocked as the tree balanced them; the chip sees none of it.
- Power on the workload is 71.89 mW at the top (72.04 mW on release 1.4, 73.57 mW on release 1.3).

Release 1.5
===========

Release 1.5 mends two faults of release 1.4.1's RTL, and both levels are laid out again from it (run record *Release 1.5: carrier recovery from any phase*). The register map is release 1.4.1's (``CONFIG`` reads 0x00000144), and the outlines, pins, bumps, spare plan and port budgets are unchanged. For an integrator:

- The phase detector acquires by the symbols' magnitude while the engine's limits are released and takes the decided point only in adaptive lock (the specification's *Fourth-power phase detector*), so a channel reaches its carrier from any starting phase. ``LOCK`` can rise while the loop still pulls in, mostly with few valid pairs. A driver that boots as above keeps working; the boot sequence now bounds ``MU.SHIFT`` until ``LOCK``, and holds ``ADAPT`` where the carrier offset may exceed the loop's pull-in range.
- ``cfg_rdata`` inside the block is 0 while a partition is in reset; the chip sees no change.
- ``CH_LIMITS`` is 0x7FFF8000 after reset and whenever the limits are released, as before; the interface specification now gives it.
- The top's pins, outline, power pins and bumps are release 1.3's, and ``clk`` reaches the top's reference register within 1.8 ps of release 1.3's arrival at SS, TT and FF, so the chip's ``clk`` tree stands. ``hclk`` reaches the top's registers 13.1, 9.3 and 7.2 ps later than on release 1.3 at SS, TT and FF (4.5, 3.7 and 2.9 ps on release 1.4.1), so the chip's ``hclk`` tree must be balanced again against the arrival that the stand-alone SDC names (``runs/release-1.5/dropin.txt``).
- Inside the block the partition's ``clk`` arrives 18.8, 15.0 and 12.4 ps earlier at SS, TT and FF and 226 of its 242 pin shapes moved along their edges; the top's tree and routes take both up, and a chip that places only ``creq_top`` sees neither.
- Power on the workload is 71.77 mW at the top and 14.85 mW in a partition (71.89 and 14.89 mW on release 1.4.1), of which the logic draws 1.40 and 4.59 mW.
- Every view of both levels is new: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC. Each partition holds 2,365 scan flip-flops in chains of 591, 591, 591 and 592 (2,347 in chains of 586 and 587 on release 1.4.1), so the test program must be set up again from the lengths under `Scan`_.

Release 1.6
===========

Release 1.6 mends release 1.5's acquisition at a gain off the nominal, its 16-QAM pull-in and the engine's first retune, and both levels are laid out again from that RTL (run record *Release 1.6: power-following acquisition and the retune*). The register map is release 1.5's (``CONFIG`` reads 0x00000144), and the outlines, pins, bumps, spare plan and port budgets are unchanged. For an integrator:

- The detector's rings follow the symbols' mean power, so a channel locks on its carrier and decides its symbols right at any gain within the bounds that the boot sequence above gives for each order, provided ``smp_valid`` marks scrambled data symbols only. At 16-QAM the loop pulls in as on release 1.4.1, and ``LOOP.GAIN`` plus ``ENG_BOOST.SHIFT`` stays at 14 or less there.
- At initial lock the engine retunes the centre word by the average of the last 25 of the 50 stable means, so a driver that compares ``CH_CENTRE`` with its own average of ``CH_MEAN`` over 50 steps sees another value.
- ``CH_NTH`` reads 0 outside adaptive lock, as on release 1.5; the specification now says so.
- ``clk`` reaches the top's reference register within 1.0 ps, and ``hclk`` within 0.6 ps, of release 1.3's arrivals at SS, TT and FF, so the chip's trees stand as balanced for release 1.3 (the drop-in check of run record *Release 1.6: power-following acquisition and the retune*).
- Inside the block the partition's ``clk`` arrives 12.0, 9.9 and 8.5 ps earlier than on release 1.3 at SS, TT and FF and 230 of its pin shapes moved along their edges; the top takes both up, and a chip that places only ``creq_top`` sees neither.
- Power on the workload is 72.05 mW at the top and 14.89 mW in a partition (71.77 and 14.85 mW on release 1.5), of which the logic draws 1.52 and 4.62 mW.
- Every view of both levels is new. Each partition holds 2,394 scan flip-flops in chains of 598, 599, 598 and 599, and the top's own chains hold 2,659 and 147, so the test program must be set up again from the lengths under `Scan`_.

Open items
==========

Whether release 1.6 is signed off, and so whether it replaces release 1.5 as the release to integrate, the table of releases in the README says. The partition's leakage stays in ``signoff/pending``, a recovery target that the memories set.

- The LMS misadjusts the equalizer while the constellation turns, so the boot sequence above keeps ``MU.SHIFT`` at 12 or more until ``LOCK`` (design review DR-61).
- The detector's power estimate counts every valid symbol, so ``smp_valid`` must mark scrambled data symbols only; software can't read, load or hold the estimate (DR-60).
- At 1024-QAM a channel in adaptive lock can leave it and lock again on its carrier, raising ``REACQ``, while its symbols stay right. It does so about once in 300,000 cycles with no carrier offset, and two to three times with an offset of 3,000 to 10,000 units a cycle, because the retune loads whole dL (256 units a cycle at ``LOOP.GAIN`` 8) and the engaged detector holds about 1 dL. With half the pairs valid or fewer the first retune can still leave enough of the pull-in to do so within 35,000 cycles (DR-65, run record *Release 1.6: power-following acquisition and the retune*).
- The top's hold margin at FF is +8.9 ps and the partition's +7.4 ps (whole sign-off runs of top flow run 105 and partition flow run 104). The top's side of ``lck_mean`` keeps 0.6 ps of its port budget. The chip's AHB-Lite fabric must give the block's inputs no less than the 0 ps minimum delay of the constraints.
- Inside the block the partitions' port and hold budgets (physical plan, *Port budgets* and *Hold budgets*) are set per group from the routed levels, and the top's layout holds its own side to them. They are the block's own and touch none of its ports.
- A metal-only change on a path with less setup margin than its spare gates and their wire add must be timed before it is made; the partition's ``cfg_rdata`` bits are such paths.
- Two mutants of a second draw survive with no test, and five mutants of the sign-off's draws survive with a stated reason (run records *East channel review, the top's added cells and sign-off* and *Release 1.3: area and power recovery*); the gated top's draws leave the same survivors.
