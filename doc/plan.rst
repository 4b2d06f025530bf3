========================================
Flamenco-CREQ physical and clocking plan
========================================

Flamenco-CREQ is built on ASAP7 at the long-life grade, at 1.0625 GHz (941 ps), in two levels. The partition ``creq_chan`` holds one channel and three SRAM macros. It is hardened once and placed four times in the top ``creq_top``, which adds the lock engine, the AHB-Lite slave with its bridge, the reset synchronizers and two more macros. The block has about 132,000 placed cells and 14 macros. Figures that rest on the SRAMs' typical-only views, or on areas planned before the first routed partition, are estimates and are marked so.

Partition floorplan
===================

Outline
-------

The partition core is twice as wide as tall and is sized for 52% utilization on the routed database. Utilization counts the standard cells with taps and ties, but without fill and decap, plus the macros, over the core area. The outline was derived from the measured scan netlist as shown under `Partition outline`_, in steps of two rows (0.54 um) up and eight sites (0.432 um) across, and is now frozen: the flow takes the core and die from its settings, and the floorplan step reports what share of the frozen core the netlist would fill at the growth allowed. The die adds 1.296 um at the west and east sides and 2.16 um at the south and north. The planned core was 155.5 by 77.8 um. The outline was frozen at RTL freeze with the growth of 18% measured on the first routed partition (19% allowed): the core is 136.080 by 68.040 um (9,258.9 um2) and the die 138.672 by 72.360 um (10,034.3 um2), and the routed partition fills 51.0% of its core.

Data flows from west to east. The input registers and the history file sit at the west edge, the FFE's products fill the middle, and the derotator, slicer, phase detector, limiter, loop filter and NCO sit at the east beside the sine table. The LMS lies between the FFE's tap registers and the error path, with the tap file on the south edge beside it. The channel registers sit at the east edge behind the ``cfg_`` pins.

.. figure:: images/creq_chan_routed.png
   :width: 100%

   The routed partition of partition flow run 51, signed off in whole run 13 (M2 to M6), with the history file at the west edge, the tap file on the south edge and the sine table at the east edge, drawn by ``flow/picture.tcl``.

Macros
------

Every macro is placed flush with a core edge, so that no short row is left between a macro and the edge. The kit's macros have all their pins on M4 at the west side in R0, so a macro at the west edge is mirrored (MY) to turn its pins toward its logic.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - size (um)
     - place
     - orientation
     - pins face
   * - ``mem_history``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - south-west corner
     - MY
     - east, to the input registers and the FFE
   * - ``mem_taps``
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - south edge, at the middle of the width
     - R0
     - west, to the LMS
   * - ``mem_sine``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - north-east corner
     - R0
     - west, to the NCO and the derotator

Each macro has a halo of 1.08 um (four rows) on every side. The SRAM inputs need about 50 ps of hold at every corner, which takes about five buffers an input. Beyond the halo on the pin side, a band under a soft placement blockage is therefore kept free during global placement and left to hold repair. The band is sized for five ``BUFx2_ASAP7_75t_R`` on every input that is not tied, at 50% density. Tied inputs such as the write masks need none.

.. list-table::
   :header-rows: 1

   * - macro
     - inputs that switch
     - band depth (um, estimate)
   * - ``mem_history``
     - about 80
     - 2.1
   * - ``mem_taps``
     - about 60
     - 2.6
   * - ``mem_sine``
     - about 43
     - 0.75

The floorplan step reports each band as it is made.

Pins
----

No pin is placed behind a macro or its halo, and pins stand at least two tracks apart.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - placement
   * - west
     - ``smp_*``
     - 41
     - M4
     - above the history file, about 39 um of edge
   * - east
     - ``sym_*``, ``cfg_*``, ``lck_*``
     - 188
     - M4
     - below the sine table, about 25 um of edge
   * - north
     - ``clk``, ``rst_n``
     - 2
     - M5
     - ``clk`` at the centre of the edge
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 9
     - M5
     - each chain's pair below the quarter of the core that the chain runs through

The east edge is the busiest. Its 188 pins at two M4 tracks (0.096 um) take about 18 um of the 25 um (24.94 um from the core's edge to the sine table's halo) below the sine table.

Top floorplan
=============

The top stacks the four partitions in one column, ``u_chan0`` at the north and ``u_chan3`` at the south, all in the same orientation, with 8 um channels between them. A north block of 50 um over the full width holds the AHB-Lite slave, the bridge, the lock engine, the reset synchronizers and the engine's two memories. A 23.76 um channel on the east side of the column carries the ``cfg_`` and ``lck_`` buses from the north block down to the partitions' east edges, with repeaters in its rows, and holds the symbol ports' buffers. The channel was planned at 20 um, but the first routed top overflowed at its mouth below the north block (117 edges, up to 161% of the router's capacity) once the partitions' link pins had moved to the lower part of their east edge, and at 30 um it routed without overflow. Release 1.3 narrows it to 23.76 um, where the repeaters of the buses start at ``BUFx4`` and the global route leaves no overflow (*Recovery in release 1.3*). A 10 um strip on the west side holds the input buffers of the sample ports.

.. list-table::
   :header-rows: 1

   * - dimension
     - arithmetic
     - um
   * - core width
     - 10.368 west strip + 138.672 partition die + 23.760 east channel
     - 172.800
   * - core height
     - 4 x 72.360 partition die + 3 x 8.040 channels + 50.400 north block
     - 363.960
   * - die
     - core and margins of 1.296 across and 2.160 up
     - 175.392 x 368.280

The strips and channels are rounded up to the sites across and to the M4 tracks up. The top's outline follows the partition's and is frozen with it. Releases 1.0 to 1.2.1 have a core of 179.280 by 363.960 um (65,250.7 um2) and a die of 181.872 by 368.280 um (66,979.8 um2), with the 30 um east channel of finding DR-13. Release 1.3 has a core of 172.800 by 363.960 um (62,892.3 um2) and a die of 175.392 by 368.280 um (64,593.4 um2). After freeze the flow takes both outlines from its settings and fails if the column of partitions no longer fits the frozen core.

The engine's memories sit in the corners of the north block, flush with its north edge, with the AHB-Lite pins between them.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - size (um)
     - place
     - orientation
     - pins face
   * - ``mem_means``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - north-west corner
     - MY
     - east, to the engine
   * - ``mem_locked``
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - north-east corner
     - R0
     - west, to the engine

They take the partition's halo and hold band.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - placement
   * - west
     - ``chC_smp_*``
     - 164
     - each channel's 41 beside its partition's west edge
   * - east
     - ``chC_sym_*``
     - 100
     - each channel's 25 beside its partition's east edge
   * - north
     - AHB-Lite, ``irq``, ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - 102
     - over the north block
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 38
     - ``u_chan3``'s chains below it, the rest reached through the channels

The 264 bits of fixed-latency traffic (41 sample and 25 symbol bits a channel) cross the west strip and the east channel straight, through one buffer and no register of the top.

At the height of ``u_chan0`` the east channel carries all four partitions' buses, 163 wires each and 652 in all. Across the planned 20 um, M3, M5 and M7 give about 555, 416 and 312 vertical tracks, about 1,280 before the power straps, the 23.76 um channel of release 1.3 a fifth more, and the top may also route on M7 over the column. The repeater spacing is set by the 80 ps transition limit.

