=========================================
Release 1.2.1: an all-layer change
=========================================

Release 1.2.1 has release 1.2's function (the patch ``eco/start_fail_irq.patch`` frozen at 99f2360, the same register map, ``CONFIG.REVISION`` 1), made on all layers of release 1.1's routed top with new library cells, and keeps release 1.1's placement, clock tree, ports and pins. Release 1.2's metal-only change could not meet the 80 ps data transition with release 1.1's spare cells (run record *Release 1.2: a metal-only change*, design review DR-32), and it stands as recorded, tagged ``v1.2`` and not signed off. The partition does not change, and ``rtl/`` does not change. Figures are the flow's, with its extraction, at SS for setup and FF for hold, unless they are marked as the sign-off command's or a check's. The change's layout is top flow run 61; runs 59 and 60 were trials.

.. figure:: ../doc/images/creq_top_121.png
   :width: 100%

   Release 1.2.1's change over the top's north block (x = 55 to 182 um, y = 318 to 366 um), drawn by ``flow/eco_picture.tcl`` (``make eco-picture`` at the tag ``v1.2.1``) from top flow run 61: the 130 nets that the change routed highlighted over release 1.1's wiring on M2 and M3, and the 66 new cells and 8 spare flops in use selected.

The base
========

``make eco-base-check`` rebuilds release 1.1's routed top from the committed files and compares its GDS, netlist and DEF by SHA-256 with release 1.1's hand-off manifest and ``eco/base_layout.sha256``:

.. code-block:: text

   CHECK eco-base: PASS 3 files equal to the record

Its self-test changes one character of a copy of the DEF and sees the check fail.

The change and the cell map
===========================

``flow/eco_logic.py`` matches the new RTL's netlist against release 1.1's routed netlist as it did for release 1.2 (12,458 of 13,494 nets with an equal, 3,750 proofs, none undecided): eight registers are added and six change. Every mend in ``eco/rectify.txt`` is now an expression over release 1.1's nets, so the mapping sees the whole function and needs no tie. The mends of bits 8 and 13 to 15 stay where release 1.2 made them, on an input of the read multiplexer that can only raise the bit. The mend of read data bit 12 moves off the channels' ``cfg_rdata[12]`` path: the data gate ``_15057_`` (``AO32x1``) ANDs that path with the top's in its ``A`` term, and the new bit joins both inputs of its ``B`` term (``B1``, ``B2``), which then reads as the old term OR the new bit. Its inputs had 589 and 183 ps of setup slack on release 1.1 with the partition's budget view, against 40 to 43 ps on the ``A`` pins. Each mend is proved equal to the new netlist.

``flow/eco_cells.py`` maps the patch and the mends (``tools/eco_map.tcl``, for area, seed 0) onto 21 ordinary kinds of the RVT library (``ECO_CELL_KINDS`` in ``flow/eco.mk``), and writes the committed cell map ``eco/cell_map.txt``: 51 new cells ``eco_cell_1`` to ``eco_cell_51``, 51 new nets and 7 existing gate pins moved. ``make eco-map-check`` holds the committed map equal to what the patch gives. The eight new registers stay on spare ``clk`` flops, which are already sinks of the clock tree and links of the scan chains. Each takes the free flop nearest to the fixed ends of its logic (the drivers of the existing nets that its next state reads and the gates that its output reaches), nearest pairs first:

.. list-table::
   :header-rows: 1

   * - register
     - spare flop
     - distance from its logic (um)
   * - ``u_regs.irq_enable[12]``
     - ``spare_n05_flop_clk2``
     - 16.9
   * - ``u_regs.irq_enable[13]``
     - ``spare_n13_flop_clk2``
     - 5.3
   * - ``u_regs.irq_enable[14]``
     - ``spare_n13_flop_clk1``
     - 7.4
   * - ``u_regs.irq_enable[15]``
     - ``spare_n14_flop_clk1``
     - 15.8
   * - ``u_regs.irq_status[12]``
     - ``spare_n12_flop_clk2``
     - 15.8
   * - ``u_regs.irq_status[13]``
     - ``spare_n05_flop_clk1``
     - 18.1
   * - ``u_regs.irq_status[14]``
     - ``spare_n12_flop_clk1``
     - 17.1
   * - ``u_regs.irq_status[15]``
     - ``spare_n04_flop_clk2``
     - 22.5

