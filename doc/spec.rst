===========================
Flamenco-CREQ specification
===========================

Flamenco-CREQ is the adaptive equalizer and carrier recovery core of a four-channel microwave backhaul QAM demodulator. It sits between the front-end DSP and the soft demapper of an outdoor E-band radio. Each channel takes two complex 10-bit samples per cycle at T/2 spacing and delivers one equalized, derotated 12-bit I/Q symbol per cycle at 1.0625 GHz (941 ps), which is 1.0625 GBd at up to 1024-QAM. The four channels are two polarizations on two carriers. The block is implemented on ASAP7 at the long-life grade.

The block has two levels. The partition ``creq_chan`` holds one channel. It is hardened once and placed four times as ``u_chan0`` to ``u_chan3``. The top ``creq_top`` holds the four partitions, the shared lock and limit-estimation engine, the AHB-Lite slave with its clock-domain bridge, the reset synchronizers and the scan ports. Ports and registers are specified in :doc:`interface`.

Numeric formats
===============

Every value is a two's complement integer code. The value that a code stands for is given as code times a scale.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - scale
     - range
   * - sample ``x`` (I or Q)
     - 10
     - 2^-9
     - -1 to 1
   * - full-precision tap ``c`` (I or Q)
     - 23
     - 2^-20
     - -4 to 4
   * - working tap ``cw`` (I or Q)
     - 14
     - 2^-11
     - -4 to 4
   * - FFE output ``y`` (I or Q)
     - 14
     - 2^-10
     - -8 to 8
   * - cosine and sine operand
     - 16
     - 2^-14
     - -1 to 1
   * - symbol ``z`` (I or Q)
     - 12
     - 2^-10
     - -2 to 2
   * - slicer error ``e`` and rotated error ``e'``
     - 13
     - 2^-10
     - -4 to 4
   * - phase error ``ep`` and limiter output ``el``
     - 16
     - 2^-12 rad
     - -8 to 8 rad
   * - loop filter state ``lf``
     - 32
     - 2^-28 rad
     -
   * - NCO phase ``acc``, centre word
     - 32
     - 2 pi / 2^32 rad
     - one turn

``round(v, n)`` below is ``(v + 2^(n-1)) >>> n`` (half up), ``>>>`` is an arithmetic shift, and ``satN`` clamps to the N-bit signed range. One step of the detector's error is ``dL``, one code of ``ep``.

Channel data path
=================

Samples and pipeline
--------------------

A sample pair is accepted in a cycle when ``smp_valid`` is 1, the channel is enabled (``CTRL.ENABLE``) and its walk after reset has ended. Sample 0 (``smp_i0``, ``smp_q0``) is the earlier one, ``x[2n]``, and sample 1 is ``x[2n+1]``. The pair is captured by the input register, and the symbol that it produces carries ``sym_valid``. A cycle without an accepted pair gives ``sym_valid`` 0 exactly L cycles later, and the FFE delay line, the sample history and the LMS do not advance on it.

The sample path has L = 8 register stages, so a pair captured by the input register at rising edge E is first seen by the receiver of ``sym_*`` at edge E+8. The latency is the same on every channel and in every configuration.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - content
   * - S0
     - E
     - input register, pair ``m``, and its history write address
   * - S1, S2
     - E+1, E+2
     - FFE partial products, then complex products
   * - S3, S4
     - E+3, E+4
     - FFE adder tree, then rounded ``y``; derotator operands registered beside it
   * - S5, S6
     - E+5, E+6
     - derotator products, then rounded symbol ``z``
   * - S7
     - E+7
     - output register (``sym_valid``, ``sym_i``, ``sym_q``)

FFE
---

The FFE is T/2 spaced with ``N_TAPS`` complex taps (4 in this build, where the placed partition comes nearest 30,000 cells; the RTL accepts 4 to 8). For symbol ``n``

``y[n] = sum over k = 0 .. N_TAPS-1 of cw[k] * x[2n+1-k]``

with complex products (``yi = sum(cwi xi - cwq xq)``, ``yq = sum(cwi xq + cwq xi)``) accumulated exactly at scale 2^-20 and then ``y = sat14(round(sum, 10))``. For an even ``k`` the sample is sample 1 of pair ``n - k/2``, and for an odd ``k`` sample 0 of pair ``n - (k-1)/2``. The delay line holds the last ``N_TAPS/2`` accepted pairs and is reset to zero, so the first symbols after reset see zeros ahead of the first accepted pair.

The working taps ``cw`` are registers. Each write of a full-precision tap, by the LMS or through the tap window, loads ``cw[k] = sat14(round(c[k], 9))`` in the same cycle. Reset loads ``cw[0] = 2048`` (1.0) and zero into every other working tap, matching the walk.

Derotator
---------

The derotator multiplies ``y`` by the conjugate of the NCO's phasor:

``zi = sat12(round(yi cos + yq sin, 14))`` and ``zq = sat12(round(yq cos - yi sin, 14))``.

With a unit tap at index 0 and the phase at zero, ``sym = 2 * x[2n+1]`` exactly.

Slicer
------

``CTRL.ORDER`` = b selects square 4^b-QAM, b = 1 to 5 (4 to 1024 points). Values 0, 6 and 7 act as 5. The level spacing is 2D with D = 2^(10-b) codes, and each axis is decided alone:

``idx = clamp(z >>> (11-b), -2^(b-1), 2^(b-1)-1)``, ``d = (2 idx + 1) D``.

The slicer error is ``e = z - d`` (13 bits).

Fourth-power phase detector
---------------------------

The detector follows the reference document *Adaptive phase error reduction in QAM carrier recovery*, section *Proposed CR architecture*, and works only on valid symbols on the 12 outermost points of the constellation, the four corners and their eight neighbours. With the outer level A = (2^b - 1) D, the next level B = (2^b - 3) D and C = (2^b - 5) D, the corners lie on the ring ``|d|^2 = 2 A^2`` and the neighbours on ``A^2 + B^2``. For b = 1 all four points are corners and there are no neighbours.

The detector has two modes, chosen by the limits that the limiter holds (see *Limiter, loop filter and NCO*):

.. list-table::
   :header-rows: 1

   * - Mode
     - Limits held
     - Points used
     - Constant
     - Corner scale
   * - Engaged
     - ``UL != 32767`` or ``LL != -32768``
     - by the decided point
     - complex ``(Dr, Di)`` of the point
     - 1
   * - Acquisition
     - ``UL = 32767`` and ``LL = -32768``
     - by the magnitude of ``z``
     - real ``Dr`` of the ring
     - ``2^(2b-4)`` for b >= 3, 3 for b = 2, 1 for b = 1

The engine holds the limits engaged only in adaptive lock, so the detector acquires in search and boost and whenever the engine is off. Other symbols, and invalid ones, give ``ep = 0`` in both modes.

Both modes form the fourth power of ``z`` and multiply it by a constant at scale 2^-16:

1. ``A2 = zi^2 - zq^2``, ``B2 = 2 zi zq``, ``si = round(A2, 6)``, ``sq = round(B2, 6)`` (scale 2^-14).
2. ``A4 = si^2 - sq^2``, ``B4 = 2 si sq``, ``ti = round(A4, 12)``, ``tq = round(B4, 12)`` (scale 2^-16).
3. ``ep = sat16(round(ti Di + tq Dr, 20) <<< k)``.

``k`` is ``2b - 4`` for a corner in acquisition with b >= 2, and 0 otherwise. The shift acts on the rounded product, before the saturation.

Engaged mode
~~~~~~~~~~~~