Rows in the west strip (9.828 um after the partitions' halo of 0.54 um) and in the east channel (23.220 um in release 1.3, 29.700 um before) are too short for the stock tap step, which leaves rows under 14 um without taps. The top's tap step places taps in every row segment, at most 25 um apart, so that every cell lies within the kit's 30 um of a tap along both wells. The floorplan check tests each segment.

Spare cells
===========

Both levels carry spare cells, so that a later change of function can be made in the metal and via layers alone, on the base layers of a release. They are placed by the flow's spare step (``flow/spares.tcl``) after the power grid and before placement, in clusters on a grid, and are fixed from then on. The partition's clusters are part of its layout, so every copy of the partition carries them.

Cluster
-------

A cluster stands in one row, as one run of cells, with its two tie cells at the east end. The cells are from the kit's RVT library, of drive x1 to x2, and cover what a new register bit, a read multiplexer bit or an interrupt bit needs: a flip-flop, an AND-OR or OR-AND of two pairs for a load enable or a read select, simple gates for decode, and an exclusive OR for a compare or a toggle.

.. list-table::
   :header-rows: 1

   * - cell
     - in a cluster
     - inputs tied
     - serves
   * - ``SDFHx1``
     - 2 in the partition, 3 in the top's north block (2 on ``clk``, 1 on ``hclk``), none in the top's channels
     - D low, SE on ``scan_en``
     - a register, status or interrupt bit
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - NAND2 low, NOR2 high
     - decode, enables
   * - ``INVx1``, ``INVx2``, ``BUFx2``
     - 2, 1, 1
     - low
     - polarity, a repeater
   * - ``AO22x1``, ``OA22x2``
     - 1 each
     - AO22 low, OA22 high
     - a load enable, a read multiplexer bit
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - XOR2 low, XNOR2 high
     - a compare, a toggle
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     -
     - the cluster's constants, and constants for an ECO

Every spare input is tied to the cluster's tie-high or tie-low cell, so no input floats and every output is static. The outputs of the gates are left unconnected. The top pads every buffer by one site on each side, so the spare buffer keeps a free site on each side at both levels. A partition cluster is 16 cells, 7.560 um long and 2.01 um2. A cluster of the top's north block has a third flip-flop and is 17 cells, 8.910 um long and 2.38 um2. The top's clusters in the west strip and the east channel hold no flip-flops, since the top has no register outside its north block, and are 14 cells, 4.860 um long and 1.28 um2.

A register bit with a load enable and a read-back bit fit in one cluster: an inverter on QN gives Q, the AO22 takes the new or the old value, a NAND2 and the INVx2 give the synchronous reset, and the OA22 or a NAND2 pair adds the bit to a read multiplexer. The scan flop has only an inverted output, which the spare inverters correct. A new interrupt bit is formed in the ``clk`` domain beside the existing status bits, whose OR reaches ``irq`` through the existing synchronizer into ``hclk``, so it takes ``clk`` flip-flops and gates only, and no spare flip-flop ever serves as a synchronizer stage.

Pattern and share
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - pitch (um)
     - farthest register from a cluster
     - cells
     - cell area
   * - ``creq_chan``
     - 8 x 4 over the core
     - 17.0 x 17.0
     - 14 um at most
     - 512, about 1.6% of 31,000
     - 64.4 um2, about 1.6%
   * - ``creq_top``
     - 8 x 2 over the north block, 4 in the west strip, 4 in the east channel
     - 22.4 x 24.9 in the north block
     - 17 um at most
     - 384, about 1.7% of 22,500
     - 48.3 um2, about 1.4%

Each cluster is aimed at the centre of its grid cell and placed on the nearest run of free sites that holds it whole, clear of taps, macros, halos and every placement blockage (the hold bands beside the macros and the mouth of the east channel). In the partition this moves the clusters beside the history file and the sine table by up to 6 um across and up together, and at the top the cluster over ``mem_locked`` by 11 um. The distance of a register from a cluster is measured from the centre of the register's cell to the mean of the centres of the cluster's cells. Most clusters stand in the top's north block, which holds the AHB-Lite slave, the bridge, the registers, the interrupt logic and the engine. The west strip and the east channel get one cluster beside each partition, for the port buffers and the repeaters of the link buses. The floorplan check measures the distance from every register to the nearest cluster on the routed layout and fails beyond the limit in the table. The spares raise the partition's routed utilization by about 0.7 points, and the check reports it with and without them against the 52% target.

Clocks and scan
---------------

The spare flip-flops are clocked from the root of their clock, before the tree is built, so the tree builder balances them with the functional registers and the skew check counts them. The partition's flip-flops are on ``clk``. Each cluster of the top's north block has two on ``clk``, for the top's registers, the interrupt logic and the engine, and one on ``hclk``, for the AHB-Lite slave. They are scan flops, with SE on ``scan_en``, and are stitched into the chains by location with every other scan flop, so they shift like any register of their clock. The partition has one clock and four chains by location. The top keeps one chain for each clock, ordered by location within it, so a spare ``hclk`` flop joins the ``hclk`` chain however close it stands to a ``clk`` flop. A metal-only change that uses one reconnects its D pin and adds loads to its QN net: the clock and the chain stay as they are, so the functional registers stay fully scanned before and after the change. A change that leaves a functional register unused leaves it in its chain.

Names and protection
--------------------

Every spare instance is named ``spare_CLUSTER_CELL``, with the clusters ``c00`` to ``c31`` in the partition, ``n00`` to ``n15`` in the top's north block, and ``w0`` to ``w3`` and ``e0`` to ``e3`` in the west strip and the east channel (``spare_c07_nand2x1_1``, ``spare_n03_flop_hclk3``). The tie nets are ``spare_CLUSTER_high`` and ``spare_CLUSTER_low``. The netlists, the DEF and the hand-off's spare cell list use these names, and an ECO finds its cells by them. An ECO that puts a spare flip-flop to use needs no map for the sign-off's equivalence checks, which match renamed registers by their function (the sign-off command's help on logic, and release 1.2's ``equiv`` and ``rtl`` with eight spare flops as new registers); the change's spare map names each spare's register for the project's own proof and for the reader. The gates and ties are marked dont_touch, and so are their tie nets, so repair, sizing, buffer removal and area recovery leave them alone. The flip-flops can't be marked so, because the tree builder must connect their clock pins. All spares are fixed in place (FIXED in the DEF), so no placer moves them, and every stage after the spare step compares each spare's cell and place with the spare step's list and fails on any change.

A metal-only change
-------------------

Release 1.2 is the first change made on the spares, at the top, by the metal-only flow that its tag ``v1.2`` builds. The new RTL is synthesized; its netlist is matched against the routed netlist of release 1.1, net by net, with proofs where names differ (``flow/eco_logic.py``). The added registers' fan-in becomes a patch, and each existing register whose next state changes is mended at one gate pin of the routed netlist (``eco/rectify.txt``, each mend proved). The patch is mapped onto the spare kinds alone, with each kind's area weighted by its scarcity in the clusters nearest the patch, and placed: the mends first, on the nearest spare of their kind to the gate they feed, then the new registers on the nearest ``clk`` flops, then the gates from the outputs back, then exchanges that shorten the nets. A spare ``BUFx2`` of the driver's cluster takes the far loads of a one-unit driver. The result is the committed spare map ``eco/spare_map.txt``, which ``flow/eco_patch.py`` proves, register by register, to turn the routed netlist into the new one. The map is applied to release 1.1's routed database; only the touched nets are routed, on M2 and M3, with every other net held as special wiring, and their wiring is spliced into the layout, so every other net keeps its wiring to the shape.

The sign-off's ``frozen`` check compares the change with release 1.1's routed top. Its ``layers`` are the layers that the change must leave as they are (M8, M9, V7 and V8, the power mesh's), and ``base_layers``, ``placement`` and ``clock_tree`` hold every cell, fill and tap, and the tree.

Release 1.2 found a limit of this spare plan (design review DR-32): a one-unit spare drives about 18 um of routed wire and a two-unit one about 40 um within 80 ps at SS, against a cluster pitch of 22 to 25 um in the north block. A change whose registers need four clusters and whose decodes must reach each of them needs a two-unit buffer per cluster and decode, which the clusters don't hold. A spare plan for such changes needs a pitch of about 12 um near the register block, or several buffers of two units or more in each cluster.

Release 1.2.1 makes the same change on all layers of release 1.1's routed top, by ``flow/eco.mk``, and keeps every cell of release 1.1 where it is. Every mend is an expression over release 1.1's nets, and the mend of read data bit 12 joins the select term of its data gate (``_15057_``, pins ``B1`` and ``B2``) instead of the channels' ``cfg_rdata[12]`` path, on which the port budget leaves no room (design review DR-27). The patch is mapped onto a list of ordinary library kinds into new cells (``flow/eco_cells.py``), and the eight new registers take spare ``clk`` flops, which are already sinks of the tree and links of the scan chains, each the nearest free one to the fixed ends of its logic. The result is the committed cell map ``eco/cell_map.txt``, which ``flow/eco_patch.py`` proves as it proved the spare map. The layout stage (``flow/eco_place.tcl``) applies the map to release 1.1's routed database and starts each new cell at the mean of the pins that it joins, each pin weighted by how little setup slack its path had in release 1.1. Slew, setup and hold are then repaired with every start cell and every untouched net held, so only new cells are sized and only touched nets buffered. The new cells are legalized with every start cell locked, after fill has been taken out round them, and fill that no new cell overlaps is put back as it was. The touched nets are routed alone, as in release 1.2, and where the held wiring shuts in a new cell's pin or stands too close to the new wiring, those held nets are released and routed again with them (``flow/eco_route.tcl``). The ``frozen`` check keeps placement, clock tree, ports, pins, pin order and outline, and excepts only the fill that gave way.

Spare plan for a new base
-------------------------

The spare plan below is sized to carry a change like release 1.2's in the metal alone, by the estimates below. Release 1.2.1 made that change on all layers and added no spare. Release 1.3, which places both levels anew, builds the plan, and the flow's settings, its spare step and the floorplan check hold it, as *Spare plan as built* gives.

The plan rests on the length of routed wire that a spare can drive within the specification's 80 ps transition limit at SS. The kit's SS Liberty, at 40 ps of input transition, gives 80 ps at 4.8 to 5.2 fF for the one-unit gates (``INVx1``, ``NAND2x1``, ``NOR2x1``, ``AO22x1``, ``XOR2x1``), 10.4 to 10.6 fF for the two-unit cells (``INVx2``, ``BUFx2``, ``OA22x2``), 20.0 fF for ``BUFx4`` and 31.1 fF for ``BUFx6f``. The change's routed nets on top flow run 53 carry 0.19 fF per um of M2 and M3 (59 nets of 10 um or more, by the flow's extraction), taken as 0.20. Less 1.5 fF of input pins, a one-unit gate reaches 16 to 19 um and a two-unit cell 44 to 46 um, and the plan keeps the 18 and 40 um of design review DR-32. The same nets bear these out at their far ends: an ``INVx1`` reads 77 ps over 23.0 um and 112 ps over 31.7 um, a ``NAND2x1`` 97 ps over 26.6 um, a ``BUFx2`` 62 ps over 28.0 um and 86 ps over 48.4 um. By load alone ``BUFx4`` would reach 92 um and ``BUFx6f`` 148 um, but on M2 and M3 the wire's own resistance adds to the far end. ``BUFx4`` is therefore taken at 60 um, where 12.0 fF of wire and 1.5 fF of pins give 57.5 ps at its output and leave 22 ps for the wire, which added about 10 ps over the 65.9 um net of a ``BUFx4f`` on run 53. ``BUFx6f`` is not used, because it has twice the input load (1.12 against 0.51 fF) and its reach on these layers was not derived.

Three rules set the pitch near the register block:

- A one-unit gate must reach the far end of a neighbouring cluster, so the pitch plus the cluster's extent must stay within 18 um.
- A change's register group of eight bits takes four clusters in a square, with a channel's status and enable bits in one cluster, so a term of one channel stays in one cluster and only the shared decodes reach all four.
- Each shared decode is tapped by one ``BUFx4`` beside its driver, whose net crosses the square (two pitches across, one up and the extent) and one more pitch when the buffer stands outside it, within 60 um.

The present north block, at 22.4 by 24.9 um with clusters 8.9 um long, fails the first rule at 31.3 um and the third at 78.6 um. Over the register block the plan halves the pitch to 11.2 um across and 12.6 um up, in a field of 6 by 4 clusters from x 90.9 to 158.2 um (three columns of the present grid) over the north block's full height. A field cluster stands in two adjacent rows, with its flops and tie cells in one and its gates and buffers in the other, and is 5.13 um long. This gives 11.2 + 5.1 = 16.3 um across and 12.6 + 5.1 = 17.7 um up for the first rule, and 11.2 + 12.6 + 11.2 + 5.1 = 40.1 um for a decode whose buffer stands inside the square, or 52.7 um from a pitch away, for the third. The weakest one-unit gates (``NAND2x1`` and ``XOR2x1``, 16 um by the same estimate) meet the first rule across but fall 1.4 um short up and down. The field holds the registers (``u_regs`` at x 112 to 120 um and y 348 to 354 um on top flow run 52), the decodes behind them, the AHB-Lite slave, the bridge and its read multiplexer, the arbiters and 82% of the engine's registers. By the grid no point of the field lies farther than 11.9 um from a cluster's centre, and no register of ``u_regs`` farther than 11.7 um. The rest of the north block keeps the present grid with 10 clusters (west of x 68.5 um cells fill under 1% of the area), and the west strip and the east channel keep one cluster beside each partition. The field's clusters are named ``f00`` to ``f23`` row by row from the south-west, and the rest of the north block's ``n00`` to ``n09``.

The partition keeps its 17.0 um grid, and each cluster's ``BUFx2`` gives way to two ``BUFx4``, so that a decode from inside a square of four clusters reaches all of them (17.0 + 17.0 + 17.0 + 8.2 = 59.2 um, at the limit). The partition doesn't meet the first rule (17.0 + 8.2 = 25.2 um), so a one-unit output that leaves its cluster takes a cell of two or four units, as the mapping does now with ``BUFx2``. Every cell stays in the kit's RVT library. An LVT ``BUFx4`` would carry 25.0 fF against 20.0, which the distances above don't need.

.. list-table::
   :header-rows: 1

   * - cell
     - drive
     - Vt
     - field cluster
     - other north-block cluster
     - west strip and east channel cluster
     - partition cluster
     - area (um2)
   * - ``SDFHx1``
     - x1
     - RVT
     - 3 (2 on ``clk``, 1 on ``hclk``)
     - 3 (2 on ``clk``, 1 on ``hclk``)
     - 0
     - 2 (``clk``)
     - 0.3645
   * - ``NAND2x1``, ``NOR2x1``
     - x1
     - RVT
     - 2 each
     - 2 each
     - 2 each
     - 2 each
     - 0.0875
   * - ``INVx1``
     - x1
     - RVT
     - 2
     - 2
     - 2
     - 2
     - 0.0437
   * - ``INVx2``
     - x2
     - RVT
     - 1
     - 1
     - 1
     - 1
     - 0.0583
   * - ``AO22x1``
     - x1
     - RVT
     - 1
     - 1
     - 1
     - 1
     - 0.1312
   * - ``OA22x2``
     - x2
     - RVT
     - 1
     - 1
     - 1
     - 1
     - 0.1458
   * - ``XOR2x1``, ``XNOR2x1``
     - x1
     - RVT
     - 1 each
     - 1 each
     - 1 each
     - 1 each
     - 0.1750
   * - ``BUFx2``
     - x2
     - RVT
     - 0
     - 1
     - 1
     - 0
     - 0.0729
   * - ``BUFx4``
     - x4
     - RVT
     - 2
     - 0
     - 0
     - 2
     - 0.1021
   * - ``TIEHIx1``, ``TIELOx1``
     - x1
     - RVT
     - 1 each
     - 1 each
     - 1 each
     - 1 each
     - 0.0437
   * - cells in a cluster
     -
     -
     - 18
     - 17
     - 14
     - 17
     -
   * - cluster area (um2) and extent (um)
     -
     -
     - 2.51, 5.13 by 0.54
     - 2.38, 8.91
     - 1.28, 4.86
     - 2.14, 8.15
     -
   * - clusters, cells and area (um2)
     -
     -
     - 24, 432, 60.2
     - 10, 170, 23.8
     - 8, 112, 10.3
     - 32, 544, 68.6
     -

Areas are the LEF's cell sizes, and each buffer's extent includes its free site on each side. The top carries 714 spare cells and 94.2 um2, against 384 cells and 48.3 um2 in the present plan, which is 3.2% of the 22,102 cells and 2.8% of the 3,343 um2 of cell area of top flow run 52. The partition carries 544 cells and 68.6 um2 against 512 and 64.4 um2, so each of its four copies gains 32 cells and 4.2 um2. The field adds 36 ``clk`` and 18 ``hclk`` flops to the top's clock tree and chains, and the ``hclk`` chain grows from 129 flops to 147. Added to the routed layouts, the floorplan check would read the partition's utilization as 0.521 (0.514 without spares) as on partition flow run 51, 0.05 points higher but still within 0.02 of the 52% target, and the top's as 0.678 (0.677 without spares) against 0.677 on top flow run 52. The north block's free sites (its filler on run 52) fall from 5,545 um2 to 5,499 um2. In the field, where cells, taps and spares fill 62.0% on run 52, they fall from 1,244 um2 to 1,198 um2, and the field is 63.4% filled.

On this plan release 1.2's change would have been placed as follows, with the cells' places of top flow run 52:

- The eight registers take the ``clk`` flops of the square ``f14``, ``f15``, ``f20`` and ``f21`` (centres at x 119.0 and 130.2 um, y 347.2 and 359.8 um), east of ``u_regs``, with one channel's two bits in each cluster.
- The six decodes (the top select ``_04339_``, the read selects ``_04344_`` and ``_04349_``, the write strobes ``_08068_`` and ``_08070_``, and the reset term ``_06646_``) each feed one ``BUFx4`` of ``f08``, ``f13``, ``f14`` or ``f20``, 2.4 to 14.6 um from their drivers, and each buffer's net crosses the square in 40.1 to 52.7 um. A decode of release 1.1 therefore gains one input and under 20 um of wire, where release 1.2 added about 100 um to five of them.
- Each bit's read value is formed in its own cluster from the read selects and the top select, and a ``BUFx4`` of that cluster or the next carries it to a mend cluster beside the read multiplexer (``f09``, ``f10``, ``f11`` and ``f17``) over 17.7 to 52.7 um. The mends stand 4.5 to 9.7 um from the gates they feed. The mend of bit 12 stands 6.2 um from ``_15056_``, against the 14 um to ``n05`` in release 1.2, and the mends of bit 8 and of the interrupt level stand in ``f15`` and ``f14``, 6.2 and 8.1 um from theirs.
- The change takes 10 of the field's 48 ``BUFx4``, and the gates of each channel's pair lie in its cluster and the neighbouring ones, within a one-unit gate's reach.

The wire capacitance and the slews quoted above were measured on top flow run 53 with the flow's timer and extraction at SS, and the places, the free area and the utilizations come from top flow run 52 and partition flow run 51. The reach figures, the pitch and the placement of release 1.2's change are hand estimates from the cluster centres. The mapping was not run on this plan and the change was not timed. Neither the setup of the mended read data bit 12 nor the top's side of the ``cfg_rdata`` budget (design review DR-27) was derived for it. The shorter wire to the mend saves part of the 70 ps that release 1.2's mend took, and only a timed layout can show whether the budget is then met.

Spare plan as built
-------------------

The flow builds this plan at both levels. The figures below come from the layouts that ``make final-top`` built at commit 61a1c2e with the 30 um east channel, and from a top built the same way with ``east_channel`` at 24 um and the top's outline to match in a local copy of the settings.

The field is placed from the north block's north-east corner. Its east edge stands 22.4 um (``spare_field_anchor``) in from the north block's east edge, which is the core's, and its rows are counted down from the north edge, so the field moves with the east channel. The register block moves less than the channel narrows and stays inside the field. The rest of the north block is split into four columns west of the field and one east of it, on two rows, with ``n00`` to ``n04`` on the south row.

.. list-table::
   :header-rows: 1

   * - east channel (um)
     - field (x, um)
     - rest of the north block, pitch across (um)
     - ``u_regs`` on the placed top (x, um)
     - farthest register of ``u_regs`` from a field cluster (um)
     - engine's registers in the field
   * - 30.240
     - 91.0 to 158.2
     - 22.4
     - 109.6 to 118.6
     - 8.1
     - 1,857 of 2,274 (82%)
   * - 24.192
     - 84.9 to 152.1
     - 20.9
     - 107.3 to 115.6
     - 6.6
     - 1,853 of 2,274 (81%)

The layout differs from the plan in four points:

- The field's clusters stand on whole rows, 12.42, 12.69 and 12.69 um apart from the south.
- A cluster's cells step past a tap in their row, so a tap may stand inside a cluster and lengthen it by 0.108 um. Kept whole between the tap columns, which stand 20 to 25 um apart, field clusters moved up to 2.7 um across and broke the first rule.
- Field clusters may stand on the soft blockage over the mouth of the east channel, which covers the field's south-east corner, and ``f04`` and ``f05`` stand on it at both widths. Kept off it, they moved 8.8 and 7.1 um and broke the first rule. Every other cluster keeps off the mouth.
- In the partition two of the 21 squares of four clusters exceed the 60 um of a ``BUFx4``. The square of ``c03``, ``c04``, ``c11`` and ``c12`` reads 63.3 um, because ``c03`` and ``c04`` give way to the tap file's halo and hold band. The square of ``c10``, ``c11``, ``c18`` and ``c19`` reads 60.3 um, because taps stand inside ``c18`` and ``c19`` and the first flop of ``c11`` steps past a tap, which moves the cluster 0.9 um east.

These clusters stand more than 0.8 um from their places on the grid, measured at the centre of their cells' outline at the 30 um channel:

.. list-table::
   :header-rows: 1

   * - level
     - cluster
     - moved (um)
     - by
   * - ``creq_chan``
     - ``c00``, ``c08``
     - 6.4, 3.8
     - the history file's halo and hold band
   * - ``creq_chan``
     - ``c03``, ``c04``
     - 1.3, 2.6
     - the tap file's halo and hold band
   * - ``creq_chan``
     - ``c23``, ``c31``, ``c15``
     - 5.7, 5.7, 0.8
     - the sine table's halo and hold band
   * - ``creq_chan``
     - ``c11``
     - 0.9
     - a tap at its west end
   * - ``creq_top``
     - ``n09``
     - 10.6
     - ``mem_locked``, which covers its place
   * - ``creq_top``
     - ``n00``, ``n05``
     - 3.5
     - ``mem_means``'s halo and hold band
   * - ``creq_top``
     - ``n04``
     - 1.9
     - the mouth of the east channel
   * - ``creq_top``
     - ``n07``
     - 1.5
     - a tap at its west end

The floorplan check holds the plan on the placed and the routed layouts. It finds every cluster of its kind with its cells and ties, a field cluster in two adjacent rows with its flops and ties in one of them, and every other cluster in one row. Every field cluster must stand within half a pitch of its place on the grid. The first rule is measured from every one-unit cell of a field cluster (its gates and flops of drive x1) to the farthest cell of each neighbour, between cell centres, against 18 um. The third rule is measured over every square of four field clusters, with the buffer one 12.6 um pitch outside the square, against 60 um. Every register must lie within 17 um of a cluster at the top and 14 um in the partition, and every register in the field within 11.9 um of a field cluster. The partition's squares are reported and not judged, since the plan sets them at the limit.

.. list-table::
   :header-rows: 1

   * - figure
     - ``creq_chan``
     - ``creq_top``, 30 um channel
     - ``creq_top``, 24 um channel
   * - spare cells
     - 544 in 32 clusters
     - 714 in 42 clusters
     - 714 in 42 clusters
   * - utilization placed, without spares
     - 0.505, 0.497
     - 0.673, 0.672
     - 0.697, 0.696
   * - utilization routed, without spares
     - 0.518, 0.510
     - 0.678, 0.676
     - 0.702, 0.700
   * - farthest register from a cluster (um)
     - 11.9
     - 13.9
     - 13.5
   * - farthest register in the field from a field cluster (um)
     -
     - 8.3
     - 8.5
   * - one-unit cell to a neighbour's far end (um)
     -
     - 17.98
     - 17.33
   * - ``BUFx4`` net across a square (um)
     - 63.3, 2 of 21 squares over 60
     - 53.9
     - 53.4
   * - routed top by the flow's timer
     -
     - setup +15.7 ps, hold +9.2 ps at FF, no slew miss, no overflow or DRC marker
     - setup +7.0 ps, hold +8.4 ps at FF, 2 slew misses, no overflow or DRC marker

Note that the first rule holds by 0.02 um at the 30 um channel, between a flop of ``f09`` and the far gate of ``f15`` over the 12.69 um row gap. No sign-off run was made on these layouts. The 24 um top was not checked beyond the floorplan check and the flow's own figures, and its two slew misses were not traced.

Recovery in release 1.3
=======================

Release 1.3 places and routes both levels anew with release 1.2.1's function, to give back the area and power that closure spent. The figures of release 1.2.1 below come from its release run (sign-off on the workload at 941 ps, corner TT) and from ``make cell-account`` on its routed layouts.

Where the power is
------------------

.. list-table::
   :header-rows: 1

   * - mW
     - partition
     - top
   * - total (``power_mw``)
     - 15.157
     - 74.011
   * - memories and partitions (``macro_power_mw``)
     - 10.265
     - 71.599
   * - logic (total less macro)
     - 4.892
     - 2.412
   * - of it clock, sequential, combinational
     - 0.951, 1.612, 2.330
     - 0.867, 1.075, 0.470
   * - internal and switching power of the level's own instances, memories included
     - 7.395, 1.796
     - 7.384, 0.636
   * - leakage (``leakage_power_mw``)
     - 0.467
     - 0.361
   * - of it the memories
     - 0.387
     - 0.258
   * - of it SLVT cells
     - 0.071
     - 0.095

The top's macro figure counts each partition with the partition's own total and each memory with its library power and the limits' stated figure. The memories' leakage is 83% of the partition's and 71% of the top's, and no layout measure changes it. The partition's cells leak 80 uW in all, so even with no cell leakage at all the partition's leakage falls by 17%, not by the 25% asked. The target is taken on the cells' own leakage instead, and the total is recorded beside it.

In the partition the buffers of the placement's slew and load repair (3,913 cells) take 0.52 mW, the clock tree 0.95 mW and the 943 hold buffers 0.15 mW. At the top the link repeaters and the other repair take 0.20 mW and the port buffers 0.19 mW, and 91% of the cells' leakage sits in SLVT cells, most of them ``BUFx12f`` and ``BUFx6f`` repeaters.

Where the cells are
-------------------

.. list-table::
   :header-rows: 1

   * - role
     - partition
     - top
   * - synthesized logic and scan flops
     - 25,645
     - 12,621
   * - clock buffers and gates
     - 147
     - 224
   * - repeaters on ``cfg_`` and ``lck_``
     - 9
     - 4,206
   * - other slew, load and length repair
     - 4,698
     - 4,259
   * - hold buffers (of them on the samples)
     - 943 (262)
     - 149
   * - port buffers, tie cells and buffers behind ties
     - 350
     - 274
   * - release 1.2.1's change
     - 0
     - 51
   * - without spares
     - 31,792
     - 21,784
   * - spares
     - 512
     - 384

Three causes stand behind the large groups:

- The repair prices every signal wire at the kit's 32.3 ohm and 0.173 fF per um, while the router puts the link buses 27% on M3, 30% on M5 and 26% on M7, about 1.5 times less RC. It buffers them with the smallest buffers first: 1,243 ``BUFx2`` and 1,083 ``BUFx3`` among the 4,206 repeaters, 23 to 32 um apart.
- A scan flop drives its loads through a buffer, because the flow's ``dont_use`` barred every ``SDF*`` cell and with it ``SDFHx2`` to ``SDFHx4``. Of the partition's 3,913 slew and load buffers 3,676 come from the one repair after placement.
- Hold is repaired on placement estimates that read it about 20 ps worse at FF than the extracted layout, with ``BUFx2`` and ``BUFx4`` (11.5 and 16.0 ps at FF), because ``*xp*`` in ``dont_use`` also barred the kit's delay cells ``HB1xp67`` to ``HB4xp67``. The 41 sample inputs take 2 to 8 buffers each, and their loads keep 20 to 34 ps of hold slack. The partition's ECO stage on extracted wires then added 727 cells to mend what the placement's figures had missed.

Measures
--------

Each measure is a flow setting or stage, judged on the flow's own figures and then by sign-off. Run numbers are those of the run table.

.. list-table::
   :header-rows: 1

   * - measure
     - expected from the tables
     - trial
     - result
   * - scan flops may take ``SDFHx2`` to ``SDFHx4``; every ``dont_use`` entry has its reason in the settings
     - fewer slew buffers behind flops, fewer late mends
     - partition run 62
     - the partition's ECO stage adds no cell (727 before); partition 30,908 cells without spares
   * - ``HB1xp67`` to ``HB4xp67`` freed for hold repair alone, and the tree's hold repair 15 ps short of the margin
     - about half the hold buffers, the rest closed on global routes and extracted wires
     - runs 62 and 63; HB3 and HB4 alone in runs 66 and 67
     - sample hold buffers 93 to 103 a copy; with HB3 and HB4 alone the sample inputs kept 6.1 ps of setup and the top's symbol outputs went 4.9 ps over their budget, so all four stay free
   * - flavours swapped back on the routed layout (new stage ``recover``) wherever every path through the cell keeps 20 ps of setup at SS, and restored beside any new slew miss
     - most of the SLVT cells' leakage
     - every run from 62
     - SLVT share 3.3% in the partition and 1.3% at the top (15.9% and 15.6% before); the cells' own leakage 28.7 and 13.0 uW (80.4 and 103.5)
   * - the top's repeaters from ``BUFx4`` up
     - about half the link repeaters, since ``BUFx4`` carries twice a ``BUFx2``'s wire within 80 ps
     - top runs 65 and 76
     - 3,209 and 3,217 link repeaters (4,206), 2,415 and 2,502 other repair cells (3,775)
   * - the east channel at 23.76 um
     - 2,296 um2 of die
     - global route of top runs 64 and 65
     - no overflow, tightest 118% of the detailed router's room at one spot in the channel; top die 64,593.4 um2
   * - wires priced by the link buses' routed layers (23.3 ohm, 0.162 fF per um) at the top
     - about a fifth fewer link repeaters
     - top run 64, not kept
     - the repair on global routes then found 562 slew misses and 202 long wires at its 25% margin and added 2,503 cells
   * - the spare plan of *Spare plan for a new base*
     - 714 spares at the top, 544 in the partition
     - runs 66 to 76
     - built as *Spare plan as built* says
   * - a budget view at FF, each budgeted input's hold constraints raised by its hold slack in the partition
     - the top's side of every path held to its hold budget
     - top runs 69 to 71
     - ``lck_boost`` and ``rst_n`` into ``u_chan0`` went from 32.6 and 26.2 ps to within their 40 ps budget, where closing the top's hold 24 ps past zero (run 70) took 1,408 hold buffers and still left two groups short
   * - the top's own ``clk`` chain output held 60 ps tighter in the layout
     - flat timing at the top's scan output, which counts the port from the mean arrival of every register
     - top runs 71 and 76
     - flat setup from -29.0 to +16.9 ps, and the repair on global routes added 645 link repeaters instead of 1,636

The earlier attempts on the buses differ from these in what they forced. Top runs 23 to 29 held the buses to M7, or to M6 and M7 in the channel, which shorted where repeater pins climb, and placed ``BUFx12f`` every 100 um, which left 389 to 598 slew misses. Run 45 took the repeater chains out before global routing and repaired them on global routes, which gave more cells and put ``cfg_rdata`` over its budget. Release 1.3 forces no layer and no spacing: the repair after placement still plans the repeaters, from ``BUFx4`` up and at the kit's prices, the routes decide the layers, and the repair on global routes mends what they leave. Run 64 priced the repair after placement by the routed layers instead, and the repair on global routes then added 2,503 cells. The link repeaters are therefore not planned from global routes alone, as the recovery order asked.

Results
-------

Release 1.3's layouts (partition and top flow run 76) give SIGNOFF PASS at both levels and pass every project check. Against release 1.2.1 the partition has 30,949 cells without spares (31,792) and 99 hold buffers on the samples of each copy (262), and the top 19,680 (21,784) on a die of 64,593.4 um2 (66,979.8). Logic power on the workload is 4.751 mW in the partition (4.892) and 2.542 mW at the top (2.412), and leakage 0.415 mW (0.467) and 0.271 mW (0.361). The top's cells, both levels' logic power and the partition's leakage miss their recovery targets, and each stands as a project row in ``signoff/pending`` with its cause. The larger scan flops that remove the late mends draw 0.157 mW more sequential power in the partition, and at the top, with the spare field's 54 flip-flops, 0.187 mW more, which outweighs what the fewer buffers save. Barring ``SDFHx3`` and ``SDFHx4`` again (partition run 77) gave 4.717 mW with too little setup margin to keep. The run record *Release 1.3: area and power recovery* gives the tables.

Power recovery in release 1.4
=============================

Release 1.4 keeps release 1.3's outlines, pins, bumps, clock arrivals and spare plan, and gives logic power (``power_mw`` less ``macro_power_mw``, on the workload at 941 ps and TT) its further attempts. The targets are 4.647 mW in the partition and 2.291 mW at the top, 5% below release 1.2.1. The figures below are the sign-off's per-instance power of release 1.3's layouts, summed by ``make power-account`` (``scripts/power_account.py``) by the roles of ``make cell-account``, with the activity of the same run.

Where the logic power goes
--------------------------

.. list-table::
   :header-rows: 1

   * - uW (share of logic)
     - partition
     - top
   * - clock tree buffers and gates
     - 892 (18.8%)
     - 939 (37.0%)
   * - clock pins of the registers
     - 1,369 (28.8%)
     - 1,245 (49.0%)
   * - registers, the rest
     - 400 (8.4%)
     - 18 (0.7%)
   * - synthesized logic
     - 1,513 (31.8%)
     - 52 (2.0%)
   * - slew, load and length repair
     - 488 (10.3%)
     - 64 (2.5%)
   * - repeaters and hold buffers
     - 67 (1.4%)
     - 56 (2.2%)
   * - port buffers
     - 22 (0.5%)
     - 168 (6.6%)
   * - logic
     - 4,751
     - 2,542

The clock pins' figures come from the Liberty tables of each register's clock pin at the pin's activity, which the power table holds only within each instance's internal power. Scan flops by drive draw, in the partition, 809 uW in 1,178 ``SDFHx1``, 624 uW in 864 ``SDFHx2`` and 249 uW in 234 ``SDFHx4``, and at the top 464, 364 and 320 uW in 890, 1,024 and 781. An ``SDFHx4``'s clock pin has 0.63 fF and takes 60% more energy an edge than those of ``SDFHx1`` to ``SDFHx3`` (0.47 fF).

The partition's four clock gates are open on 27 to 33% of the cycles and hold 1,906 of its 2,351 registers. Its 441 ungated registers draw 603 uW, and the largest of them hold their data on nearly every cycle: ``u_nco.centre`` 48.7 uW, ``u_regs.cfg_rdata`` 48.3, ``u_loop_filter.adjust_held`` 41.1, ``u_regs.write_data`` 40.1. At the top the nine clock gates are open on 0 to 0.5% of the cycles, and the 1,006 registers on the free clock draw 1,256 uW while their data holds on over 99% of the edges: ``u_engine.centre`` 190 uW, ``lck_ll`` and ``lck_ul`` 91.5 and 90.3, ``mean_in`` 84.9, ``u_bridge.wdata`` and ``core_rdata`` 43.9 and 43.2, each ``cfg_wdata`` of the four arbiters about 42. The spare flip-flops draw 82.8 uW in the partition and 98.1 uW at the top, with 37.0 and 50.7 uW in tree buffers that reach only them; they stay on the running clock, since taking them off would stop or shorten the scan chains (DR-41).

Measures
--------

.. list-table::
   :header-rows: 1

   * - measure
     - expected from the tables
     - trial
   * - sizing on the routed layout (stage ``recover``, after the flavour swaps) in the partition: registers first, then logic cells, go down in drive where every path through them keeps 30 ps of setup at SS before the new route (20 ps after it) and the hold margin with a 4 ps guard at FF; the kit's thinnest drives may be chosen, each timed on its own extracted wire; nets beside paths under 20 ps of setup or within 4 ps of the hold margin keep their wires; the nets of every sized cell are routed again, extracted and timed, and a driver whose edge passes the slew margin there takes a faster flavour of its size
     - ``SDFHx4`` down to ``SDFHx2`` saves about 0.34 uW a register (80 uW), logic and repair cells a tenth of their 2.0 mW
     - partition, trials A and B
   * - sizing of the top's registers by the same rule
     - about 60 uW, since repeaters and repair cells draw under 5% of the top's logic power
     - top, trials A and B; not kept (run 82)
   * - the partition's cells held to 50.5% utilization without spares during sizing
     - keeps the outline's 52% within 0.02 with and without spares
     - trial A
   * - the top's signal pins placed where release 1.3's abstract has them, since the pin placer follows the netlist
     - pins, shapes and layers equal to release 1.3's; the gated top's north pins had moved by up to 10 um (trial B)
     - top, trial C
   * - the mean ``clk`` arrival at the top's registers brought back to release 1.3's reference arrival (493.3 ps at SS, 259.1 ps at FF) on global routes, before the repair there, and again on the routed layout, by flavour steps of the delay buffers at the root of the register tree and the two levels below it, which keep their wires; ``hclk`` likewise in trial C
     - the chip's tree stays balanced against the same insertion delay; a new top on new partition views read ``clk`` +11.3, +6.0 and +3.8 ps at SS, TT and FF (trial A), and the gated top +12.9, +8.2 and +5.9 ps with ``hclk`` +12.7 to +7.4 ps (trial B)
     - top, trials C and D, runs 82 to 84
   * - at the top, the flavour swap-back holds the slew margin at every load of a cell's nets, not only at its output
     - no repeater input over 80 ps at sign-off
     - run 84
   * - clock gates on the top's registers that hold their data (an RTL change of the top alone, read against the requirements and the plan, DR-44)
     - most of the 1.1 mW that the top's free registers spend at their clock pins on edges whose data holds, less the gates and the new branches of the tree
     - top, trial B

Partition run 77 barred ``SDFHx3`` and ``SDFHx4`` from every repair, so the placement's repair met the same paths with buffers and smaller margins, and the flow's setup margin fell to +3.6 ps for 4.717 mW. Sizing after routing leaves the repairs as they are and takes a register down only where its paths keep 30 ps, so no path under 20 ps is touched and the layout's margins stay. Its gain in the partition is bounded by the outline: cells may lose only about 84 um2 before the utilization without spares falls under 50.5%, so registers, whose clock pins switch on every edge, go first.

Results
-------

Release 1.4's layouts (partition flow run 79, top flow run 84) give logic power on the workload of 4.629 mW in the partition and 1.495 mW at the top, both under their targets, with the cells' leakage at 28.2 and 12.7 uW (28.7 and 13.0 on release 1.3), 30,949 and 19,460 cells without spares, and setup and hold at sign-off of +14.7 and +5.4 ps in the partition and +26.1 and +7.1 ps at the top. The partition's outline, pins and ``clk`` arrival (within 0.4 ps) and the top's pins, bumps and ``clk`` arrival (within 0.8 ps) are release 1.3's; ``hclk`` reaches the top's registers 11.9, 8.2 and 6.7 ps later at SS, TT and FF. The top's side of ``sym_i`` takes 575.1 ps against its budget of 575 ps, so release 1.4 is not signed off. The run record *Release 1.4: power recovery* gives every trial.

Release 1.4.1 keeps release 1.4's partition and lays the top out again (run record *After release 1.4: the top's port budgets*). The partition's budget view gives each budget at every load and clock edge, its inputs lowered by 36 ps of the trunk's spread between late and early arrival; the top's constraints are read again after each clock trim, so that the port delays count from the register nearest the new mean; the trim on global routes takes a clock buffer's size as well as its flavour and aims 3.0 ps (SS) and 1.2 ps (FF) late, so that the routed trim, which takes flavours only, has a step either way; the top's setup repair on global routes adds no buffers; and the trunk to the partitions follows the trim of the top's registers, so that the partitions keep the offset that the tree gave them. On top flow run 91 the top's side of every port is inside its budget (least 9.7 ps), flat timing gives +15.5 and +7.1 ps, and the top has 19,418 cells without spares, 1.348 mW of logic power and 10.7 uW of cells' leakage.