``flow/eco_patch.py`` applies the map to the routed netlist, the new cells included, and proves every register that the map reaches equal to the new netlist. Its self-test gives the mend of bit 8 the select of address 3 in place of ``CONFIG``'s and sees the proof fail on that register:

.. code-block:: text

   map: 8 spares, 51 new cells, 7 rewired pins, 51 new nets; 14 registers reached by it, each proved equal to the new netlist

Placement and repair
====================

``flow/eco_place.tcl`` applies the map to release 1.1's routed database. Each new cell starts at the mean of the pins that it joins (an existing net at its driver, its output at its existing loads, a new net at the other new cells on it, relaxed 40 times), and a pin counts up to nine times as much the less setup slack its path had on release 1.1 (``eco_slack_scale`` 250 ps, ``eco_slack_weight`` 8). That is the timing-driven part: the placer of the flow moves every cell it is given, so it is not used. Every start cell and every untouched net is then held dont_touch, and the repair sizes the new cells and buffers the touched nets: slew at the top's routing margin of 25%, setup with the flow's 5 ps margin, hold with 6 ps. It resized 6 new cells and added 15 buffers on 14 nets, and resized no start cell. The setup repair reported 42 endpoints failing by the placement estimates, the worst on a path of release 1.1 with no new cell (``u_bridge.core_rdata[9]`` from ``u_chan2``), which it may not touch; by the extracted figures below no endpoint fails.

Fill is then taken out within 6 um of each new cell, the new cells are given a free site on each side, joined to the north block's region and legalized with every start cell locked (largest move 2.7 um), and the fill that no new cell overlaps is put back under its own name and place. 239 fill cells gave way to the new cells, 20,831 went back, and the gaps left beside the new cells took 72 new fill cells. Taps and every spare stay where they are, and the spare cell check of every stage passes.

.. list-table:: cells added
   :header-rows: 1

   * - kind
     - drive
     - Vt
     - count
   * - ``INVx1``
     - x1
     - RVT
     - 10
   * - ``AO21x1``
     - x1
     - RVT 9, LVT 1
     - 10
   * - ``OR2x2``
     - x2
     - RVT
     - 8
   * - ``AND2x2``
     - x2
     - RVT
     - 5
   * - ``OA21x2``
     - x2
     - RVT
     - 4
   * - ``AO22x1``
     - x1
     - RVT 2, LVT 1, SLVT 1
     - 4
   * - ``XOR2x1``, ``XOR2x2``
     - x1, x2
     - RVT (x1) 1, LVT (x2) 3
     - 4
   * - ``AND3x1``, ``OA22x2``
     - x1, x2
     - RVT
     - 2 each
   * - ``OAI22x1``, ``OR3x1``
     - x1
     - RVT
     - 1 each
   * - ``BUFx2``, ``BUFx3`` (repair)
     - x2, x3
     - RVT
     - 10, 5
   * - total
     -
     -
     - 66

Routing
=======