The slicer's decision picks the point. Corners are the points with both ``|di| = A`` and ``|dq| = A``, and neighbours those with one axis at A and the other at B. The constant is ``D' = conj(d^4) / (4 |d|^8)`` of the decided point, so that ``Im(z^4 D')`` is the phase error in radians for small errors, with no bias on the neighbours. All rotations of a point by 90 degrees share it. Family 1 holds the neighbours with ``|di| = A`` and equal signs, or ``|dq| = A`` and opposite signs. Family 2 holds the other neighbours, and its constant is the conjugate of family 1's.

.. list-table::
   :header-rows: 1

   * - b
     - corner (Dr, Di)
     - neighbour family 1 (Dr, Di)
     - neighbour family 2 (Dr, Di)
   * - 1
     - (-65536, 0)
     -
     -
   * - 2
     - (-12945, 0)
     - (11744, -40265)
     - (11744, 40265)
   * - 3
     - (-6988, 0)
     - (-9677, -7520)
     - (-9677, 7520)
   * - 4
     - (-5302, 0)
     - (-6637, -1946)
     - (-6637, 1946)
   * - 5
     - (-4651, 0)
     - (-5244, -703)
     - (-5244, 703)

The constants are ``floor(v 2^16 + 0.5)`` of the exact values, with A and B as values (code times 2^-10). The reference model computes them from this formula.

Once a turned constellation is decided wrong, the decided points give the detector stable zeros off the carrier. The engine engages the limits only after the loop has locked in acquisition, and leaving adaptive lock releases them, so a search never runs in this mode.

Acquisition mode
~~~~~~~~~~~~~~~~

The ring is chosen by ``m = zi^2 + zq^2`` in codes, which a residual rotation leaves unchanged, against thresholds that follow the symbols' mean power, so that the rings follow the equalizer's gain once the estimate has settled. The slicer still bounds the gain that the taps must make good (integration notes, *Boot sequence*). The thresholds lie halfway between the rings of the nominal constellation. The ring below the neighbours is ``A^2 + C^2``, or ``2 B^2`` for b = 2.

- ``T1 = (3 A^2 + B^2) / 2`` lies between the corners and the neighbours.
- ``T2 = (2 A^2 + B^2 + C^2) / 2``, or ``T2 = (A^2 + 3 B^2) / 2`` for b = 2, lies between the neighbours and the ring below.
- ``Pd = 2 (4^b - 1) D^2 / 3`` is the nominal constellation's mean ``|d|^2``.

Each threshold is kept as its ratio to ``Pd`` at scale 2^-6, ``R = floor(64 T / Pd + 1/2)``. The power estimate ``p`` is the mean of ``m >>> 9`` over about 4096 valid symbols, held at scale 2^-12 in a 27-bit unsigned register ``ps`` with ``p = ps >>> 12``. Reset loads ``ps = 1364 * 2^12``, the mean power of the nominal 1024-QAM constellation, and every valid symbol in P1 (see *Phase loop timing*) updates it at the next edge:

.. math::

   ps \leftarrow ps + (m \ggg 9) - (ps \ggg 12)

The estimate holds while the channel is disabled and is not changed by ``ORDER``. A symbol in P1 is compared with ``p`` as it stands at that edge, before its own update, so the symbols ahead of it are in the estimate:

- it is a corner when ``m >>> 9 >= ((p >>> 2) R1) >>> 4``;
- it is a neighbour when it is no corner and ``m >>> 9 >= ((p >>> 2) R2) >>> 4``;
- for b = 1 every valid symbol is a corner.

``Di`` is 0, and ``Dr`` is the real part of the engaged mode's constant for the ring, which both neighbour families share, except that a corner at b = 2 takes three times the engaged constant.

.. list-table::
   :header-rows: 1

   * - b
     - R1
     - R2
     - corner Dr
     - neighbour Dr
     - corner k
   * - 1
     - 0
     - 0
     - -65536
     -
     - 0
   * - 2
     - 90
     - 38
     - -38835
     - 11744
     - 0
   * - 3
     - 131
     - 101
     - -6988
     - -9677
     - 2
   * - 4
     - 159
     - 139
     - -5302
     - -6637
     - 4
   * - 5
     - 175
     - 164
     - -4651
     - -5244
     - 6

At 1024-QAM and its nominal power (p = 1364) the limits are 3729 and 3495, against the midpoints ``T1 >>> 9`` = 3724 and ``T2 >>> 9`` = 3492, and at every order each limit keeps at least 40% of the gap to the rings on either side. The estimate assumes that every point of the constellation is equally likely, as scrambled data gives, and it counts every valid symbol: idle symbols or pilots marked valid move the limits (with one valid zero symbol in ten the 1024-QAM loop decided only 82% right at ``GAIN`` 11 in the reference model), so ``smp_valid`` marks data symbols only. Its error over 4096 symbols is about 0.7% at 1024-QAM, against the 3.1% to 3.4% that separate each limit from its rings.

A point at angle theta on a selected ring, turned by a residual phase phi, gives ``cos(4 theta) sin(4 theta + 4 phi) / 4`` rad before the corner's scale. Because the ring and the constant do not depend on phi, and each ring's constant has the sign of ``cos(4 theta)``, the mean over a square constellation has the sign of ``sin(4 phi)``. The loop therefore has one stable point in each quarter turn, on the carrier. A neighbour gives ``cos^2(4 theta)`` of the phase error on average, with a zero-mean error of ``sin(4 theta) cos(4 theta) / 4`` rad on top, which adds phase jitter in proportion to the loop gain.

The limits follow the gain, but the detector's slope goes with its fourth power, so a gain 10% low gives the loop 0.66 of its gain. From 64-QAM up the corners are 4 of the ``4^b`` points, and their scale of ``4^b / 16`` makes them give a quarter of the mean slope, so pull-in takes about as long at 1024-QAM as at 64-QAM. At 16-QAM the scale of 3 makes them give three quarters, as the 12 outer points do in engaged mode. At 1024-QAM a scaled corner saturates beyond about 0.13 rad, which bounds the mean there but leaves its sign. The scale also multiplies the corners' noise, and with it the jitter.

Over all symbols the mean slope is about 0.79, 0.33, 0.28 and 0.26 of the phase error in acquisition at b = 2 to 5, and 12/4^b of it in engaged mode (0.75, 0.19, 0.047 and 0.012). At the switch to adaptive lock the loop's gain therefore stays within 5% at 16-QAM and falls 1.7, 6 and 22 times at b = 3, 4 and 5. At b = 1 the two modes are the same.

With the engine off, the reset ``LOOP`` settings (``GAIN`` 8, ``POLE`` 4) and a channel at its nominal level, the loop pulls in these carrier offsets from 0.3 rad in the reference model, noise-free, with ``ADAPT`` clear:

.. list-table::
   :header-rows: 1

   * - b
     - mean slope S
     - 1024 S 2^8
     - offset pulled in (units a cycle)
   * - 1
     - 1
     - 262,000
     - 260,000
   * - 2
     - 0.79
     - 207,000
     - 200,000
   * - 3
     - 0.33
     - 86,000
     - 80,000
   * - 4
     - 0.28
     - 73,000
     - 70,000
   * - 5
     - 0.26
     - 68,000
     - 35,000

A loop that holds an offset carries a mean error of offset / 2^g, and the largest mean that the detector gives is about S times the 0.25 rad peak of ``sin(4 phi) / 4``, or ``1024 S`` in dL. Up to 256-QAM the offset pulled in follows ``1024 S 2^g``. At 1024-QAM the scaled corners saturate beyond 0.13 rad and hold it to about half. One step of ``LOOP.GAIN`` doubles the offset (about 100,000 units a cycle at 16-QAM with ``GAIN`` 7, 160,000 at 64-QAM and 60,000 at 1024-QAM with ``GAIN`` 9) as far as the loop stays stable (see *Lock and limit-estimation engine*). With ``ADAPT`` set from the enable at the reset ``MU.SHIFT`` of 12, 1024-QAM pulls in about 30,000 units a cycle.

These are offsets at which the loop's frequency follows the carrier, with a static phase error that only the engine's retune removes. For the engine to declare lock the step means must also stay within 100 dL of each other, which the scaled corners break at larger offsets: with ``NMC`` 9 and ``GAIN`` 8 the reference model locked 1024-QAM at 12,000 units a cycle but not at 16,000, 64-QAM at 80,000 and 16-QAM at 120,000 but not at 150,000. A ``GAIN`` of 9 or 10, or an ``NMC`` of 10 to 12, brought 1024-QAM to lock at 20,000 to 40,000 units a cycle.

These offsets, pulled in and locked, hold with every pair valid. In a cycle without a valid pair the detector gives 0, so the loop's largest mean error, and with it the offset pulled in, falls about in proportion to the share of valid pairs. A pull-in moves the step means by as much less, so the lock test can pass while the loop still pulls in, and near the smaller range the engine may not lock at all. At 256-QAM with half the pairs valid, ``LOCK`` rose 0.075 to 0.12 rad off the carrier at offsets of 10,000 to 20,000 units a cycle and every symbol was right 900 to 4,800 cycles later, and one channel at 20,000 did not raise ``LOCK`` in 300,000 cycles (run record *Release 1.6: power-following acquisition and the retune*, section *After the release*).

Limiter, loop filter and NCO
----------------------------

The limiter clamps ``ep`` to the engine's bounds: ``el = min(max(ep, LL), UL)`` with ``LL`` and ``UL`` from ``lck_ll`` and ``lck_ul``. Before initial lock the engine drives the full range (-32768, 32767), so the error passes unclamped. The detector takes its mode from the same registered bounds.

The loop filter is a single pole at ``1 - 2^-s`` with unity DC gain, where s is ``LOOP.POLE`` (1 to 15, 0 acts as 1). Every cycle

``lf <- lf + (((el <<< 16) - lf) >>> s) - adjust``

where ``adjust`` is the value of a write to ``LF_ADJUST`` taken at the third edge before this one, and 0 otherwise. ``(el <<< 16) - lf`` is formed exactly, in 33 bits, and only ``lf`` wraps, modulo 2^32. A write to ``LF_STATE`` replaces ``lf``, and an adjust due on the same edge is lost. While ``CTRL.LOOP`` is 0 the state is held at zero, and an adjust that is written or waiting in that time is lost.

The adjust waits three edges so that it meets the retuned centre word. The write is taken at edge A, where ``cfg_ack`` rises; the top loads the centre word, retuned on that acknowledge, at A+2, and the NCO registers ``lck_centre`` at A+3. At A+3 ``lf`` drops by ``avg 2^16``, so from A+4 on ``lf >>> (16 - g)`` is ``avg 2^g`` lower while ``centre`` is ``avg 2^g`` higher, and the accumulator's step is unchanged. The top's accesses are at least four edges apart, so no second adjust arrives while one waits.

The NCO phase accumulator advances every cycle:

``acc <- acc + centre + (lf >>> (16 - g))``

with ``centre`` from ``lck_centre`` and ``g = min(16, LOOP.GAIN + lck_boost)``. The loop gain and the boost are shifts, so the filter and the NCO hold no multiplier. The phase is ``theta = 2 pi acc / 2^32``.

Sine table and quadrant map
---------------------------

The 256-word quarter-wave table holds, at address a, ``C = round(16384 cos(2 pi a / 1024))`` in bits 31:16 and ``S = round(16384 sin(2 pi a / 1024))`` in bits 15:0. Software loads it at boot. The table is read every cycle at ``acc[29:22]``, and the quadrant ``q = acc[31:30]`` of the same accumulator value maps the word onto the derotator operands:

.. list-table::
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - C
     - S
   * - 1
     - -S
     - C
   * - 2
     - -C
     - -S
   * - 3
     - S
     - -C

Phase loop timing
-----------------

The phase loop is closed through these registers, each one cycle: derotator products (S5), symbol (S6), squares, ``|z|^2`` and decision (P1), fourth power and constant select (P2), products with the constant (P3), phase error ``ep`` with the corner's scale (P4), limiter ``el``, loop filter ``lf``, NCO ``acc``, the sine table's read register, and the quadrant-mapped derotator operand. A symbol in the derotator's input register at edge E therefore changes the operand used by the symbol in that register at edge E+11, so the phase loop takes P = 11 cycles, within the bound of 13.

Decision-directed LMS
---------------------

The LMS updates one tap per valid symbol, round robin, while ``CTRL.ADAPT`` is 1. Tap ``k = j mod N_TAPS`` is updated with the error of the j-th valid symbol since adaptation was last enabled (or since reset). For symbol m captured at edge E:

- the slicer error is rotated back into the FFE's frame by the operand pair (cos, sin) that the derotator applied to it: ``e'i = sat13(round(ei cos - eq sin, 14))``, ``e'q = sat13(round(ei sin + eq cos, 14))``;
- the history file gives ``x = x[2m+1-k]`` (pair ``m - floor(k/2)``, sample 1 for even k, 0 for odd);
- ``Pi = e'i xi + e'q xq`` and ``Pq = e'q xi - e'i xq`` (the product with ``conj(x)``);
- ``ci <- sat23(ci - ((2 Pi) >>> mu))`` and ``cq <- sat23(cq - ((2 Pq) >>> mu))``, with mu from ``MU.SHIFT`` (values below 1 act as 1), except that the LMS leaves ``cq`` of the main tap, ``k = MU.MAIN``, as it stands.

Turning every tap and the NCO's phase by the same angle leaves the symbols unchanged, so nothing else would fix the taps' common phase: the LMS would turn the taps while the NCO takes up the rest, and a rollback to saved taps would then turn the constellation. The LMS therefore keeps the main tap real, and the NCO carries the whole common phase. Software sets ``MU.MAIN`` to the tap that holds the cursor (0 after reset, where the walk puts the unit tap). With ``MU.MAIN`` at ``N_TAPS`` or more no tap is held. A write through the tap window still sets any half of any tap.

The tap file's word is written at edge E+12, and the working tap is loaded at the same edge, so the update is first used by the pair captured at E+12. A tap's read, add and write take two cycles, so with at least 4 taps every update is written before that tap is read again.

Clearing ``CTRL.ADAPT`` stops new tap reads. The write that clears it is acknowledged only after the updates in flight are written, so a tap access that follows sees settled taps. Setting ``CTRL.ADAPT`` clears the gradient pipeline's valids and restarts the round robin at tap 0.

Mean accumulator
----------------

``mean_acc`` sums ``ep`` (ahead of the limiter, zeros included) over every cycle of a step of N_MC = 2^n cycles, with n from ``CTRL.NMC`` (9 to 12, other values clamp). At the end of a step it presents ``lck_mean = sat16(round(sum, n))`` with ``lck_valid`` and ``lck_sat``, and holds them until ``lck_ack``. ``lck_sat`` is 1 when at least one cycle of the step had a nonzero ``ep`` and the limiter clamped every such cycle. A new mean that arrives while the last one is still held replaces it and sets ``STATUS.OVERRUN``. Steps run while the channel is enabled and its walk has ended.

Reset, walk, enable and adaptation
----------------------------------

The partition's ``rst_n`` is a synchronous reset, registered at the top so that all four partitions leave reset on the same edge. The partition registers the pin once more at its edge, so that the pin sets up as any register input does and the reset's fan-out to every register has a cycle of its own; the channel's registers see the reset one edge after the pin. After reset the channel runs a walk of 64 cycles. It writes zero into every word of the history file, the unit tap (``ci = 2^20``, ``cq = 0``) into entry 0 of the tap file and zeros into entries 1 to 31. Until the walk ends, no sample is accepted and no ``cfg_`` request is acknowledged, so no unknown memory word can reach the taps or the loop. ``STATUS.READY`` then rises.

A disable (``CTRL.ENABLE`` to 0) acts at the input register. The pipeline drains, and only then does the data path's clock gate close and ``STATUS.IDLE`` rise. The valids and ``sym_valid`` are on the free clock with a synchronous clear, so no symbol is repeated and none is stale after a re-enable. The sine table's clock gate opens while the channel runs or a ``cfg_`` access to the table is pending. The LMS's gradient pipeline has its own gate, closed while adaptation is off. The tap file's ports, the working-copy refresh and the walk run on a clock that is enabled whenever adaptation is on, the walk is running or a tap access is pending.

Cycle details of the partition
------------------------------

These details follow from the pipeline above and are given for verification.

- ``cfg_`` inputs are registered at the partition's edge. A request first sampled high at edge X is taken at X+1. Register writes take effect at X+1, where ``cfg_ack`` rises for register accesses and refused accesses. Tap and table writes are acknowledged at X+2, and tap and table reads at X+3. A tap written through the window is loaded, with its working tap, at X+2, so the pair captured at X+2 is the first to use it. A ``CTRL`` write with ``ADAPT`` 0 is acknowledged at X+2 or later, once no LMS update is in flight. ``cfg_rdata`` is 0 except in the acknowledge of a successful read, and a register read gives the value held before X+1.
- ``sym_i`` and ``sym_q`` are 0 in cycles with ``sym_valid`` 0.
- ``lck_centre``, ``lck_boost``, ``lck_ul`` and ``lck_ll`` are used one cycle after they arrive, and ``lck_ack`` at once. A mean completed at the edge that samples ``lck_ack`` keeps ``lck_valid`` high and is no overrun.
- A symbol captured at edge E takes the detector's mode from the limits held in the cycle before E+8, which arrived on ``lck_ul`` and ``lck_ll`` in the cycle before E+7.
- Symbol m takes part in adaptation when ``ADAPT`` is 1 in each of the four cycles between edges E+6 and E+10. Its tap k counts such symbols since ``ADAPT`` was last 0. ``ORDER`` is taken in the cycle before E+7, ``MU.SHIFT`` in the cycle before E+11 and ``MU.MAIN`` in the cycle before E+12.
- A mean step runs in cycles with ``ENABLE`` and ``READY``, and otherwise its count and sum are cleared. It sums the ``ep`` held in each cycle. ``NMC`` is read every cycle, and a step ends in the first cycle whose count is 2^n - 1 or more for the current n.
- The limiter, loop filter and NCO advance every cycle, also while the channel is disabled. While ``LOOP`` is 0, writes of ``LF_STATE`` and ``LF_ADJUST`` are lost.
- The quadrant map negates in 16 bits.
- ``IDLE`` rises at edge E+11 after the last pair, captured at E, so a read or sine access taken at E+12 or later sees it.
- When ``rst_n`` is first sampled high at edge R, ``READY`` rises at R+64, and the first pair or request is taken at R+65. A low ``rst_n`` sampled at edge R resets the channel's registers at R+1.
- A tap access with k of ``N_TAPS`` or more is acknowledged without error while ``ADAPT`` is 0.
- If a ``CTRL`` write and a new overrun fall on the same edge, ``OVERRUN`` stays set.
- The history file is written only for accepted pairs.

Lock and limit-estimation engine
================================

The engine in the top serves the four channels in turn, following the two-state algorithm of *Adaptive phase error reduction in QAM carrier recovery*, section *Proposed CR architecture*. The equations for the limits, the new limit coefficient and the rollback are not in the copy of that document that is held here, so this specification states its own. A channel's engine state is cleared whenever its bit in ``ENG_CTRL.EN`` is 0.

Each channel has a state (off, search, boost, adaptive), a stability count, the previous mean, a running sum of the last 25 means taken since the channel last entered search, the limit coefficient ``Nth`` and its previous value ``Nprev``, the iteration count and largest ``|mean|``, the saved flag and a start-failure flag. For every mean that it takes the engine writes the mean into the mean history (64 words for each channel, circular) and then acts by state.

**Search.** Limits are released (``UL = 32767``, ``LL = -32768``) and ``lck_boost`` is 0. A mean that differs from the previous one by less than 100 dL increments the stability count, and any other mean clears it. The first mean after entering search only sets the previous mean. When the count reaches 50 the engine declares initial lock. It averages the last 25 of those means, ``avg = round(2621 sum, 16)``, reads the channel's ``LOOP.GAIN`` g through ``cfg_``, sets ``centre <- sat32(centre + avg 2^g)``, and writes ``avg 2^16`` to the channel's ``LF_ADJUST``, so that the NCO sees no frequency step. It then raises ``IRQ_STATUS.LOCK`` and enters boost.

The stability test passes while the loop is still pulling in, because a pull-in changes the mean by far less than 100 dL a step. A loop that moves its phase by ``dphi`` over the averaged steps adds ``dphi / (2^g W)`` to ``avg``, where W is the number of cycles averaged, and the retune turns it into a lasting frequency error of ``dphi / W``. In adaptive lock at 1024-QAM the engaged detector holds only about 1 dL of mean, or about 256 units a cycle at ``LOOP.GAIN`` 8, which a pull-in of 0.01 rad over 50 steps of 512 cycles already uses up. The first 25 stable steps therefore give the loop time to settle, and only the last 25 are averaged.

**Boost.** ``lck_boost`` is ``ENG_BOOST.SHIFT`` for ``ENG_BOOST.STEPS`` steps. It rises on the edge after the channel's retune sequence ends (A+3 in the loop filter's terms), so the NCO, which registers it at A+4, applies the boost only to a filter state that the retuned amount has already left; a boost that came earlier would scale the whole offset still held in the filter and step the NCO's frequency. When the boost ends, the NCO's step changes only by the part of the settled filter state that the boost added.