Release 1.5 lays both levels out again from the RTL with the two-mode phase detector and ``cfg_rdata``'s reset (run record *Release 1.5: carrier recovery from any phase*), with no change to the floorplan. The detector keeps the decision-directed datapath for adaptive lock and adds the magnitude rings beside it, so the partition grows by 484 synthesized cells and stays at 51.2% utilization (50.5% without spares); on run 93 the rings alone had left it at 48.5%. On the top the routed ``clk`` came out 6.5 ps (SS) and 3.3 ps (FF) earlier than its estimate, more than on either earlier layout, and stood early with no flavour step to slow it (run 95), so the trim on global routes now aims 6.5 and 3.4 ps late; on run 96 the routed ``clk`` is +1.5 and -1.8 ps from release 1.3's, within the drop-in's 2 ps.

Routing layers
==============

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - clock trunk
     - supply pins
   * - ``creq_chan``
     - M1 to M6 (the router starts at M2)
     - M5, M6
     - M6
   * - ``creq_top``
     - M1 to M7
     - M6, M7
     - M9

M8 and M9 carry power only. Since the partition stops at M6, the top routes over the column on M7 alone.

Power grid
==========

The partition's grid has rails on M1 and M2 along the rows and straps on M5 and M6, with its supply pins on M6. Each memory also gets M5 straps of its own at 1.08 um pitch over its M4 supply bars, joined to the M6 straps above, because a memory as narrow as the tap file (6.08 um) is otherwise crossed by a single core strap and its whole current passes one via stack (1.49% of drop on the first routed partition, 0.32% with the straps). The top's own rows get the same rails and straps. The top joins the partitions' M6 pins from M7 straps over the column and carries its mesh on M8 and M9.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - horizontal
     - rails on every row
     - 0.018
     - 0.27
   * - M5
     - vertical
     - straps
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - straps, partition supply pins
     - 0.288
     - 5.4
   * - M7
     - vertical
     - top straps, joins the partitions
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - top mesh
     - 2.0
     - 6.25
   * - M9
     - vertical
     - top mesh, bump connection
     - 2.0
     - 6.25

