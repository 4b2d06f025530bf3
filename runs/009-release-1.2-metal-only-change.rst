=====================================
Release 1.2: a metal-only change
=====================================

Release 1.2 adds the ``START_FAIL`` interrupt (``IRQ_STATUS[15:12]``, ``IRQ_ENABLE[15:12]``) and ``CONFIG.REVISION`` (specification, *Engine details*; interface specification, *Top registers*), made as a change after tape-out is made: on release 1.1's routed top (top flow run 52 with partition flow run 51), in the metal and via layers alone, with the spare cells that release 1.1 placed. The partition does not change. Figures are the flow's, with its extraction, at SS for setup and FF for hold, unless they are marked as the sign-off command's or a check's. The change's layout is top flow run 53; runs 54 and 55 were trials in folders of their own.

.. figure:: ../doc/images/creq_top_eco.png
   :width: 100%

   Release 1.2's change over the top's north block, from top flow run 53 at the tag ``v1.2``: the nets that the change touched on M2 and M3, and the 75 spares in use. Its nets from cluster to cluster, 20 to 100 um, carry the transitions that fail.

The change in the RTL
=====================

``rtl/`` stays at the freeze of c8a524c, so that the build reproduces release 1.1's layout. The change stands in ``eco/start_fail_irq.patch``, which ``make eco-src`` applies to a copy of ``rtl/`` and ``tb/`` in ``build/creq_top_eco/src/``:

- ``lock_engine``: ``start_fail`` is high in the write-back cycle of a channel whose ``EN`` bit is set and whose step rolls back with its start-failure flag set after it (``state == WRITEBACK && enable[chan] && raise_rollback && work.fail``), and ``start_fail_chan`` names the channel. It takes no flop, so ``IRQ_STATUS.START_FAIL`` is set at the edge that ends the write-back cycle, one edge before the same rollback's ``ROLLBACK`` bit, whose event the engine registers.
- ``top_regs``: ``IRQ_STATUS`` and ``IRQ_ENABLE`` grow to 16 bits, with ``START_FAIL`` as bits 15:12 under the rules of the other bits, and ``CONFIG`` reads ``REVISION`` 1 in bits 11:8.

A rollback that keeps the flag set with ``Nth`` different from ``ENG_NSTART`` can only follow a rewrite of ``ENG_NSTART`` while the flag is set; it raises ``START_FAIL`` again, and the specification says so.

The bench gains the run ``start_fail``, and the sign-off configuration of release 1.2 runs it after ``limits`` (``+test=limits +then=start_fail``), since the bench takes at most 12 runs. It drives each channel into a start failure at ``ENG_NSTART = ENG_NMIN = 128`` and checks ``IRQ_STATUS[15:12]`` with ``ROLLBACK``, ``CH_STATE[3]`` and ``CH_NTH``; ``irq`` low while disabled and high when the bit is enabled; the clearing write; a clear placed by bisection against the event's predicted time until a clear that leaves the bit set and one that clears it lie within one ``clk`` period (the same-cycle case, hit on all four channels); ``EN`` cleared while the engine works on the mean and ten cycles before the write-back (neither bit, ``CH_EVENTS`` unchanged); ``rst_n`` (both registers cleared, ``irq`` low); and ``CONFIG``'s revision. Five expectations of existing runs read release 1.2's values (``CONFIG`` with revision 1, ``IRQ_ENABLE`` reading 0xFFFF after a write of all ones, ``IRQ_STATUS`` after a partial clear); every existing run passes otherwise unchanged, and on the frozen RTL with the unchanged bench, as release 1.1's sign-off runs it. The watchdog counts from each run's start, so that a second run has its own limit.

The ``lock`` run's own model now tracks ``START_FAIL`` for channel 0 (raised by the rollback at ``ENG_NSTART`` with the flag clear, not by the rollback from a narrowed ``Nth``), checks that channels 1 to 3 raised it, and clears all 16 bits at its end.

