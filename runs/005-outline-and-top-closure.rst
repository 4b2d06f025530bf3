=========================================
Partition outline and the top's closure
=========================================

These runs follow the RTL changes for review findings DR-14 to DR-16 and the registered reset pin of the partition (commit c8a524c). Figures are the flow's at SS, with hold at SS and FF, unless they are marked as the sign-off command's.

**Partition outline.** The partition grew 18% from the scan netlist to routing in its first routed layout, against the 30% that the outline allowed, and routed at 47.3% against the specification's 52%. With 19% allowed, the core is 136.080 by 68.040 um (9,258.9 um2) and the die 138.672 by 72.360 um (10,034.3 um2). The routed partition reads 51.0%, and its whole sign-off run 6 gives SIGNOFF PASS:

.. code-block:: text

   figures: synth_cells=25483 die_area_um2=10034 core_area_um2=9258.9 cell_area_um2=3977.3
            power_mw=14.756 setup_slack_ns=0.038561 hold_slack_ns=0.007364
   SIGNOFF PASS creq_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_floorplan creq_chan (routed): PASS, utilization 0.510 of 9258.9 um2, aspect 2.000 to 1

**Channel mouth.** With the new partition the top routed with WNS -3.4 ps and 77 slew misses. Global routing rated the gcell at u_chan0's north-east corner, where all four buses turn from the east channel into the north block, at 119% of what detailed routing can fill. The misses were weak buffers on detoured wires there, and hold buffers for ``mem_locked``'s inputs that legalization had put 30 um from the macro's pins, each driving 30 to 50 um of wire. Global placement now leaves a 45 by 14 um corner of the north block clear, the route stage repairs slew at a 25% margin at the top, and it repairs slew and then setup again after hold repair.

**ECO.** Every ECO that moved or added cells near the mouth failed to route: the incremental detailed route still had 15 to 100 faults after 15 minutes, round after round, and was stopped. Taking up every wire and routing the whole top again after the repair reached 0 faults in 409 to 498 s, but the new wires detoured afresh, and the next round found 288 slew and 15 setup misses. The top's ECO therefore swaps the drivers of slew misses and the cells of failing setup paths to a faster flavour of the same size, which moves no cell and no wire, and grows what is left by one drive strength, with every other cell held and only its own nets routed again.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - DRC
     - slew misses
   * - 17
     - top on the new partition, stock route repair
     - -3.4
     - -3.8
     - 31.4 / 6.1
     - 0
     - 77
   * - 17 ECO
     - repair and incremental route, 3 rounds
     - stopped in round 2
     -
     -
     - 20 to 100
     -
   * - 18
     - clear corner at the mouth, slew margin 25%
     - +0.2
     - 0
     - 31.6 / 7.0
     - 0
     - 58
   * - 18 ECO
     - whole new route after each repair
     - stopped in round 2
     -
     -
     - 0 after round 1
     - 164 within the margin
   * - 19
     - slew repair after hold repair, then setup
     - +0.3
     - 0
     - 31.6 / 6.9
     - 0
     - 15
   * - 19 ECO
     - 10 cells to a faster flavour, 1 buffer grown
     - +0.3
     - 0
     - 31.6 / 6.9
     - 0
     - 0

**First whole sign-off of the top (run 19).** Setup +4.2 ps, hold +7.1 ps, crossings, DRC, LVS and 21 more checks passed; two checks failed:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst max_length53941/A 0.1079 ns (at most 0.08), load_slew52780/Y 0.1016 ns
   fail drop/VDD: 2.0196 % (at most 2), 14.1 mV at u_engine.u_locked.u_macro (172.216, 355.296)

All five slew misses lay on the repeaters of ``scan_mode``, which runs from the south edge to the reset synchronizers in the north block. The layout held ``scan_mode`` constant, as the functional SDC does, so no repair saw its slew, while sign-off judges the wire's slew in every mode. The layout now leaves ``scan_mode`` free, as it already did ``scan_en``, with no setup check, since sign-off holds both in each mode. The drop peaked at ``mem_locked`` in the north-east corner, 30 um from the nearest VDD bump, everything else stayed at 1.42% or below; the M8 and M9 straps now come every 6.25 um instead of 12.5. The bump points were written again for the new straps.

With ``scan_mode`` visible the routed top showed 51 slew misses. The ECO swapped 29 cells in two rounds, and in its later rounds grew one driver and split the far loads of two strong drivers off with a buffer placed among them (the second was a 109 um wire from a ``BUFx8``, where a larger driver would not have helped).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - DRC
     - slew misses
   * - 20
     - ``scan_mode`` repaired, mesh every 6.25 um
     - +6.9
     - 0
     - 31.7 / 6.3
     - 0
     - 51
   * - 20 ECO
     - 29 cells swapped, 1 grown, 2 nets split
     - +6.9
     - 0
     - 31.7 / 6.3
     - 0
     - 0

**Whole sign-off of run 20.** The second whole run of the top passed every check but one (setup +3.8 ps, hold +6.6 ps, electrical, IR at 1.33% VDD and 1.20% VSS, DRC, LVS): the partition had been rebuilt with the same DEF, and its GDS differed from the one that partition run 6 had judged only in its time stamps, which the levels check saw as a new GDS.

.. code-block:: text

   fail creq_chan: no run of its own has judged this GDS

The GDS files are now written without time stamps. Partition run 7 on that GDS gave SIGNOFF PASS, and the third whole run of the top, recorded, gave SIGNOFF PASS:

.. code-block:: text

   figures: synth_cells=12725 die_area_um2=66980 core_area_um2=65251 cell_area_um2=3218.1
            power_mw=72.32 setup_slack_ns=0.003765 hold_slack_ns=0.00664 timed_endpoints=12593
   SIGNOFF PASS creq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A clean checkout of 269621b rebuilt both levels to the same bytes: every DEF, netlist, timing view and GDS equal to those signed off.

**Project checks on run 20.** Scan shift through all 4 and 18 chains, the four-state simulation, the clock wiring report (top trunk 98.7% of 1,838 um on M6-M7, partition 99.6% of 1,411 um on M5-M6), skew, the SLVT share (12.1% top, 15.3% partition), clock slew (45.8 ps worst) and flat timing all pass. Flat timing with all four partitions' netlists and extracted parasitics gives setup +8.2 ps at SS and hold +6.3 ps at FF, against +6.9 and +6.3 ps for the top alone and +25.6 ps and +7.2 ps for the partition alone.

**Surviving mutants.** The bars are met at both levels, and four mutants survived the runs of this record. None has a test yet, and each stands here as a known gap:

- partition 12, the table's clock gate with its test enable held at 1, and partition 98, the data path's gate with ``enable | ~drained`` held at 1: both only keep a clock running, which the ports cannot see; the power check would.
- partition 97, ``adjust_held`` loaded in every cycle rather than on the ``LF_ADJUST`` write: reasoning, not a proof, says that no legal ``cfg_`` sequence can change the registered write data before the held adjust is applied, since the top's accesses are at least four edges apart, so the bench cannot tell them apart.
- top 23, the history file's write enable held at 1 in ``u_chan0``: the wrapper then rewrites the held pair at its own address in cycles without a new pair, which the reasoning here takes to be harmless; it was not traced further.