The vias between M6 and M7 and between M7 and M8 are placed at a cut pitch of 0.078 um, and those between M8 and M9 at 0.114 um, because the generator's default arrays break the deck's cut spacing. The kit's technology LEF gives M8 and M9 no resistance. The flow gives them the extraction rules' 8.45e-3 and 8.89e-3 kohm per um at the 0.04 um minimum width (0.338 and 0.356 ohm per square), in the Liberty's unit of resistance per um that its estimates take; the flow runs no drop analysis of its own. The sign-off's drop analysis sets its own resistance on every layer and reads M8 and M9 at 0.401 ohm per square, 13 to 19% above the extraction rules, so the IR figures below and the choice of the strap pitch include the mesh's own drop, at a pessimistic resistance (finding DR-19).

The mesh was first planned as 1.6 um straps every 25 um. The first routed top dropped 3.9% from the bumps with it, against its share of 2.0%. The grid generator takes straps of at most 2 um on M8 and M9, so the mesh became 2.0 um straps every 12.5 um, which read 1.63% on VDD and 2.00% on VSS in the first whole sign-off of the top. With the smaller partitions of the frozen outline, ``mem_locked`` in the north-east corner lies 30 um from the nearest VDD bump and read 2.02%, so the straps now come every 6.25 um. M8 and M9 carry no signals, so the denser mesh costs no routing.