``flow/eco_route.tcl`` makes every other net's wiring special wiring, which the router treats as fixed shapes, and routes the 115 touched nets (the new nets, the existing nets that gained or lost a pin, and the nets that the repair buffered) on M2 to M7. The router routes a net whole, so a touched net of release 1.1 does not keep its wiring and gain a branch: its wiring is taken out and routed anew. Where the held wiring shuts in a new cell's pin (the router's pin access finds none, here ``eco_cell_38``) or lies within 1 um of a violation beside a new cell, those held nets are released and routed again with the touched ones. Two attempts released 15 nets of release 1.1 that no change touches (``_01708_``, ``_01713_``, ``_01754_``, ``_04007_``, ``_09661_``, ``_09921_``, ``_09968_``, ``_10878_``, ``_12000_``, ``_12917_``, ``_12918_``, ``net41047``, ``net45414``, ``net45468``, ``net45581``), and the third routed clean: 130 nets, no violation. No clock net is released. ``flow/eco_splice.py`` puts those 130 nets' wiring into the placed layout's DEF, so every other net keeps release 1.1's wiring to the shape.

Layers
------

The mask list of the hand-off set (``scripts/mask_list.py``, now with a line for the base layers) finds 25 of the top's 46 GDS layers different:

.. list-table::
   :header-rows: 1

   * - layers
     - changed
     - why
   * - Active, GCut, LIG, LISD, SDT, LVT, SLVT
     - yes
     - base layers: the new cells' own shapes where fill stood; LVT and SLVT mark the flavours that the repair chose
   * - V0, M1 and the well and substrate pin labels
     - yes
     - the new cells' own shapes and pin labels, and the router's way into their pins
   * - M2 to M7, V1 to V6
     - yes
     - the 130 routed nets: their new wiring, and release 1.1 wiring taken off the touched and released nets (M7 carries three segments of new wiring)
   * - Gate, fin, well, select layers, M8, M9, V7, V8
     - no
     - fill carries the same gate and fin pattern as a cell, and the power mesh is untouched

Timing and transition
=====================

The new paths, through the cells that the change adds and the spare flops that it uses (``build/creq_top_eco/final/new_paths.rpt``, written by the final stage):

.. code-block:: text

   setup at SS (ps, flow's extraction)
    +63.8   u_chan3 cfg_rdata[8] -> u_bridge.core_rdata[8]       the mend of CONFIG.REVISION
    +70.2   -> u_bridge.core_rdata[13]                            the mend of bit 13 on the read multiplexer
    +82.1   -> u_bridge.core_rdata[15]
   +111.0   -> u_bridge.core_rdata[14]
   +173.5   -> u_bridge.core_rdata[12]                            bit 12 through _15057_ B1 and B2
   +199.1   -> spare_n05_flop_clk1/D (u_regs.irq_status[13])
   hold at FF
    +22.3   -> spare_n12_flop_clk2/SI                             a scan path from a used flop's QN
    +25.2   -> spare_n04_flop_clk1/SI
    +69.2   -> spare_n13_flop_clk1/D (u_regs.irq_enable[14])

The layout's worst setup at SS is +28.2 ps and hold at FF +5.9 ps by the flow's extraction, both on paths of release 1.1, as on release 1.1 (+28.3 and +5.9), and no pin is over 80 ps at SS or FF; the sign-off's ``electrical`` finds none at any corner. A first placement at plain pin means (run 59) put the mend of bit 13 between the channels' read path and the new registers, so two buffers joined the path (the flow read -2.3 ps); with the slack weights the mends stand beside the gates they feed (run 60). Run 60 left two pins at 80.6 ps at SS on a new register's ``D``, since the placement estimates fell short of the extracted wire, and the repair now keeps the top's routing margin (run 61).

The final stage reads the layout from DEF, whose layers take the technology LEF's, without resistance. It now sets the flow's layer resistances again before its reports; without them its extraction read 15 pins over 80 ps on release 1.1's untouched nets. The sign-off extracts on its own and was not affected. Release 1.2's final stage had the same fault, so the flow's figures in run record 009 rest on guessed resistances; its sign-off figures do not.

Read data bit 12 and the port budgets
-------------------------------------

The top's side of ``cfg_rdata`` reads 706.2 ps against its budget of 735 ps (worst bit 9, as on release 1.1 at 704.5 ps), and every other budget and hold budget of the top holds (``make check-port-budgets`` on the layout). Flat timing of the top with the four partitions gives setup +6.0 ps at SS and hold +5.9 ps.

Sign-off
========

The top of release 1.2.1 has its own configuration, ``signoff/creq_top_121.toml``, with the top's limits and shared settings, ``files.synth`` the new RTL's synthesized netlist, and a ``[frozen]`` section: ``start`` the rebuilt release 1.1 top, ``keep`` placement, clock tree, ports, pins, pin order and outline, and ``layers`` M8, M9, V7 and V8. ``base_layers`` is not kept, since new cells stand where fill stood. A first run with ``except = ["FILLER_*"]`` failed ``frozen`` on an exception that matches no change: the check counts no fill among the start cells, so the entry was taken out.

.. code-block:: text

   top of release 1.2.1, whole run 1 (recorded), on top flow run 61 with the partitions of partition flow run 51
   PASS  electrical   13 of 13 items passed, 168 s
   PASS  slack        48 of 48 items passed, 169 s
   PASS  frozen       10 of 10 items passed, 194 s
   PASS  equiv         6 of 6 items passed, 275 s
   PASS  rtl           6 of 6 items passed, 412 s
   PASS  lvs           7 of 7 items passed, 430 s
   PASS  routing       6 of 6 items passed, 454 s
   PASS  mutants       2 of 2 items passed, 1162 s
   PASS  drc           3 of 3 items passed, 1248 s
   PASS  levels        1 of 1 items passed, 0 s
   SIGNOFF PASS creq_top_121: 30 passed; not applicable: antenna, rebuilt, faults, record

The whole run is in ``runs/signoff/creq_top_121-whole-run-1.txt``; it wrote its figures to ``runs/signoff.csv``. ``frozen`` finds 66 cells added, 0 removed, 0 resized, 0 moved and 129 nets rerouted, and no change to the clock tree, ports, pins, pin order, outline or the layers M8, M9, V7 and V8. Setup is +30.7 ps at SS and hold +4.7 ps at FF, both on paths of release 1.1 (release 1.1's top, whole run 6: +30.2 and +4.7 ps); no pin exceeds 80 ps at any corner. ``equiv`` and ``rtl`` pass against the new RTL, with the spare flops as its new registers and no map. The static drop is 1.34% on VDD, as on release 1.1, and power is 74.0 mW. Coverage is 100% of lines and branches, and the mutant draw catches 29 of 30 and 20 of 20 control mutants, as in release 1.2; this run had the bench of release 1.2, and the release run below has the bench of the section *Bench*.

The partition is release 1.1's layout and its whole run 13 (SIGNOFF PASS) stands.

Project checks
==============

Every project check passes on the layout of release 1.2.1 (``make checks-eco``, ``make check-floorplan-eco``, the cell map's proof and self-test, the base check and the mask list):

.. code-block:: text

   CHECK scan-creq_top: PASS 18 chains of 129 to 2620 flops (13 inverting) shifted 5304 cycles in 3 s
   CHECK xprop: PASS no unknown control output in 1795 samples over 1478 clk and 346 hclk cycles
   CHECK clock-wiring-creq_top: PASS routed wires: trunk 2274 um, 98.9% on M6-M7, 0.0 um off them beyond pin access; leaf 4181 um
   CHECK flat-timing: PASS setup WNS 6.0 ps at SS, hold WNS 5.9 ps over SS FF in func and shift modes (spef)
   CHECK slvt-creq_top: PASS SLVT 3449 of 22168 standard cells, 15.6% (limit 25%); RVT 15945, LVT 2774, final.odb
   CHECK clock-slew-creq_top: PASS worst 44.2 ps at clkbuf_0__03011_/A, 0 of 3209 clock pins over 50 ps (extracted, partition view creq_chan_SS.lib)
   CHECK port-budgets-creq_top: PASS 24 groups within their limits, least margin 15.6 ps (smp_i0)
   CHECK port-hold-budgets-creq_top: PASS 24 groups within their limits, least margin 7.1 ps (sym_i)
   PASS spare cells (24 clusters, 384 spare cells of 22168 cells, 21784 without them; 8 used, 328 logic cells and flip-flops free, fewest left in w0 (12), e0 (12), w1 (12); farthest register 16.4 um from a cluster)
   check_floorplan creq_top: PASS
   CHECK mask-list: PASS 46 layers, 25 differ, all allowed

The mask list now allows every layer and names the base layers that differ on a line of their own; its self-test still moves one gate shape of a cell and must see the check fail when only the metal and via layers are allowed.

Bench
=====

Release 1.2.1 has the function of release 1.2. ``rtl/`` and the RTL part of ``eco/start_fail_irq.patch`` stay frozen, and only the bench changes. Tests that release 1.1's RTL can run stand in ``tb/`` and pass on the frozen RTL as release 1.1's sign-off runs them. Tests of the new logic, and every new run of release 1.2's bench, stand in ``eco/start_fail_irq_bench.patch``, which ``make eco-src`` applies after the change's patch (``flow/eco.mk`` applies ``eco/*.patch`` in sorted order, and the name sorts after ``start_fail_irq.patch``). The change's patch is unchanged byte for byte. Both patches apply without fuzz, the change's own with a one-line offset from the line added to ``restore``.

Release 1.2's bench holds its twelve runs. A new run follows an existing one from a reset of both domains (``+then=NAME``), with a watchdog of its own.

New checks
----------

.. list-table::
   :header-rows: 1

   * - run
     - where
     - what it checks
   * - ``restore``
     - ``tb/``
     - each channel's ``CTRL`` reads back as written (``ADAPT`` set) after the engine's save or restore at the end of every iteration
   * - ``limits +then=start_fail``
     - patch
     - Five rounds place one read of ``IRQ_STATUS`` a channel at offsets less than one ``clk`` period apart over one ``hclk`` period around the event. The classes seen (neither bit, ``START_FAIL`` alone, both) must rise with the offset, and one read must see ``START_FAIL`` alone after one that saw neither. Five more rounds place a clear of both bits at each read's offset, which must leave both bits, ``ROLLBACK`` alone or neither, as the read at that offset gives (design review DR-30).
   * - ``retune +then=old_driver``
     - patch
     - A release 1.1 driver on release 1.2 (DR-28): all ones written to ``IRQ_ENABLE`` (read 0x0000FFFF), ``LOCK`` served and ``irq`` low again, then a start failure of channel 0 served three times by clearing ``IRQ_STATUS & 0x0FFF``. ``irq`` stays high after each clear, with ``IRQ_STATUS`` at 0x00001000, and falls once ``IRQ_ENABLE[15:12]`` is written 0.
   * - ``rst_bus +then=nstart_rewrite``
     - patch
     - A rewritten ``ENG_NSTART`` (DR-29). Channel 0 rolls back at ``ENG_NSTART = 128`` (``IRQ_STATUS`` 0x1100, flag set), ``ENG_NSTART`` is written 200, and the next rollback raises ``START_FAIL`` and ``ROLLBACK`` again with the flag kept, ``CH_NTH`` 200 and 128 and two rollbacks counted. With ``ENG_NSTART`` back at 128 the rollback after that leaves adaptive lock, with ``IRQ_STATUS`` 0x0010 (``REACQ`` alone) and the flag clear.
   * - ``orders +then=search_window``
     - patch
     - Each channel in turn searches on a carrier moved by 4 x 2^10 every step, so that its means climb over more than 100 (about -50 to 150). Its ``CH_CENTRE`` after the initial lock must be ``sat32(avg 2^10)`` with ``avg`` the rounded average of its last 50 means, polled once a step. A history pointer of channel 1 that steps by two, so that the initial-lock sum reads the mean of 25 steps back, fails it (``ch1 CH_CENTRE after initial lock on means from -124 to 155, average 47: read 0x1044 expected 0x0000bc00 seen 0x0000a800``).

The window reads find the read that lands between the two edges on every channel, at -16.0, -19.2, -18.4 and -17.6 ns from the event for channels 0 to 3, each 0.8 ns after a read that saw neither bit. A write and a read placed on the same ``hclk`` edge take the same path through the bridge, and the real RTL bears this out: every one of the 20 clears left exactly what its read predicted.

Hand mutants of the new logic
-----------------------------

The hand mutants are copies of the patched RTL in the build folder, each with the change below, built with the sign-off's Verilator options and run as the sign-off runs the bench (``+verilator+seed+1 ... +period_ns=0.941``). Each passed all twelve runs of the bench before this change.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - first failing line with this bench
   * - a clear wins over a ``START_FAIL`` event in its cycle
     - ``top_regs.sv``: ``irq_status <= ((irq_status | {start_fail_event, 12'd0}) & ~irq_clear) | {4'd0, irq_events[11:0]}``
     - ``ch3: a clear of START_FAIL and ROLLBACK -18.400 ns from the event left IRQ_STATUS 0x00000800, the read there saw neither``
   * - a clear wins over every event in its cycle
     - ``top_regs.sv``: ``irq_status <= (irq_status | irq_events) & ~irq_clear``
     - ``ch2: a clear of START_FAIL and ROLLBACK -18.400 ns from the event left IRQ_STATUS 0x00000000, the read there saw START_FAIL alone``
   * - ``START_FAIL`` one cycle later, with ``ROLLBACK``
     - ``lock_engine.sv``: ``start_fail`` and ``start_fail_chan`` registered
     - ``ch0: no read saw START_FAIL without ROLLBACK after one that saw neither, reads from -20.800 to -17.600 ns``

The lines are those of ``+test=limits +then=start_fail``, as the sign-off runs it. The real RTL passes the same run.

Second mutant draw
------------------

``signoff run signoff/creq_top_eco.toml --only bench,coverage,mutants --seed 1`` (the configuration of release 1.2, whose design and bench release 1.2.1's ``signoff/creq_top_121.toml`` shares) on the bench of release 1.2 reproduced the draw of the run record *Release 1.2: a metal-only change*: 27 of 30 caught with 2 proved equivalent, 15 of 20 control, eight survivors. Where a test was tried, the mutant was also made by hand in a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - place (as the sign-off gives it)
     - outcome
   * - ``lock_sequencer.sv`` line 102, ``op == LAST_OP`` stuck at 0 in the logic of ``write``, sequencer of channel 2
     - Caught by ``restore``. The last access of a save or restore reads ``CTRL`` instead of writing it back, so ``ADAPT`` stays cleared: ``restore: ch2, iteration 1: CTRL written back by the engine: read 0x6000 expected 0x00000917 seen 0x00000915``.
   * - ``lock_engine.sv`` line 452, ``position[0]`` of channel 1's history pointer inverted
     - Equivalent (below). It survives ``search_window``, which catches a pointer that steps by two.
   * - ``mem_means.sv`` line 10, ``mean[15]`` inverted at pin ``wd_in``
     - Equivalent (below).
   * - ``lock_sequencer.sv`` line 159, ``state == ISSUE`` stuck at 1 in the logic of ``ctrl``, sequencer of channel 0
     - Equivalent (below).
   * - ``lock_sequencer.sv`` line 124, the match of ``IDLE`` inverted in the logic of ``fresh``, sequencer of channel 1
     - Equivalent (below).
   * - ``lock_sequencer.sv`` line 237, the load condition of ``fetch_word`` inverted, sequencer of channel 0
     - Equivalent at the top (below).
   * - ``lms.sv`` line 104, ``walk_count[3]`` stuck at 1 in ``walk_count == 63``, channel 3
     - Survives (below).
   * - ``reset_sync.sv`` line 12, ``u_reset_bus.meta`` stuck at 1
     - Survives (below).

The seed 1 draw on the committed bench catches the first (``test=restore``) and leaves the other seven, with the same draw of 50 mutants.

Mutants argued equivalent
-------------------------

These are written arguments from the RTL. A machine proof of the mutants of lines 159 and 124 against the original sequencer, as a miter with ``cfg_arbiter`` as its environment, was tried with SymbiYosys. It gave counterexamples with ``rst_n`` pulsed in the middle of a sequence, which were not analysed to the end, so no tool has checked these arguments.

``mem_means.sv`` line 10. The sign-off's mutated netlist inverts one of the 17 copies of ``mean[15]`` at the macro's ``wd_in``, bit 25, which is part of the sign extension ``{{16{mean[15]}}, mean}``. The engine reads only ``history_rdata[15:0]`` of the memory (``old_mean``, ``lock_engine.sv`` line 291), and nothing else reads it, so bit 25 of a stored word never reaches a register. The run record *Release 1.2: a metal-only change* gave this mutant as bit 15. A copy that inverts bit 15 instead fails ``gain`` (``CH_CENTRE after a lock on zero means: read 0x1024 expected 0x00000000 seen 0x00029000``) and ``lock``.

``lock_engine.sv`` line 452. The run record *Release 1.2: a metal-only change* took this mutant as a pointer that steps by two, and ``search_window`` catches that. The sign-off inverts the register's output bit as every reader sees it, and the register also reads it back to hold its value in every cycle of its gated clock that does not advance it: the engine's write-back of channel 1's step, and the wake and sleep of its ``EN`` bit. Channel 1's history is written once a mean, at ``HISTORY_WRITE``, and its bank is written back once a mean, at ``WRITEBACK``. At the advance the bit keeps its stored value and carries the inverted one into bit 1, and at the write-back it flips, so the pointer that the memory sees still advances by exactly one a mean, one word ahead of the original. A wake or a sleep moves it by one more word, but both clear the channel's state and with it the sum's fill count, and the sum subtracts a word only once 50 have been written since the search began. Every read therefore returns the mean that the original returns. The sign-off's own mutated bench passes ``orders +then=search_window`` with this mutant on, and so does a hand copy in which the register holds through the inverted bit, on all twelve runs.

``lock_sequencer.sv`` line 159. ``ctrl`` takes ``rdata`` on ``ack`` at op 0 of a save or restore in any state, not in ``ISSUE`` alone. ``ack`` is ``cfg_ack`` of the channel while ``cfg_arbiter``'s owner is the engine. The owner becomes the engine only when the arbiter starts a request with ``engine_own`` (the sequencer's ``busy``) and ``engine_req``, which is high only in ``ISSUE``. The arbiter then holds ``cfg_req`` until ``cfg_ack``, the channel acknowledges each request once, and the sequencer leaves ``ISSUE`` only on that ``ack``. A reset puts the owner back to the probe. So ``ack`` is never high outside ``ISSUE``, and the two load conditions are equal.

``lock_sequencer.sv`` line 124. The inverted match makes ``fresh`` 0 in ``IDLE`` whatever ``start`` is, and adds the ``IDLE`` arm (``fresh`` set on ``start``) to the other states, whose own arms still act, as the mutant's pass of ``restore`` shows (without the ``ISSUE`` arm no restore would fetch its first word). ``start`` is never high while the sequencer is busy, since the engine takes a channel's mean only while that channel's sequencer is idle. The one difference is therefore ``fresh`` 0 instead of 1 in the first ``ISSUE`` cycle of a sequence, at op 0. ``fresh`` is read by ``fetch_start``, which needs op 1 or a tap op, and by the load of ``fetch_word``, which at op 0 would load 0 (``tap`` is 15 there). No fetch or store is pending at op 0, since ``FINISH`` waits for the last store and a restore's last fetch ends before its ``LF_OP`` request, so ``fetch_word`` is not read before op 1, whose ``fresh`` cycle loads 0 in both and starts the first fetch.

``lock_sequencer.sv`` line 237. ``fetch_word`` loads in every cycle of a sequence except the ``fresh`` cycles of ``ISSUE``, instead of in those alone. It is read only while a fetch is pending. A fetch starts in the ``fresh`` cycle of op 1 (word 0) or of the second half of tap k (word k + 1, or ``LF_WORD`` for the last tap), and ``tap`` is the same for both halves of a tap and gives 0 at op 0 and op 1. The first request of op P is made in its ``fresh`` cycle and ``cfg_req`` rises one cycle later, so ``ack`` comes two or more cycles after it, and the cycles before the fetch start load the value of op P - 1, which equals that of P. After P's ``ack`` the next op's first non-``fresh`` cycle loads the next word, which the memory would see no earlier than the fifth cycle of the fetch's request. The last-locked memory grants its four sequencers in turn, one access a cycle, and a requester once granted moves the turn past it, so a pending fetch is granted within its first four cycles. At the top the fetched word is therefore always the right one. Taken alone, with ``ack`` and ``mem_grant`` as free inputs, the sequencer and this mutant differ, so the sign-off's proof cannot show it.

Survivors
---------

``lms.sv`` line 104, channel 3. The walk ends after 56 words, so history words 56 to 63 keep what they held. After reset the tap update of taps 2 and up reads words 61 to 63 for the first pairs, so only a run that adapts from the first pair after a reset taken with a full history, and checks the taps, can see it. The bench's lane model does not follow the tap update, and the reference model's cases that adapt (``orders``) start from reset. A trial that filled every history word with traffic before a core reset and then played the ``orders`` case, whose channels 2 and 3 adapt from their first pair, passed on a copy with this mutant in every channel, so it was not kept. A case with a larger step size from the first pair needs new vectors from the reference model, which were not made.

``reset_sync.sv`` line 12, bus side. With ``meta`` stuck at 1, the bus side leaves reset one ``hclk`` edge after ``hresetn`` rises instead of two. Every access still completes with the data and response that the specification gives. The only change is that the first access after ``hresetn`` waits one ``hclk`` cycle less. The specification gives no cycle count for that wait, and a check on it would pin the handshake's latency rather than a requirement, so none was written. The mutant is not equivalent.

Figures
-------

Every figure is from the sign-off command's own draw of the committed bench, ``signoff run CONFIG -j 4 --only design,bench,coverage,mutants --out build/signoff/NAME.bench``, with the seed 1 draw at ``-j 3``.

.. list-table::
   :header-rows: 1

   * - level
     - coverage, lines and branches, with the existing exclusions
     - mutants, all
     - mutants, control
   * - top of release 1.2.1 (``creq_top_121``, then named ``creq_top_eco``)
     - 100% (1,055 and 538)
     - 29 of 30 (2 proved equivalent)
     - 20 of 20 (1 proved equivalent)
   * - top of release 1.2.1, seed 1
     - as above
     - 27 of 30 (2 proved equivalent)
     - 16 of 20
   * - partition ``creq_chan``
     - 100% (462 and 208)
     - 29 of 30 (1 proved equivalent)
     - 17 of 20
   * - top of release 1.1 (``creq_top``)
     - 100% (1,054 and 536)
     - 29 of 30 (2 proved equivalent)
     - 20 of 20 (1 proved equivalent)

The one survivor of the top's draw is release 1.1's ``u_chan0.u_lms.u_history.write_enable`` stuck at 1 (``mem_history.sv`` line 12), as before.

The bench's runs simulate 1,856 us together where they simulated 1,102 us: ``limits +then=start_fail`` 926 us (444), ``orders +then=search_window`` 121 (13), ``retune +then=old_driver`` 99 (41) and ``rst_bus +then=nstart_rewrite`` 128 (22). Their wall times in the sign-off's bench check of the committed bench add up to 14.1 s against the design's budget of 40 s, where the bench before this change took 7.2 s. Another sign-off run shared the machine during the first.

In fresh clones, one after the other, the sign-off part of ``make ci`` (the ``--only design,bench,coverage,mutants`` runs of ``creq_chan``, ``creq_top`` and the top of release 1.2 at ``-j 4``, without the lock check) took 1,058 s at the release 1.2 commit and 953 s on this bench, with the top of release 1.2.1 at 449 and 433 s. Other sign-off runs shared the machine throughout, and the measurement shows no difference beyond that noise. ``.ci/run`` as a whole was not timed.

Not done
--------

- The two survivors above have no test.
- The equivalence arguments have not been checked by a tool.
- ``old_driver``, ``nstart_rewrite`` and ``search_window`` run on release 1.2's RTL alone, since release 1.1's bench has no room for another run and no ``+then``.
- ``.ci/run`` was not timed as a whole, only its sign-off part as above.

The pending items of release 1.2
================================

Release 1.2 left three rows in ``signoff/pending``. Each applied to release 1.2's metal-only layout, which the project no longer builds (``v1.2`` builds it). They leave the list with release 1.2.1:

- ``creq_top_eco:electrical:slew/*`` (164 pins over 80 ps at SS): release 1.2.1's top has no pin over 80 ps at any corner (sign-off ``electrical``); the configuration ``creq_top_eco`` no longer exists.
- ``project:port-budgets-creq_top`` (767.8 ps against 735): the mend of bit 12 is off the path, and the top's side reads 706.2 ps.
- ``project:flat-timing`` (-0.3 ps): flat timing reads +6.0 ps.

Release 1.2 stays not signed off.

Release
=======

Release 1.2.1 was built from a clean checkout of the candidate, commit 7be699a, in a folder beside the locked limits, with an empty ``build/``, by ``make release`` in 52 minutes. It rebuilt release 1.1's partition and top, checked the top against release 1.1's hand-off set, made the change, signed off both levels at the release bars, ran every project check and built the hand-off set. The change's DEF and GDS are byte for byte those of the working layout (top flow run 61). The sign-off runs of the release had the bench of the section *Bench* (16 bench items at the top) and the same coverage and mutant figures. The verdict lines stand in ``runs/release-1.2.1/verdicts.txt`` and the hand-off manifest in ``runs/release-1.2.1/manifest.txt``:

.. code-block:: text

   SIGNOFF PASS creq_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS creq_top_121: 31 passed; not applicable: antenna, rebuilt, faults
   CHECK eco-base: PASS 3 files equal to the record
   map: 8 spares, 51 new cells, 7 rewired pins, 51 new nets; 14 registers reached by it, each proved equal to the new netlist
   CHECK port-budgets-creq_top: PASS 24 groups within their limits, least margin 15.6 ps (smp_i0)
   CHECK flat-timing: PASS setup WNS 6.0 ps at SS, hold WNS 5.9 ps over SS FF in func and shift modes (spef)
   CHECK mask-list: PASS 46 layers, 25 differ, all allowed
   build/handoff/manifest.txt: 49 files at 7be699a73edf, work tree clean

Release 1.2.1 is tagged ``v1.2.1`` on the commit that records this run, and it is signed off.

Not done
========

- A touched net of release 1.1 is routed anew rather than keeping its wiring and gaining a branch: the router routes a net whole. 15 untouched nets were routed again where their wiring shut in a new pin or stood beside a violation.
- The placement of the new cells is the flow's own weighted mean and legalization; no timing-driven placer of the tool was used, since the placer moves every cell it is given.