Coverage stays at 100% of lines (1,055) and branches (538) with the existing four exclusions. The sign-off's mutant draw catches 29 of 30 (96.7%, two proved equivalent) and all 20 control mutants; the one survivor, ``u_chan0.u_lms.u_history.write_enable`` stuck at 1 (``mem_history.sv`` line 12), is release 1.1's. None of the drawn mutants touches the new lines, so the new logic was also mutated by hand in copies of ``top_regs.sv`` and ``lock_engine.sv``, each run against all 12 runs. The bench caught a wrong or ignored channel in the event, bits 15:12 not clearable, ``IRQ_ENABLE[15:12]`` not stored, ``irq`` blind to bits 15:12, a lost reset of ``IRQ_STATUS``, ``START_FAIL`` outside the write-back cycle and ``START_FAIL`` without a rollback. Two survived and got better tests: ``START_FAIL`` at every rollback (the flag term dropped), now caught by the ``lock`` run's check above, and ``START_FAIL`` with ``EN`` clear (the enable term dropped), now caught by ``start_fail``, which clears ``EN`` inside the five cycles between the engine's take of the mean and its write-back (at -18.4, -19.2 and -20.8 ns from the event). Each new check was seen to fail once on a bad input. Two hand mutants still survive and are listed below.

The model (``model/``) gives ``START_FAIL``, the 16-bit ``IRQ_ENABLE`` and the revision; its tests pass, and its vectors are unchanged.

The patch and the spare map
===========================

``flow/eco_logic.py`` matches the new RTL's synthesized netlist against release 1.1's routed netlist, net by net, with a proof wherever the names differ (12,458 of 13,494 nets have an equal; 3,750 proofs, none undecided). Eight registers are added (``u_regs.irq_status[15:12]``, ``u_regs.irq_enable[15:12]``) and six change (``u_bridge.core_rdata[8]`` and ``[15:12]``, ``u_regs.irq_level``). The added registers' fan-in becomes a patch of 24 gates with 33 inputs from existing nets, and each changed register is mended at one gate pin of the routed netlist, as ``eco/rectify.txt`` gives: the new read data bits join the read multiplexer where an input can only raise the bit, behind the top select, and the interrupt level takes the new bits at the input of its last gate. Each mend is proved equal to the new netlist.

``flow/eco_spares.py`` maps the patch onto the spare kinds alone (``tools/eco_map.tcl``), places the mends on the nearest spare of their kind to the gate they feed, the registers on the nearest ``clk`` flops, the gates from the outputs back, then exchanges spares to shorten the nets, and gives the far loads of a one-unit driver to its cluster's ``BUFx2``. The result is the committed ``eco/spare_map.txt``: 75 spares (8 flip-flops, 59 gates of the patch and the mends, 8 buffers) from 11 of the 16 north-block clusters, 67 new nets and 6 existing gate pins moved. ``make eco-map-check`` holds the committed map equal to what the patch gives.

``flow/eco_patch.py`` applies the map to the routed netlist and proves, register by register, that every register it reaches (the 8 added and the 6 changed) has the new netlist's next state:

.. code-block:: text

   map: 75 spares, 6 rewired pins, 67 new nets; 14 registers reached by it, each proved equal to the new netlist

The sign-off's ``equiv`` and ``rtl`` pass against the new RTL with no map and no entry: the command matches renamed registers by function (its help on logic), so the plan's statement that such a change needs a map was wrong and is corrected.

Layout
======

``make eco-layout`` takes release 1.1's routed database, rebuilt from the committed files and checked by ``make eco-base-check`` against release 1.1's hand-off manifest (GDS and netlist) and the DEF's SHA-256 in ``eco/base_layout.sha256``. ``flow/eco_connect.tcl`` rewires the spares and the six gate pins from the map, freeing and holding again each spare's dont_touch around its edit (132 nets touched). ``flow/eco_route.tcl`` makes every other net's wiring special wiring, which the router treats as fixed shapes, and routes the 132 nets alone on M2 and M3: 3,389 um (2,167 on M2, 1,221 on M3), no overflow, no violation. ``flow/eco_splice.py`` puts those nets' wiring into the rewired layout's DEF, so every other net keeps its release wiring to the shape, and ``flow/eco_final.tcl`` writes the database, netlist and GDS.

Layers
------