The top is fed through the chip's bumps, one every 50 um for each rail, the two rails' grids offset by 25 um both ways: 28 VDD and 32 VSS bumps over the block, counting the pads that the die's edge cuts. For the IR check each bump is modelled as source points on the M9 straps under its 16 um pad. The M8 and M9 straps are sized against the power of the sustained workload. The split of the drop between the levels is derived under `IR drop`_.

Clock plan
==========

The partition's clock pin sits at the centre of its north edge. Its tree runs a trunk on M5 and M6 from the pin down to the leaf buffers. The SRAMs' clock pins stay on their gated branches and are taken by the tree builder as sinks of the register tree rather than a separate macro tree, so that the memories are clocked with the flip-flops around them (within 6 ps of the registers' mean on the routed partition). The clock tree stage fails if a memory lies more than 30 ps from that mean. The tree aims at 30 ps of skew, which the stage budget assumes.

The top's root sits in the north block, below the ``clk`` pin. Its trunk runs on M7 down over the column and on M6 in the 8 um channels, to each partition's clock pin and to the top's leaf buffers. The top's tree allows for each partition's insertion delay, taken from the routed partition's timing views at each corner, so that the top's registers and the partitions' registers see nearly the same mean arrival; the partitions' port budgets hold the offset that remains, since they are set from the routed levels (finding DR-18). ``hclk`` has a small tree of its own in the north block under the same layer rule. Its root buffer stands beside the ``hclk`` pin, so that the chip's driver sees a short wire, and its mean arrival at the top's registers is trimmed to release 1.3's reference arrival (128.0 ps at SS, 69.0 ps at FF) in the same way as ``clk``'s, by steps that leave its registers no more than 10 ps apart, or no further apart than the tree built them, so that the register nearest the mean, from which the AHB-Lite budgets count, stays at the mean.

Most of the top's ``clk`` registers hold their value on nearly every cycle, so they are clocked through the kit's integrated clock gate (``ICGx1_ASAP7_75t_R``, behind the ``clock_gate`` wrapper) and take an edge only in a cycle where they may load. Each gate's enable includes the synchronous reset of its registers, and its test enable is ``scan_en``, so every gated register shifts. The gates below are added to the nine of the engine's working registers, banks and sequencers.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - bits
     - enable
   * - ``u_engine.gen_centre[c].u_gate_centre``
     - ``centre[c]``
     - 4 by 32
     - reset, a retune of channel ``c`` or a host write of its centre word
   * - ``u_engine.gen_bank[c].u_gate_limit``
     - ``lck_ul[c]``, ``lck_ll[c]``
     - 4 by 32
     - reset, or ``refresh``, a flop set in the cycle after reset, a write-back, wake or sleep of bank ``c``, or a write of the engine's configuration
   * - ``u_engine.gen_input[c].u_gate_input``
     - ``mean_in[c]``, ``sat_in[c]``
     - 4 by 17
     - ``lck_valid[c]`` without ``lck_ack[c]``, the condition that sets ``valid_in[c]``
   * - ``u_engine.u_gate_config``
     - ``enable``, ``nstart``, ``nmin``, ``boost_shift``, ``boost_steps``
     - 46
     - reset or a write of the engine's configuration
   * - ``u_arbiter0`` to ``u_arbiter3``, ``u_gate_access``
     - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 4 by 43
     - reset or the start of a probe, engine or bridge access
   * - ``u_bridge.u_gate_request``
     - ``addr``, ``write``, ``wdata``
     - 47
     - the request taken in ``IDLE``
   * - ``u_bridge.u_gate_response``
     - ``core_err``, ``core_rdata``
     - 33
     - ``DECODE`` or ``WAIT_CHAN``
   * - ``u_regs.u_gate_status``
     - ``irq_status``
     - 16
     - reset, a write of ``IRQ_STATUS`` or any interrupt event
   * - ``u_regs.u_gate_enable``
     - ``irq_enable``
     - 16
     - reset or a write of ``IRQ_ENABLE``

The limits are computed from their bank and the channel enables, which are registers themselves, so they are reloaded only in the cycle after either may have changed. The response gate opens for the whole of ``WAIT_CHAN`` rather than on the channel acknowledge, because ``cfg_ack`` and ``cfg_err`` arrive at the end of the east channel's route and would have to meet the gate's earlier clock. The input gates take ``lck_valid`` from the same route, and its path to each gate's enable must be timed against the gate's clock pin, which lies ahead of the leaf flops by the insertion delay of the gated branch.

A clock net from a clock pin down to the inputs of the leaf buffers is a trunk net. The nets that the leaf buffers drive are leaf nets and may use any signal layer. The clock wiring report lists, for every clock at each level, the routed wire length on each layer for trunk nets and for leaf nets. It fails when a trunk net has wire below its layers (M5 in the partition, M6 at the top) beyond the via stacks and pin access at its buffers.

Long-life grade
===============

The block goes into outdoor radios qualified for 15 years of service, so the grade adds an aging derate and tighter limits to the kit. A build-time script reads the installed kit and writes graded copies of its Liberty views, and the grade's values for the flow and the constraints, into the build folder. It only tightens. A kit limit that is already tighter than the grade stops the script, and its comparison with the kit fails any graded view that is looser than the grade. Every value that it applies stands in one committed settings file. Synthesis, layout and sign-off all read the graded views, and the constraints of both levels carry the derates and the transition limits.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - reason
   * - late cell derate
     - 1.10
     - 5% OCV and 5% end-of-life aging
   * - early cell derate
     - 0.95
     - OCV
   * - net derates
     - 0.95 early, 1.05 late
     - OCV
   * - SRAM derates
     - 0.90 early, 1.15 late
     - typical view only (10%) and aging
   * - maximum transition, data nets
     - 80 ps
     -
   * - maximum transition, clock nets
     - 50 ps
     -
   * - clock trunk layers
     - M5 and M6 in the partition, M6 and M7 at the top
     -
   * - SLVT share
     - at most 25% of cells
     -

Flip-flops and clock buffers are RVT, and SLVT is kept for logic.

Budgets
=======

Partition outline
-----------------

The core is the scan netlist's area times the growth from placement to routing, plus taps and macros, over 0.52. Growth on ASAP7 ranges from 8 to 24%, the more the further timing is missed. The build takes the measured scan netlist and the growth measured on the first routed partition. The planned figures are these.

.. list-table::
   :header-rows: 1

   * - term
     - arithmetic
     - um2
   * - synthesized cells
     - planned
     - 4,500
   * - scan swap
     - about 3,500 flops x 0.073 (``SDFHx1`` for ``DFFHQNx1``)
     - 255
   * - scan netlist
     - 4,500 + 255
     - 4,755
   * - routed cells
     - 4,755 x 1.16
     - 5,516
   * - taps
     - 288 rows x 8 x 0.029
     - 67
   * - macros
     - 102.1 + 234.1 + 351.1
     - 687
   * - core
     - (5,516 + 67 + 687) / 0.52
     - 12,058
   * - core on the steps
     - 155.52 x 77.76
     - 12,093

The height is the square root of half the area, 77.6 um, rounded to 144 steps of 0.54 um, and the width is twice that on steps of 0.432 um. All of these are estimates until the first routed partition.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - ceiling in sign-off
   * - ``creq_chan``, each of four
     - 30,000
     - 60,000
   * - ``creq_top``, its own logic
     - 12,000
     - 24,000
   * - block
     - 132,000
     -

``N_TAPS`` is the sizing parameter. Cells are counted at the first synthesis and again after the first placement, and ``N_TAPS`` is set within 4 to 8 so that the placed partition comes nearest 30,000 cells. It is fixed before the outline is frozen. The first synthesis gave 29,571 cells with 6 taps, 27,399 with 5 and 25,451 with 4, about 2,060 cells a tap. The first placement at 6 taps held 34,292 cells, 1.16 times its synthesized count, which puts 5 taps at about 31,800 placed cells and 4 at about 29,500. ``N_TAPS`` is therefore 4.

The layout adds to the top far more than to a partition, because the top's nets are long: the routed top of whole sign-off run 5 has 21,104 cells against 12,628 synthesized, 2,896 below its ceiling. Of the added cells about 3,900 are repeaters on the link buses, 3,800 other slew and length repair, 310 hold buffers (150 of them on the partitions' sample inputs) and 300 port buffers; the run record *Port budgets, sign-off and release 1.0* gives the account by kind. Release 1.1's top (whole sign-off run 6) has 22,102 cells, 384 of them spare cells, 1,898 below its ceiling, and no hold buffer on the sample inputs, whose hold the partitions now repair.