The loop's stability depends on ``LOOP.GAIN`` plus ``ENG_BOOST.SHIFT`` and on the detector's mean slope and noise in acquisition. With the detector working on every symbol (b = 1), the reference model's loop oscillated at a sum of 15 or more. From 64-QAM up the corners' scale gives about a quarter of that slope and at 16-QAM about three quarters, but it also scales their noise: at 1024-QAM with an SNR of 42 dB, echoes and adaptation, the reference model's loop lost the carrier at a sum of 13 and held it at 12. At 16-QAM, where the corners give three quarters of the slope, the reference model's loop lost the carrier at a sum of 15 with an SNR of 32 dB and a carrier offset of 1/3000 turn a cycle. Software keeps the sum lower than these, at 14 or less at 16-QAM. The engine then enters adaptive lock with ``Nth = Nprev = ENG_NSTART``, sets ``UL = Nth`` and ``LL = -Nth``, saves the channel's taps and loop state into the last-locked memory, and sets the saved flag.

**Adaptive lock.** Each iteration is 50 steps, over which the engine keeps the largest ``|mean|`` (``mvmax``). A mean with ``lck_sat`` set leaves adaptive lock at once. At the end of an iteration:

- if ``mvmax > 2 Nth``, the engine rolls back. If ``Nth`` differs from ``ENG_NSTART`` (it has been narrowed, or ``ENG_NSTART`` has been rewritten since) it sets ``Nth <- Nprev`` and ``Nprev <- ENG_NSTART`` and leaves the start-failure flag as it is. If ``Nth`` equals ``ENG_NSTART``, adaptive lock is left when the start-failure flag is set; otherwise the flag is set and ``IRQ_STATUS.START_FAIL`` is raised. A rollback that does not leave restores the taps and the loop filter state when the saved flag is set, and changes only ``Nth`` while it is clear. It raises ``IRQ_STATUS.ROLLBACK``.
- else if ``mvmax < Nth`` and ``Nth > ENG_NMIN``, the engine narrows: ``Nprev <- Nth``, ``Nth <- max(ENG_NMIN, (3 Nth) >> 2)``, then it saves taps and loop state and sets the saved flag. The start-failure flag is cleared.
- otherwise the engine saves taps and loop state and sets the saved flag, and clears the start-failure flag.

