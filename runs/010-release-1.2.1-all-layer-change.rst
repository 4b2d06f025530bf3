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

``signoff run signoff/creq_top_eco.toml --only bench,coverage,mutants --seed 1`` on the bench of release 1.2 reproduced the draw of the run record *Release 1.2: a metal-only change*: 27 of 30 caught with 2 proved equivalent, 15 of 20 control, eight survivors. Where a test was tried, the mutant was also made by hand in a copy of the RTL.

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
   * - top of release 1.2.1 (``creq_top_eco``)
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

In fresh clones, one after the other, the sign-off part of ``make ci`` (the ``--only design,bench,coverage,mutants`` runs of ``creq_chan``, ``creq_top`` and ``creq_top_eco`` at ``-j 4``, without the lock check) took 1,058 s at the release 1.2 commit and 953 s on this bench, with the top of release 1.2.1 at 449 and 433 s. Other sign-off runs shared the machine throughout, and the measurement shows no difference beyond that noise. ``.ci/run`` as a whole was not timed.

Not done
--------

- The two survivors above have no test.
- The equivalence arguments have not been checked by a tool.
- ``old_driver``, ``nstart_rewrite`` and ``search_window`` run on release 1.2's RTL alone, since release 1.1's bench has no room for another run and no ``+then``.
- ``.ci/run`` was not timed as a whole, only its sign-off part as above.