Stage timing
------------

Setup is signed off at SS (0.63 V, 100 C). A stage between two RVT scan flip-flops has this much time for logic and wire.

.. list-table::
   :header-rows: 1

   * - term
     - ps
   * - period
     - 941
   * - setup uncertainty, 3% of the period
     - -28
   * - clock skew
     - -30
   * - clock to output of ``SDFHx1`` at SS with derates
     - -106
   * - setup of the capturing flop
     - -32
   * - logic and wire
     - 745, budgeted as 740

The FFE's products and sums are split into stages that fit 740 ps. An SRAM read takes 218 ps in the kit's typical view, or 251 ps under the 1.15 late derate (estimate). The stage after a read therefore has 941 - 28 - 30 - 251 - 32 = 600 ps for logic and wire, which holds the sine table's quadrant map and the path to the derotator's operand register. Hold has 8 ps of uncertainty. Hold inside a partition is closed with 6 ps of margin, because flat timing of the top reads it 4 to 6 ps worse than the partition alone.

Port budgets
------------

The partition's budgets count from its own mean clock arrival at its registers, and hold the top's side of each path together with the offset between the top's registers and the partition's. They were first derived from the top's budget outside the block, plus the top's path to the partition's edge, plus 30 ps of skew (column *first set* below). The samples and symbols pass no register of the top. The ``cfg_`` and ``lck_`` buses are registered in the north block, and the path to the farthest partition (``u_chan3``) was estimated at 190 ps down the east channel with repeaters (about 55 ps per 100 um at SS under the grade's derates). ``rst_n`` is registered at the top and routed like ``cfg_``. The routed levels did not hold these estimates (finding DR-18), and the budgets are now set from the two sides as measured, in five groups (column *set now*).