.. list-table::
   :header-rows: 1

   * - layers
     - changed
     - why
   * - M2, M3, V1, V2
     - yes
     - the new wiring: M2 and M3 carry it, V1 reaches the cells' M1 pins, V2 joins M2 and M3
   * - M4 to M7, V3 to V6
     - yes, shapes removed only
     - the router reroutes a touched net whole: 65 of the 132 nets existed in release 1.1, 38 of them with wiring on M4 to M7 (219, 117, 79 and 5 um), and their new wiring lies on M2 and M3
   * - M1, V0, M8, M9, V7, V8 and every base layer
     - no
     - the cells' own shapes and the power mesh stay as they were

The mask list (``creq_top_masks.txt`` of the hand-off set, made by ``scripts/mask_list.py`` from the two GDS files) finds these 12 of the top's 46 GDS layers different and all others equal. Its self-test moves one gate shape of one cell in a copy of release 1.1's GDS and must see the check fail with that layer alone named.

Routing the touched nets on M2 to M7 was tried (run 55): it changes the same 12 layers and gave 182 pins over 80 ps at SS against 191 (the flow's extraction, worst 430 ps against 483) and setup +0.6 ps against -1.8, with new wiring on four more layers, and was not kept.

Timing and transition
---------------------

The sign-off gives setup at SS +14.3 ps and hold at FF +4.7 ps, the same hold path as release 1.1 (``hwdata[19]``). The worst setup path is the mended read data bit 12, from ``u_chan0``'s ``cfg_rdata[12]`` through the spare ``OA22x2`` that now drives ``_15056_/A`` into ``u_bridge.core_rdata[12]``; the flow's extraction reads it at -1.8 ps. The worst new paths, by the flow's timer with one corner per session on the ECO layout:

.. code-block:: text

   setup at SS, through a used spare (ps, flow's extraction)
     -1.8   u_chan0 cfg_rdata[12] -> u_bridge.core_rdata[12]     the mend of bit 12 on release 1.1's path
    +17.0   u_bridge.addr[6] -> u_bridge.core_rdata[15]           read selects to the side gates and mend of bit 15
    +28.7   u_chan3 cfg_rdata[8] -> u_bridge.core_rdata[8]        the mend of CONFIG.REVISION
    +57.8   -> spare_n15_flop_clk1 (u_regs.irq_status[15])
   hold at FF, through a used spare
    +26.9   -> spare_n12_flop_clk2/SI                             a scan path through a used flop's QN
    +54.5   -> spare_n11_flop_clk2/D (u_regs.irq_status[14])

**Read data bit 12 and the port budget of cfg_rdata.** The mend of bit 12 (``eco/rectify.txt``) puts a spare ``OA22x2`` in front of ``_15056_``, on the path from each partition's ``cfg_rdata[12]`` to ``u_bridge.core_rdata[12]``, which had 67.9 ps of slack in release 1.1; the gate and its 14 um of wire to the cluster ``n05`` take about 70 ps of it. The sign-off still reads +14.3 ps, but two of the project's checks fail on it: the port budget check gives the top's side of ``cfg_rdata`` 767.8 ps against its budget of 735 ps, and flat timing -0.3 ps at SS (the top alone -1.8 ps by the same extraction). The physical plan's limit of metal-only changes (design review DR-27) names exactly these paths. A mend off that path was found and proved: the data gate ``_15057_`` takes the top's read path and the channels' in one AND term and a select pair in the other (``B1``, ``B2``, with 589 and 208 ps of slack), and ORing the new bit into both inputs of that term raises the bit as the new RTL does. With it the spare mapping placed the patch's other gates differently and setup fell to -67.4 ps (the mends as expressions, mapped with the patch, run 56), -25.8 ps (two ``OA22x2`` sharing their side gates, run 57) and -94.9 ps (an ``OA22x2`` and a ``NAND2x1``, run 58), each on an ``irq_status`` register fed through a shared one-unit gate with 300 to 400 ps of transition. None was kept, since each trades the 33 ps budget miss at the partitions' boundary for a larger setup miss inside the top; the placement step is not timing-driven, and small changes to the mends move the whole patch.

The transition limit is not met. The sign-off's ``electrical`` finds 164 pins over 80 ps at SS, 74 at TT and 49 at FF in each mode, worst 426 ps at SS at ``spare_n15_nor2x1_3/A``. They lie on the new nets of one-unit spares that reach two or more clusters (a shared decode term of ``irq_status``, an ``INVx1`` to four clusters), on used flops' QN nets that reach other clusters, and on five decodes of release 1.1 (``_04339_``, ``_04344_``, ``_04349_``, ``_08068_``, ``_08070_``, drivers of two to six units) that gained four or five far loads and about 100 um of wire each (``_04339_``: 13 um routed in release 1.1, 126 um now), which also slows their old loads. By the flow's extraction 178 of the 191 pins over lie on touched nets and 13 on nets driven from them, which carry their slow transitions on; release 1.1's layout has none over by the same extraction. A one-unit spare keeps 80 ps over about 18 um of routed wire and a two-unit spare over about 40 um, against a cluster pitch of 22 to 25 um; the eight registers need four clusters at least (two ``clk`` flops each), and each needs the same six decodes. That needs a two-unit buffer for each decode in each cluster, more than the clusters' one ``BUFx2`` and one ``OA22x2`` can give. A trial that chained spare buffers from cluster to cluster within each drive's reach (spanning tree of 11 um for one unit and 26 um for two) found no free buffer within reach for 70 groups of loads, left 188 pins over, worst 388 ps, with 95 spares in use, and took setup to -201.7 ps through its chains of one-unit buffers (run 54); it was not kept. The item stays in ``signoff/pending`` with its figure, and the design review gives it as DR-32 with what a spare plan would need.

Sign-off
========

The top of release 1.2 has its own configuration, ``signoff/creq_top_eco.toml``, with the same limits and shared settings as the top's (``signoff/creq_top.common.toml``), the new RTL's synthesized netlist as ``files.synth``, and a ``[frozen]`` section: ``start`` the rebuilt release 1.1 top, ``keep`` the base layers, placement, clock tree, ports, pins, pin order and outline, and ``layers`` M8, M9, V7 and V8, no ``except``. The sign-off command holds the layers named in ``layers`` unchanged, so they are the power mesh's layers that the change leaves alone, not the change's own layers.

.. code-block:: text

   top of release 1.2, whole run 2 (recorded), on top flow run 53 with the partitions of partition flow run 51
   OPEN  electrical   7 of 13 items passed, 142 s
   PASS  slack        48 of 48 items passed, 148 s
   PASS  frozen       11 of 11 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  bench        16 of 16 items passed, 305 s
   PASS  coverage     8 of 8 items passed, 319 s
   PASS  rtl          6 of 6 items passed, 551 s
   PASS  ir           2 of 2 items passed, 696 s
   PASS  mutants      2 of 2 items passed, 1236 s
   PASS  drc          3 of 3 items passed, 1260 s
   SIGNOFF OPEN creq_top_eco (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

Whole run 1, before the pending row and the recorded figures, gave the same checks with ``electrical`` and ``record`` failing (``runs/signoff/creq_top_eco-whole-run-1.txt``); whole run 2 wrote the figures to ``runs/signoff.csv`` (``runs/signoff/creq_top_eco-whole-run-2.txt``). ``frozen`` finds 0 changes on every kept class and layer, with 0 cells added, removed, resized or moved and 132 nets rerouted. Both whole runs ran the bench as it stood before the two checks that the hand mutants called for (the ``lock`` run's ``START_FAIL`` check and the ``EN`` write between take and write-back); the same checks with the committed bench passed in ``--only lock,design,bench,coverage,mutants`` runs, with the same coverage and mutant figures, and in the release run below. Coverage is 100% of lines (1,055) and branches (538) with the existing exclusions. Setup is +14.3 ps at SS and hold +4.7 ps at FF; the static drop is 1.34% on VDD and 1.20% on VSS, as in release 1.1; power is 74.0 mW.

The project's own checks for the change, each seen to fail once on a bad input: ``eco-base-check`` (self-test on a copy of the DEF with one character changed), ``eco-map-check`` (failed on a copy of the committed map with one flop's D net changed, by hand), ``eco-verify`` (self-test on a map whose mend of read data bit 13 takes CONFIG's select), the spare cell check with ``--spare-map`` (failed on a map with one used gate left out, by hand) and the mask list (self-test on one moved gate shape).

Release 1.2
===========

Commit 409aad4 is the release candidate. From a clean checkout of it in a folder beside the project's locked limits, so that the lock check had its copy to compare, and with ``build/`` an empty folder, ``make release`` built the partition and release 1.1's top from the RTL to GDS, the metal-only change on that top, ran ``make signoff`` at the sign-off command's release bars with every project check, and then ``make handoff``, in 50 minutes:

- ``creq_chan`` gives SIGNOFF PASS at the release bars. The top of release 1.2 gives SIGNOFF FAIL: at the release bars the open ``electrical`` item fails (164 pins at SS, as above); its other 30 checks pass, ``lock``, ``frozen`` and ``record`` among them (``runs/release-1.2/verdicts.txt``).
- Release 1.1's base rebuilt equal to its hand-off set (``eco-base-check``), the committed spare map equal to what the patch gives and proved, every self-test failing on its bad input as it must.
- The project's checks on the changed top pass but two, flat timing (-0.3 ps at SS) and the top's port budget of ``cfg_rdata`` (767.8 ps against 735), as on the working layouts; the floorplan and spare cell check passes at both levels, and the mask list gives 12 changed layers, all metal and via.
- Both levels' DEF and GDS, release 1.1's rebuilt top and the change's, are byte for byte those of the working layouts (partition flow run 51, top flow runs 52 and 53).
- ``make handoff`` built all 49 files of the set, with every GDS and SDC read-back check passing. Its manifest (``runs/release-1.2/manifest.txt``) names commit 409aad4 with a clean work tree.
- ``make release`` then failed, as it must with a failed sign-off, after building everything.

.. code-block:: text

   SIGNOFF PASS creq_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL creq_top_eco (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults
   CHECK flat-timing: FAIL setup WNS -0.3 ps at SS, hold WNS 4.8 ps over SS FF in func and shift modes (spef)
   CHECK port-budgets-creq_top: FAIL 1 of 24 groups miss their limit: cfg_rdata 767.8 ps over 735.0
   CHECK mask-list: PASS 46 layers, 12 differ, all allowed
   build/handoff/manifest.txt: 49 files at 409aad4daf54, work tree clean
   release: NOT SIGNED OFF: a sign-off run, a project check or the hand-off failed, see above

Release 1.2 is tagged ``v1.2`` on the commit that records this run, and it is not signed off.

Not done
========

- The transition limit at the top (above, DR-32).
- The port budget of ``cfg_rdata`` at the top (767.8 ps against 735) and flat timing (-0.3 ps at SS), both from the mend of read data bit 12 (above); the sign-off's ``slack`` passes with +14.3 ps. ``make signoff`` stops at these two of the project's checks; every other project check on the changed top passes (scan shift of all 18 chains, four-state simulation, clock wiring, skew and slew, SLVT share, hold budgets).
- Two hand mutants of the new logic survive the bench: a write-one-to-clear that wins over an event in the same cycle (the bisection of ``start_fail`` places a clear within one ``clk`` period of the event but infers the event's cycle from ``irq``, through the synchronizer, and only reports whether ``irq`` pulsed), and ``START_FAIL`` registered one cycle later, with ``ROLLBACK`` (no run reads the one-cycle window between the two bits, DR-30). Neither is of a kind that the sign-off draws.
- The rewritten ``ENG_NSTART`` case (a rollback that keeps the flag set raises ``START_FAIL`` again) is checked by the model's tests and was seen on the RTL in a scratch bench outside the project, but has no bench run; no run plays a release 1.1 driver on release 1.2 (DR-28, DR-29).
- A second mutant draw (``--seed 1``, a probe, not the sign-off's draw) meets the bars (27 of 30, 15 of 20 control) with 8 survivors, all in logic of release 1.1: the LMS walk's end (``lms.sv`` line 104), the bus reset synchronizer's ``meta`` stuck at 1, bit 15 of ``mem_means``' write data inverted, four in ``lock_sequencer.sv`` (lines 102, 124, 159, 237), and bit 0 of channel 1's history pointer inverted (``lock_engine.sv`` line 452), which makes the search sum subtract the mean of 25 steps back instead of 50 and looks killable by checking another channel's initial-lock average with changing means. They have no better test yet.
- A touched net of release 1.1 loses its wiring on M4 to M7; keeping it and adding only the new branch would leave those layers equal, and was not tried.
