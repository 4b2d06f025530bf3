=========================================
Release 1.2.1: an all-layer change
=========================================

Release 1.2.1 has release 1.2's function (the patch ``eco/start_fail_irq.patch`` frozen at 99f2360, the same register map, ``CONFIG.REVISION`` 1), made on all layers of release 1.1's routed top with new library cells, and keeps release 1.1's placement, clock tree, ports and pins. Release 1.2's metal-only change could not meet the 80 ps data transition with release 1.1's spare cells (run record *Release 1.2: a metal-only change*, design review DR-32), and it stands as recorded, tagged ``v1.2`` and not signed off. The partition does not change, and ``rtl/`` does not change. Figures are the flow's, with its extraction, at SS for setup and FF for hold, unless they are marked as the sign-off command's or a check's. The change's layout is top flow run 61; runs 59 and 60 were trials.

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

The whole run is in ``runs/signoff/creq_top_121-whole-run-1.txt``; it wrote its figures to ``runs/signoff.csv``. ``frozen`` finds 66 cells added, 0 removed, 0 resized, 0 moved and 129 nets rerouted, and no change to the clock tree, ports, pins, pin order, outline or the layers M8, M9, V7 and V8. Setup is +30.7 ps at SS and hold +4.7 ps at FF, both on paths of release 1.1 (release 1.1's top, whole run 6: +30.2 and +4.7 ps); no pin exceeds 80 ps at any corner. ``equiv`` and ``rtl`` pass against the new RTL, with the spare flops as its new registers and no map. The static drop is 1.34% on VDD, as on release 1.1, and power is 74.0 mW. Coverage is 100% of lines and branches, and the mutant draw catches 29 of 30 and 20 of 20 control mutants, as in release 1.2; this run had the bench of release 1.2 (the section *Bench* below gives what was added after it).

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

The pending items of release 1.2
================================

Release 1.2 left three rows in ``signoff/pending``. Each applied to release 1.2's metal-only layout, which the project no longer builds (``v1.2`` builds it). They leave the list with release 1.2.1:

- ``creq_top_eco:electrical:slew/*`` (164 pins over 80 ps at SS): release 1.2.1's top has no pin over 80 ps at any corner (sign-off ``electrical``); the configuration ``creq_top_eco`` no longer exists.
- ``project:port-budgets-creq_top`` (767.8 ps against 735): the mend of bit 12 is off the path, and the top's side reads 706.2 ps.
- ``project:flat-timing`` (-0.3 ps): flat timing reads +6.0 ps.

Release 1.2 stays not signed off.

Not done
========

- A touched net of release 1.1 is routed anew rather than keeping its wiring and gaining a branch: the router routes a net whole. 15 untouched nets were routed again where their wiring shut in a new pin or stood beside a violation.
- The placement of the new cells is the flow's own weighted mean and legalization; no timing-driven placer of the tool was used, since the placer moves every cell it is given.