.. list-table::
   :header-rows: 1

   * - partition ports
     - outside the top
     - top path
     - skew
     - first set (ps)
     - set now (ps)
   * - ``smp_*`` in
     - 376 input delay
     - 30 port buffer and west strip
     - 30
     - 440
     - 475
   * - ``sym_*`` out
     - 424 output delay
     - 45 wire across the east channel (31.5 um) and port buffer
     - 30
     - 500
     - 560
   * - ``cfg_``, ``lck_``, ``rst_n`` in
     - 106 top register clock to output
     - 190 east channel
     - 30
     - 330
     - 630
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata`` out
     - 32 top register setup
     - 190 east channel
     - 30
     - 260
     - 735
   * - ``lck_valid``, ``lck_mean``, ``lck_sat`` out
     - 32 top register setup
     - 190 east channel
     - 30
     - 260
     - 580
   * - scan pins, functional mode
     - 100 at the top
     - 200 up the channels
     - 30
     - 330
     - 330
   * - every port, shift mode
     - 3,000
     - 330
     -
     - 3,350
     - 3,350

The partition keeps the rest of the cycle for its own side of each path. The minimum delays of the budgeted groups are their hold budgets, under `Hold budgets`_, and those of the scan pins are 0.

.. list-table::
   :header-rows: 1

   * - partition path
     - arithmetic
     - ps
   * - sample pin to input register, setup included
     - 941 - 28 - 475
     - 438
   * - output register to symbol pin, clock to output included
     - 941 - 28 - 560
     - 353
   * - ``cfg_``, ``lck_``, ``rst_n`` pin to register, setup included
     - 941 - 28 - 630
     - 283
   * - register to ``cfg_ack``, ``cfg_err``, ``cfg_rdata`` pin, clock to output included
     - 941 - 28 - 735
     - 178
   * - register to ``lck_valid``, ``lck_mean``, ``lck_sat`` pin, clock to output included
     - 941 - 28 - 580
     - 333