Every iteration that does not roll back saves, so a restore is never more than one iteration (50 steps) old. A copy that aged without limit while ``mvmax`` stayed between ``Nth`` and ``2 Nth`` would hold taps and a filter state from a carrier that has since moved.

Leaving adaptive lock returns the channel to search with the limits released, clears the saved flag, and raises ``IRQ_STATUS.REACQ``. Reset, a cleared ``ENG_CTRL.EN`` bit and a return to search clear the saved flag.

**Save and restore.** The engine owns the channel's ``cfg_`` port for the whole sequence, and the AHB bridge waits meanwhile. It reads ``CTRL``, writes it with ``ADAPT`` cleared (acknowledged once the LMS has drained), reads or writes taps 0 to ``N_TAPS-1`` (I and Q) and ``LF_STATE``, and writes ``CTRL`` back as it was. The last-locked memory holds 32 words for each channel at ``32 c``: word k holds tap k (I in bits 22:0, Q in bits 54:32), and word 8 holds ``LF_STATE``.

**Step length.** The engine takes means in the order channel 0 to 3, one at a time. The longest work for one mean is a save, about 60 cycles at 4 taps, which runs in the channel's own sequencer, so four channels finish within about 120 cycles and the shortest step of 512 cycles (``CTRL.NMC`` = 9) leaves a factor of four. Means from several channels in one cycle wait in their channels until taken.

