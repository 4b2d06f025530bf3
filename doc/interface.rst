=======================
Flamenco-CREQ interface
=======================

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - edge
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - north
     -
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     - core reset, active low, synchronized at the top
   * - ``hclk``
     - in
     - 1
     - north
     -
     - AHB-Lite clock, 4.0 ns
   * - ``hresetn``
     - in
     - 1
     - north
     - async
     - AHB-Lite reset, active low, synchronized at the top
   * - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``haddr[15:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - north
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - north
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - north
     - hclk
     - level interrupt
   * - ``chC_smp_valid``, ``chC_smp_i0[9:0]``, ``chC_smp_q0[9:0]``, ``chC_smp_i1[9:0]``, ``chC_smp_q1[9:0]``
     - in
     - 41
     - west
     - clk
     - sample pair of channel C (0 to 3)
   * - ``chC_sym_valid``, ``chC_sym_i[11:0]``, ``chC_sym_q[11:0]``
     - out
     - 25
     - east
     - clk
     - symbol of channel C
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - south
     -
     - scan shift enable and test mode
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - 18
     - south
     -
     - chains: bits 4C to 4C+3 in partition C, 16 in the top's ``clk`` domain, 17 in its ``hclk`` domain

Partition ports
===============

All ``creq_chan`` ports are on ``clk``. ``rst_n`` is a synchronous reset. A single low edge is too short, because a pair that was in the phase detector's first stage then updates the power estimate on the first edge after the reset, and the estimate does not start at its reset value. The top's registered reset is always low for two edges or more.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - edge
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - north
     - clock and synchronous reset, low for at least two edges
   * - ``smp_valid``, ``smp_i0``, ``smp_q0``, ``smp_i1``, ``smp_q1``
     - in
     - 1, 10 each
     - west
     - sample pair
   * - ``sym_valid``, ``sym_i``, ``sym_q``
     - out
     - 1, 12 each
     - east
     - symbol
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[9:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - east
     - register request (word address within the 4 KB channel window)
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata[31:0]``
     - out
     -
     - east
     - register response
   * - ``lck_valid``, ``lck_mean[15:0]``, ``lck_sat``
     - out
     -
     - east
     - mean of the detector's error for one step
   * - ``lck_ack``
     - in
     - 1
     - east
     - the engine has taken the mean
   * - ``lck_centre[31:0]``, ``lck_boost[1:0]``, ``lck_ul[15:0]``, ``lck_ll[15:0]``
     - in
     -
     - east
     - NCO centre word, gain boost, limiter bounds
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     -
     - south
     - scan

``cfg_`` handshake
------------------

The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and holds them until the channel pulses ``cfg_ack`` for one cycle. All four are held for as long as ``cfg_req`` is high, so they are still stable in the cycle in which ``cfg_ack`` is high, and a channel may take them in any cycle of the request up to and including that one. ``cfg_err`` and, for a read, ``cfg_rdata`` are valid in that cycle. The requester lowers ``cfg_req`` in the next cycle and keeps it low for at least one cycle before the next request. The channel answers one access at a time, after one or more cycles. It acknowledges nothing during its walk, and it acknowledges a write that clears ``CTRL.ADAPT`` only after the LMS has drained.

Lock link
---------

``lck_valid`` rises with a new mean and stays high, with ``lck_mean`` and ``lck_sat`` stable, until the cycle after ``lck_ack`` is seen high. The top pulses ``lck_ack`` for one cycle. The other ``lck_`` inputs are levels, registered at the partition's edge before use.

Address map
===========

Byte addresses on ``haddr[15:0]``.

.. list-table::
   :header-rows: 1

   * - range
     - contents
   * - 0x0000 to 0x0FFF
     - top registers
   * - 0x1000 to 0x1FFF
     - engine registers
   * - 0x2000 to 0x2FFF
     - broadcast window: writes at 0x2400 to 0x27FC go to every channel's sine table
   * - 0x4000 + 0x1000 C
     - channel C window (C = 0 to 3), ``cfg_addr = haddr[11:2]``
   * - others
     - unmapped (ERROR)

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43524551
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - N_TAPS, 4, 1
     - [3:0] N_TAPS, [7:4] channels, [11:8] REVISION (1 on release 1.2, 0 on releases 1.0 and 1.1)
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [0] core-ready, [7:4] each channel's ``STATUS.READY``
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [3:0] LOCK (initial lock declared), [7:4] REACQ (returned to search), [11:8] ROLLBACK, [15:12] START_FAIL (start-failure flag set, release 1.2), one bit per channel
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - the same bits ([11:0] on releases 1.0 and 1.1, which read [15:12] as 0 and drop writes to them)

Bits of a top register that the table does not name read 0, and a driver writes them as 0: a later release may give them a meaning, as release 1.2 gave ``IRQ_STATUS[15:12]``, ``IRQ_ENABLE[15:12]`` and ``CONFIG[11:8]`` (Release 1.2 in the integration notes).

Engine registers
----------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ENG_CTRL``
     - RW
     - 0
     - [3:0] EN, one bit per channel
   * - 0x004
     - ``ENG_NSTART``
     - RW
     - 64
     - [15:0] starting limit coefficient
   * - 0x008
     - ``ENG_NMIN``
     - RW
     - 2
     - [15:0] smallest limit coefficient (values below 1 act as 1)
   * - 0x00C
     - ``ENG_BOOST``
     - RW
     - 0x1002
     - [1:0] SHIFT, [15:8] STEPS
   * - 0x020 + 0x20 C
     - ``CH_STATE``
     - RO
     - 0
     - [1:0] state (0 off, 1 search, 2 boost, 3 adaptive), [2] saved, [3] start-failure, [15:8] stability count, [31:16] iteration step count
   * - 0x024 + 0x20 C
     - ``CH_CENTRE``
     - RW
     - 0
     - NCO centre word of channel C
   * - 0x028 + 0x20 C
     - ``CH_NTH``
     - RO
     - 0
     - [15:0] Nth, [31:16] Nprev
   * - 0x02C + 0x20 C
     - ``CH_LIMITS``
     - RO
     - 0x7FFF8000
     - [31:16] UL, [15:0] LL
   * - 0x030 + 0x20 C
     - ``CH_MEAN``
     - RO
     -
     - [15:0] last mean taken, [31:16] mvmax of the last iteration
   * - 0x034 + 0x20 C
     - ``CH_EVENTS``
     - RO
     - 0
     - [7:0] rollbacks, [15:8] narrowings, [23:16] returns to search (each counts up and wraps)

Channel registers
-----------------

Offsets within a channel window. The broadcast window has only the sine table.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x950
     - [0] ENABLE, [1] ADAPT, [2] LOOP, [6:4] ORDER, [11:8] NMC
   * - 0x004
     - ``STATUS``
     - RO
     -
     - [0] READY (walk ended), [1] FROZEN (ADAPT is 0 and no update in flight), [2] IDLE (disabled and drained), [3] OVERRUN (sticky, cleared by a write of CTRL)
   * - 0x008
     - ``MU``
     - RW
     - 12
     - [4:0] SHIFT, [10:8] MAIN (the main tap, whose Q half the LMS leaves unchanged; values of ``N_TAPS`` or more hold no tap)
   * - 0x00C
     - ``LOOP``
     - RW
     - 0x0804
     - [3:0] POLE, [12:8] GAIN (values above 16 act as 16)
   * - 0x010
     - ``LF_STATE``
     - RW
     - 0
     - loop filter state
   * - 0x014
     - ``LF_ADJUST``
     - WO, reads 0
     -
     - subtracted from the loop filter state once, three edges after the write is taken
   * - 0x018
     - ``PHASE``
     - RO
     - 0
     - NCO accumulator
   * - 0x100 + 8 k
     - ``TAP_I[k]``
     - RW while ADAPT is 0
     - walk
     - [22:0] tap k, I (k = 0 to 7; k of N_TAPS or more reads 0 and ignores writes)
   * - 0x104 + 8 k
     - ``TAP_Q[k]``
     - RW while ADAPT is 0
     - walk
     - [22:0] tap k, Q
   * - 0x400 + 4 a
     - ``SINE[a]``
     - RW while disabled and drained
     - kept
     - [31:16] C, [15:0] S, a = 0 to 255

Reads of fields narrower than 32 bits return zeros above them, and a read of a signed field returns it sign-extended to 32 bits (``TAP_I``, ``TAP_Q``, the halves of ``CH_LIMITS`` and ``CH_MEAN`` are kept as 16-bit fields).