The top's budgets outside the block are 376 ps on the samples and 424 ps on the symbols in ``clk``, 2.0 ns each way on the AHB-Lite ports and ``irq`` in ``hclk``, and 3.0 ns each way on every port in the shift mode. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF, except the partition's ``scan_out`` ports, which carry 12 fF: the scan ports' buffers stand in the corner rows of the top's south edge, so a partition's scan-out drives up to 80 um of the top's wire along it (8.4 fF over 60 um from ``u_chan3``).

The routed top did not hold the first budgets (finding DR-18). Its side of the link paths reached 459 to 597 ps in and 640 to 683 ps out at SS (top flow run 32, counted from the top's own mean arrival): the estimate had left out the clock of the north block's registers, their run across the north block to the channel's mouth, the bridge's read multiplexer behind the output pins and the small repeaters that repair puts every 35 to 50 um. The samples and symbols carry the top's port buffer and, on the samples, the hold buffers that the 0 ps minimum input delay then called for (70 to 130 ps together, where 30 and 45 were planned), and their budgets count from the top's reference register, whose early and late arrivals differ by about 95 ps at SS under the grade's derates. The partitions register their link pins, and their own side took 172 to 240 ps on partition flow run 33.

The budgets are now set per group in one table of the partition's constraints (``port_budgets``), from the two sides as measured on the routed levels, each leaving both sides a margin where the figures allow it. ``cfg_rdata`` had none: the top's worst side (683 to 710 ps in flow runs 32 to 38, counted from the top's mean arrival, and 731 ps in run 42, counted from the partition's) and the partition's (232 ps) added to more than the 913 ps after uncertainty, on different bits, so its group's budget of 735 ps asks the partition to bring its side to 178 ps. The partition is laid out against the table. The top's placement, tree, route and ECO stages time each partition by a budget view, a copy of its SS view in which the arcs of each budgeted pin are shifted so that, read at a nominal clock edge, data edge and load and lengthened by the top's late cell derate, they give the partition's side at exactly its budget. The top's repair then aims at its own side of each budget rather than at the slack that the partition leaves. (Shifting the arcs by the partition's slack, as up to release 1.0, let the top's side of ``cfg_rdata`` reach 747 ps on top flow run 51, since that slack counts the partition's reference register early and its launching register late, which the view does not.) ``make check-port-budgets`` measures each level's side against the table, the top's from each partition's mean arrival as the top clocks it. On partition flow run 51 and top flow run 52:

.. list-table::
   :header-rows: 1

   * - group
     - budget (ps)
     - top's side, least margin
     - partition's side, least margin
   * - ``smp_*`` in
     - 475
     - 458.9 (``smp_i0``), 16.1
     - 428.0 (``smp_i0``), 9.7
   * - ``sym_*`` out
     - 575
     - 533.7 (``sym_i``), 41.3
     - 247.2 (``sym_q``), 90.6
   * - ``cfg_``, ``lck_``, ``rst_n`` in
     - 630
     - 523.8 (``lck_ul``), 106.2
     - 198.5 (``lck_ack``), 84.2
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata`` out
     - 735
     - 704.5 (``cfg_rdata``), 30.5
     - 166.9 (``cfg_rdata``), 10.9
   * - ``lck_valid``, ``lck_mean``, ``lck_sat`` out
     - 580
     - 456.3 (``lck_mean``), 123.7
     - 212.5 (``lck_valid``), 120.3

Hold budgets
------------

Each budgeted group also has a hold budget, counted from the partition's mean clock arrival at FF, that the top's side must reach. For an input it is the earliest arrival of the top's data at the pin. For an output it is the hold that the top's side gives: the partition's data may reach the pin as early as the budget's negative, after the partition's mean arrival, without a hold miss at the top, so a negative budget asks the partition to deliver no earlier than that much after its mean. The partition takes each hold budget as its minimum input or output delay and repairs hold against it, and the top repairs against the partition's FF view, so a path's hold is repaired at one level only when the hold budget lies at or below what the top's side gives without repair.

Up to release 1.0 every minimum delay was 0. At FF the top delivers the samples about 38 ps before the partition's mean arrival, through its port buffer alone, since the top's sample inputs count from the top's reference register and the partitions are clocked about 50 ps later at FF. The partition repaired its sample inputs against 0 and the top repaired the rest against the partition's view, each to its own 6 ps margin: on partition flow run 43 and top flow run 44 the partition's sample inputs held 22 hold buffers (three on ``smp_valid``, 118 ps at SS) and the top's 146 (one or two on 140 of the 164 sample pins), and the flat hold slack on ``ch3_smp_valid`` was 18.9 ps where 6 is asked. At the same time the top delivered the ``cfg_``, ``lck_`` and ``rst_n`` inputs 40 to 125 ps after the partition's mean, which the partition did not count, so its repair put 438 hold buffers on 111 of its 112 link inputs. The symbols, ``cfg_`` outputs and ``lck_`` outputs were repaired at the top alone (1, 0 and 4 buffers), the ``cfg_`` and ``lck_`` inputs at the partition alone.

The hold budgets are set at what the top's side gives without repair, measured on runs 43 and 44 by ``make check-port-budgets``, less a margin of 7 to 15 ps. The samples' hold is thus repaired in the partition alone, which knows the clock arrival of each input register, and the top keeps no hold buffer on them. With the samples' hold buffers out of the top's side, its setup side at SS falls by 25 to 50 ps, and the samples' setup budget moves from 525 to 475 ps to give the partition that time for its own hold buffers. The symbols' setup budget moves from 545 to 575 ps: the top repairs the symbol outputs' hold, and on top flow run 49 its side of ``sym_valid`` reached 561.8 ps, while the partition's side had over 100 ps to spare. The hold budget of the ``cfg_``, ``lck_`` and ``rst_n`` inputs, 40 ps, is 0.3 ps under the top's side of ``rst_n`` on run 44, but the tops laid out against the new budgets (runs 47 to 52) give that group 51 ps or more (``rst_n`` 51.2 ps on run 52), which the check holds them to.

.. list-table::
   :header-rows: 1

   * - group
     - top's side at FF without repair, runs 43 and 44 (ps)
     - hold budget (ps)
     - repaired by
   * - ``smp_*`` in
     - about -38 (-14.2 to -21.2 with the top's hold buffers)
     - -50
     - partition
   * - ``sym_*`` out
     - -7.1 with the top's one hold buffer
     - -15
     - top
   * - ``cfg_``, ``lck_``, ``rst_n`` in
     - 40.3 (``rst_n``) to 125.2 (``cfg_req``)
     - 40
     - partition
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata`` out
     - 38.0 (``cfg_rdata``) to 89.6
     - 25
     - top
   * - ``lck_valid``, ``lck_mean``, ``lck_sat`` out
     - 29.3 (``lck_mean``) to 71.1
     - 15
     - top

The partition's hold check at sign-off uses these minimum delays, and ``make check-port-budgets`` checks at FF that the top's side of every budgeted pin reaches its group's hold budget and that the partition holds with its inputs and outputs at the budget.

IR drop
-------

The static drop is at most 2.5% of the supply on each rail, and the drops of the two levels add. The limit is shared as follows, at the nominal 0.7 V.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - mV
     - fed at
   * - ``creq_chan``
     - 0.5%
     - 3.5
     - its M6 supply pins
   * - ``creq_top``
     - 2.0%
     - 14.0
     - the bumps on M9
   * - block
     - 2.5%
     - 17.5
     -

On ASAP7, with each rail's bumps 50 um apart and 1.6 W/mm2, one source point a bump reads 2.7% of drop and points on the straps under a 16 um pad read 1.3%. The partitions come to about 1.4 to 1.6 W/mm2 with their macros, clock and multipliers, so 2.0% at the top keeps a margin over the modelled pads. A partition's own drop has been about 0.2%, well inside 0.5%. The check counts 2.5 mW for each single-port macro and 1.5 mW for each 1R1W (estimates).

.. list-table::
   :header-rows: 1

   * - level
     - macros
     - macro power (mW)
   * - ``creq_chan``
     - one single-port, two 1R1W
     - 2.5 + 2 x 1.5 = 5.5
   * - ``creq_top``
     - two single-port
     - 2 x 2.5 = 5.0
   * - block
     - 14
     - 4 x 5.5 + 5.0 = 27.0

Latency
-------

Both latencies are counted in register stages, as the specification lists them under *Samples and pipeline* and *Phase loop timing*.

.. list-table::
   :header-rows: 1

   * - path
     - cycles
     - bound
     - spare
   * - sample path, sample pair in to symbol out (L)
     - 8
     - 13
     - 5
   * - phase loop, derotator input back to the applied phase (P)
     - 11
     - 13
     - 2

Where timing needs another stage, the sample path takes it. The phase loop runs through the sine table, so the table sits beside the derotator and the NCO, and the loop has no stage to spare for wire between them. The phase loop recovers a stage, if one is needed, by driving the table address from the accumulator's adder or by merging the limiter into the error stage.