Engine details
--------------

These details follow from the algorithm above and are given for verification.

- Setting a channel's ``EN`` bit puts it in search at once. A mean from a channel whose ``EN`` bit is 0 is acknowledged and dropped. Clearing ``EN`` resets ``CH_STATE``, ``CH_NTH`` and ``CH_LIMITS``. ``CH_NTH`` is 0 outside adaptive lock. ``CH_MEAN`` and ``CH_EVENTS`` keep their values until reset.
- ``ENG_BOOST.STEPS`` = 0 acts as 1.
- The average ``avg = round(2621 sum, 16)`` of 25 means lies within -32,762 and 32,762, so it needs no saturation.
- The limits are ``UL = min(Nth, 32767)`` and ``LL = -min(Nth, 32768)`` in adaptive lock. In every other state, and while the channel's ``EN`` bit is 0, they are released (``UL = 32767``, ``LL = -32768``). With ``Nth`` of 32768 or more they are released in adaptive lock too, so the detector acquires there until a narrowing takes ``Nth`` below 32768.
- A rollback that leaves adaptive lock raises only ``REACQ`` and counts as a return to search, not as a rollback.
- ``CH_STATE[31:16]`` is the number of means taken in boost, or in the current iteration of adaptive lock (0 on entry and after each iteration's end). The stability count stays at 50 after lock until the next search. ``CH_MEAN[31:16]`` is updated when an iteration reaches its 50th step, leaving or not, and a mean with ``lck_sat`` that leaves earlier keeps it.
- The retune adds ``avg 2^g`` to the centre word as it stands when ``LF_ADJUST`` is acknowledged, and loads it on the second edge after the edge where ``cfg_ack`` rises (A+2 in the loop filter's terms). The engine wins over a host write of ``CH_CENTRE`` in the same cycle.
- Each channel's save, restore or retune runs in a sequencer of its own while the engine takes the next mean, and a channel's mean waits while its own sequence runs. A save takes about 60 cycles at 4 taps, so four channels finish within about 120 cycles of the 512-cycle step (114 measured).
- ``IRQ_STATUS.START_FAIL`` of a channel is set at the clock edge that ends the cycle in which the engine writes that channel's step back after a rollback that leaves the start-failure flag set, one cycle before the same rollback's ``ROLLBACK`` bit. A rollback that leaves adaptive lock (flag already set at ``ENG_NSTART``) raises ``REACQ`` and no ``START_FAIL``. The write-back's sample of the channel's ``EN`` bit decides both bits: a channel whose ``EN`` is 0 at write-back raises neither, since its state is cleared instead. Only a rewrite of ``ENG_NSTART`` while a channel's flag is set can bring a rollback with ``Nth`` different from ``ENG_NSTART`` that keeps the flag set; that rollback raises ``START_FAIL`` again although the flag does not change. The bit says nothing of the flag's later clearing by a narrowing or saving iteration, a return to search, a cleared ``EN`` bit or reset.
- An event in the same cycle as a write-one-to-clear of its ``IRQ_STATUS`` bit stays set. The engine's own ``CTRL`` writes clear the channel's ``STATUS.OVERRUN``, as host writes do.

AHB-Lite slave and clock-domain bridge
======================================

The slave is 32 bits wide on ``hclk`` (250 MHz, asynchronous to ``clk``) and decodes ``haddr[15:0]``. Only word accesses (``hsize`` = 2, ``haddr[1:0]`` = 0) are served. A NONSEQ or SEQ transfer of another size or alignment gets ERROR and performs nothing. IDLE and BUSY transfers get a zero-wait OKAY. Each NONSEQ or SEQ transfer is one access, ``hburst`` and ``hprot`` are ignored, and the slave holds ``hreadyout`` low until the access completes. ERROR is the usual two-cycle response.

Accesses cross to ``clk`` through a four-phase request and acknowledge bridge with two-flop synchronizers, one access at a time. The bus side holds the address, direction and write data stable while its request is high, and the core side holds the read data and the error flag stable while its acknowledge is high.

Resets of one domain alone
--------------------------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Each is synchronized at the top, and ``scan_mode`` holds both synchronized resets inactive. ``hresetn`` asserts asynchronously and, as AHB-Lite requires, is released synchronously to ``hclk``, while masters drive IDLE: it is timed as an input of the ``hclk`` domain, and besides its synchronizer only the slave's transfer state reads it, to drop a waiting address phase when ``hresetn`` falls again. The partitions receive a registered synchronous reset. Either reset resets the whole bridge. Each side's reset is carried into the other by a handshake that keeps the other side in reset until it has been seen there, so a reset shorter than an ``hclk`` period is never lost. The core side serves only a request that rose after its own reset ended.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` while the bus side waits for an acknowledge
     - the access ends with ERROR, whether or not the core side had performed it, unless the acknowledge had already been sampled (below); no access is performed twice
   * - ``rst_n`` while no access is in flight
     - none on the bus side; accesses get ERROR until core-ready
   * - access while core-ready is low (``clk`` domain in reset or a walk running)
     - ERROR, nothing performed
   * - ``hresetn`` in the middle of an access
     - the bus side returns to idle with ``hreadyout`` 1 and ``hresp`` OKAY; a write already taken by the core side is performed, and a read's data is dropped
   * - first access after ``hresetn`` ends
     - waits until the handshake has completed and core-ready has been synchronized again, then completes as any other
   * - first access after ``rst_n`` ends
     - ERROR until core-ready, then as any other

Two races at the bridge are resolved as follows. An access whose acknowledge had already been sampled on the bus side when ``rst_n`` fell completes with OKAY, at most 3 ``hclk`` cycles after ``rst_n`` fell, and any other access in flight ends with ERROR. An address phase in the two ``hclk`` edges after ``hresetn`` rises is taken and waits, and one cut by a longer ``hresetn`` is dropped with ``hreadyout`` 1 and OKAY. The top reads each partition's ``STATUS`` after reset, and since a partition acknowledges nothing during its walk, core-ready rises only after every walk has ended.

Core-ready means that the ``clk`` domain and all four partitions are out of reset and every walk has ended. ``irq`` is the OR over the bits of ``IRQ_STATUS`` AND ``IRQ_ENABLE`` in the ``clk`` domain, synchronized into ``hclk``.

Access rules on shared resources
--------------------------------

- A channel's ``cfg_`` port is shared by the bridge and the engine. The engine has priority and holds the port for a whole save or restore, and the bridge waits.
- A sine-table access to an enabled channel, or to one that has not yet drained, gets ERROR. The broadcast window writes the same word into all four tables. It gets ERROR if any channel refuses, and the channels that accept are still written.
- A tap-window access to a channel with ``CTRL.ADAPT`` set gets ERROR.
- An unmapped address, a write to a read-only register, and a read of the broadcast window get ERROR.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 941 ps
     - partitions, lock engine, core side of the bridge
   * - ``hclk``
     - 4.0 ns
     - AHB-Lite slave, bus side of the bridge, ``irq``

There are two modes, ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` and ``scan_mode`` are 1. Every chain stays in one clock domain, so no lockup latch is needed. ASAP7's scan flip-flops have no asynchronous reset, so every register has a synchronous reset or none, and only the reset synchronizers hold asynchronous flip-flops, which stay out of the chains. Clock gates (``ICGx1_ASAP7_75t_R``) take ``scan_en`` as their test enable.

Outlines and RTL freeze
=======================

The RTL of releases 1.0 and 1.1 is frozen at commit c8a524c, and ``rtl/`` stays at that commit so that the build reproduces release 1.1's layout. Release 1.2 is that RTL with the change in ``eco/`` (the ``START_FAIL`` interrupt and the revision field), which the build applies to a copy, and is frozen at the commit that the README names. A later change needs a reason from a report, a review finding or a failing test, written in its commit.

The partition's outline is derived from the specification's 52% utilization of the routed partition. Synthesis and scan give 3,449 um2 of cells, which grew by 18% to routing in the first routed layout, so the outline allows 19% of growth over the cells, the taps and the three memories. The routed partition fills 51.0% of its core.

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - core (um2)
     - die (um)
     - die (um2)
   * - ``creq_chan``
     - 136.080 x 68.040
     - 9,258.9
     - 138.672 x 72.360
     - 10,034.3
   * - ``creq_top``
     - 172.800 x 363.960
     - 62,892.3
     - 175.392 x 368.280
     - 64,593.4

The top's outline follows from four partition dies in one column with 8 um channels between them, a 50.4 um north block, a 23.8 um east channel and a 10.4 um west strip. Releases 1.0 to 1.2.1 had a 30.2 um east channel and a die of 181.872 by 368.280 um (66,979.8 um2).
