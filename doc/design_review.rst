Bushtit-SBR design review
=========================

The architecture plan was reviewed against the requirements and the locked
limits before design work started, and the plan was fixed for every finding.
Later changes of the architecture are reviewed the same way and are added
below the findings. Each row names the test that covers the case. Testbench
runs are selected with ``+test=<name>``, and the Murphi models are run by
``make model``.

Findings of the architecture review
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A fill beat with both fills in order banks 4 and 5 (journal bank 2)
       reads one single-port bank twice at ORD. With both in one journal set
       that has one free entry, both lanes claim the entry at JM, and one fill
       is applied without an entry and can never roll back.
     - High
     - A beat whose two fills share an order bank or a journal bank is split.
       The second fill issues two cycles after the first, and its journal
       match sees the first fill's entry.
     - Testbench run ``directed_a`` (both fills in one journal set with one
       free entry, then a disagreeing modify of each, both rolled back).
   * - 2
     - Two order-bank holds within a few cycles while ``ev_valid`` stays 1.
       With ``ev_ready`` driven from the credit count alone the skid fills, and
       a beat is taken with nowhere to go.
     - High
     - Two-entry skid, ``ev_ready`` registered from the skid occupancy and the
       credits, and every hold stalls the skid. The skid has three entries
       since row 18.
     - Testbench run ``holds`` (random holds with ``ev_valid`` always 1, one
       update per taken beat) and the RTL assertion that the skid never
       overflows.
   * - 3
     - Four deletes on instruments 0 to 3, all at tick 31, pass DEC with no
       order-bank conflict and then read one level bank at four rows in four
       cycles, so its posted writes never drain.
     - High
     - Level bank ``tick[3:1] ^ instrument[2:0]``. ORET is a second stall
       point that freezes IN to ORET for one cycle. The freeze is replaced by
       the level update loop of row 17.
     - Testbench run ``directed_a`` (consecutive events on one level bank at
       different rows) and the level model, which contains the freeze of
       row 17 (broken copy ``no-freeze``).
   * - 4
     - A modify from tick 10 to tick 26, or a fill beat over two prices,
       changes two levels. With one level slot and one level field, fills at
       two levels give 0.25 fills per cycle per lane (limit 0.5), and a
       following delete sees 14 cycles of latency (limit 11).
     - High
     - Two level-update slots in two level banks, and two level fields in the
       update beat.
     - Testbench run ``workload`` (fill beats at two adjacent ticks, figures
       ``fill_rate`` and ``latency_cycles``) and run ``directed_a``
       (price-moving modifies).
   * - 5
     - Two IDs whose keys differ only in bit 31 share bank, row and a 20-bit
       tag, so a delete of one removes the other.
     - High
     - 21-bit tag. The record is valid 1, tag 21, instrument 5, side 1,
       price 16 and quantity 20, exactly 64 bits.
     - Testbench run ``directed_a`` (an ID pair built with the inverse hash).
   * - 6
     - A 9-bit cycle timestamp wraps at 512 cycles, so an entry seen every
       256 cycles never reaches a timeout of 400. Under full fill load every
       journal bank is busy in every cycle and the sweep gets none.
     - High
     - Time in units of 64 cycles, a guaranteed sweep cycle that holds the
       ingress for a starved bank, and a largest legal timeout of 254 units
       derived in the specification.
     - Testbench runs ``timeout_idle`` (timeout 254 on an idle block) and
       ``timeout_load`` (timeouts under sustained fills), each expiry checked
       against its bound, and the journal model.
   * - 7
     - A FIFO of pipeline depth plus two gives 12 credits for a 13-cycle loop,
       0.92 events per cycle against 1.0. With the credit count at the east
       edge, the 500 ps input budget of ``ev_valid`` leaves about 550 ps to
       cross 450 um.
     - High
     - Credit count and ``ev_ready`` at the west edge, pops returned through
       one register stage, FIFO depth 16 from the credit loop of 13 cycles
       (14 with the plan's ten stages).
     - Testbench run ``workload`` (figure ``event_rate`` of 1.0 with
       ``upd_ready`` at 1). Placed timing of the ``ev_valid`` paths is not yet
       covered.
   * - 8
     - An order outside the window counts at a wrong tick after a base write.
       Its later delete decrements an empty level, which wraps.
     - High
     - A ``WINDOW`` write is applied only for an instrument with no resting
       order, else it is rejected.
     - Testbench run ``directed_a`` (base write with a resting order, also one
       outside the window).
   * - 9
     - The 256th add at one price wraps the 8-bit count to 0, and 17 orders of
       the largest quantity overflow 24 bits.
     - High
     - Adds and increases that would pass 255 orders or 16,777,215 contracts
       are rejected before their order write is posted. A rollback that would
       pass saturates and is counted.
     - Testbench run ``directed_b`` (both bounds and rollback saturation).
   * - 10
     - ``rst_n`` is registered, so in the first cycle of reset ``ev_ready`` is
       still 1 and a beat is taken at the edge that clears the ingress, with no
       update beat after it.
     - Medium
     - ``ev_ready`` is cleared straight from the ``rst_n`` pin.
     - Testbench run ``reset`` (no beat taken from the first edge with
       ``rst_n`` low until the init sweep ends, resets of minimum length in
       mid-traffic).

Later changes of the architecture
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - The plan forwards between adjacent events on one bank. The journal match
       and the level update are then one-cycle loops (a tag compare, a 20-bit
       subtract and a select, and a 24-bit add and a select), and they bound
       the clock.
     - High
     - An event that follows another on one order or journal bank is held one
       cycle at DEC, and adjacent use of one level bank freezes ORET. Reads of
       a bank are then two cycles apart, so a one-entry posted-write buffer and
       forwarding from the write that lands between a read and its use are
       enough. The contention rule of the interface note follows this change.
       For level banks the freeze is replaced by row 17.
     - Pipeline model, and its broken copies without the landing-write
       correction, the buffer correction and the journal-bank hold, and the
       level model's copy without the ORET freeze. Testbench run ``random``
       (contention and backpressure at random). Directed cases for these
       counterexamples are not yet covered.
   * - 12
     - The sweep reads a journal set in a cycle with no event read while the
       posted-write buffer is full. The drain moves into the cycle of the next
       event read, and the next posted write overflows the one-entry buffer.
     - High
     - The sweep reads only in a cycle with no event read and an empty buffer.
       A forced sweep read of a starved bank is the exception of row 21.
     - Pipeline model (broken copy ``sweep-any``) and the RTL assertion on the
       journal buffer in testbench run ``timeout_load``.
   * - 13
     - An entry found expired is confirmed, or freed and taken by a new fill,
       before its TIMEOUT beat arrives. A beat that trusts the sweep rolls
       back a fill that has not expired, and a beat that uses the sweep's
       quantity misses a fill merged into the entry.
     - High
     - The TIMEOUT beat re-checks valid, slot and timestamp at JM and restores
       the quantity read there.
     - Journal model (broken copies ``no-expiry-check`` and
       ``sweep-quantity``). Testbench run ``directed_c`` (a confirm and a new
       fill of the same order offered -24 to +6 cycles around the sweep of
       the set, row 24). A fill merged into an expired entry is not directed.
   * - 14
     - After a saturated rollback the level counts on modulo 2^24. When its
       orders leave, the empty level keeps a quantity near 2^24 and refuses
       every add at that price until reset.
     - Medium
     - A decrease that would take a level below 0 leaves it at 0, so the
       level is 0 again once it is empty. The interface note gives the rule.
     - Journal model (broken copy ``wrap-below-zero``). Not yet covered by the
       testbench.
   * - 15
     - The bound check needs the level word, which the plan reads at LRD,
       after the order write has been posted at JM.
     - High
     - The level read is issued at JM from registers and the word returns in
       LCHK. The order write is formed in JM for both outcomes of the bound
       check and waits one cycle in its lane, so it is posted after the check.
       An event two cycles behind an add or modify on its set would take the
       waiting write before the check, so DEC holds it for one cycle while
       any level is near a bound, and the RTL asserts that no forwarded
       waiting write is refused.
     - Testbench runs ``directed_b`` (adds and modifies at both bounds) and
       ``directed_c`` (refused adds and modifies at a full level, each
       followed by an event on the same order), and the pipeline model
       (broken copies ``no-check-hold`` and ``no-waiting-forward``).
   * - 16
     - Synthesis with four fill lanes gave 112,140 cells against the planned
       50,000.
     - Medium
     - ``FILL_LANES`` is 2, chosen at trial synthesis (93,943 cells with the
       same RTL), the nearest to the plan. Fill beats are taken one every
       second cycle, which still gives 0.5 fills per cycle per lane.
     - Testbench run ``workload`` (figures ``fill_rate`` 1.0 over two lanes,
       ``fill_lanes`` 2 and ``latency_cycles`` 9). Four lanes are not in the
       bench runs.
   * - 17
     - The ORET freeze for adjacent use of one level bank needs the hit
       record's level bank and fans out to every front register and bank
       port. It was the longest path of the block in synthesis and in the
       first placement.
     - High
     - The level update is a one-cycle loop in LCHK. The result register of
       the event one cycle ahead replaces the read word, and the level bank's
       five-entry posted-write buffer corrects it for events further ahead.
       The freeze comes from registers only: a level bank with four writes
       outstanding, or a late read at LCHK. Level-bank contention no longer
       holds, so the block is faster than the interface note's contention
       model for level banks.
     - Testbench runs ``directed_a`` (consecutive events on one level bank at
       different rows), ``directed_c`` (events on one set, bank and level at
       distances 0 to 4, and events whose two levels share a level bank) and
       ``random``, with the RTL assertions on the level buffer and the late
       read. The level model contains the loop, both freezes and the
       occupancy forwarding (broken copies ``no-loop``, ``no-freeze``,
       ``no-crowded-freeze``, ``no-occupancy-forward`` and ``no-reread``). A
       directed case with events at a new row of level bank 1 in every cycle
       is in ``directed_a``. The testbench cannot see the freeze itself, and
       ``directed_c`` confirms its outstanding-write case through the latency
       of the event behind a freeze run (row 27). ``directed_c`` also sends
       six adds to six rows of each level bank in adjacent cycles, so that the
       fourth add reaches JM with three writes outstanding, and checks that
       the fifth is offered exactly 12 cycles after it is taken.
   * - 18
     - With the freeze in ``ev_ready`` the path from the middle of the block
       to the west edge is too long. Without it, a beat can be taken in a
       freeze cycle with both skid entries in use.
     - High
     - Three-entry skid, with ``ev_ready`` computed without the freeze. The
       third entry takes the beat of a freeze cycle.
     - Testbench run ``holds`` (random holds with ``ev_valid`` always 1) and
       the RTL assertion that the skid never overflows.
   * - 19
     - Beats taken two cycles apart behind a held beat issue back to back,
       meet holds of their own and keep a backlog of 5 to 7 cycles, so events
       without contention see 16 to 17 cycles of latency (limit 11).
     - High
     - After any hold at DEC or ORET the ingress takes no new beat until the
       skid is empty.
     - The latency check of testbench runs ``random``, ``holds`` and
       ``workload`` (11 cycles for events the testbench counts as
       uncontended).
   * - 20
     - A frozen read at OREQ is repeated, and a forced sweep read takes a
       cycle ahead of the drains, so one order or journal bank can miss two
       drain slots and a one-entry posted-write buffer overflows.
     - High
     - Two-entry posted-write buffers in the order and journal bank ports.
     - The pipeline model (broken copy ``one-entry``) and the RTL assertion on
       the bank port buffer, which fired in ``random``
       runs with one entry and is active in every run.
   * - 21
     - The guaranteed sweep held the whole ingress until the starved bank was
       idle with an empty buffer, 8 cycles under sustained fills. Fills into
       one journal bank every second cycle, with its sweep reads, overflowed
       that bank's posted-write buffer.
     - High
     - A journal bank without a sweep read for 36 to 48 cycles (the limit
       differs by bank) takes no new event read at DEC until its sweep read
       is issued, and that read goes ahead of the bank's posted writes. DEC
       holds an event whose order or journal bank has a full buffer. The
       largest legal timeout stays 254 units.
     - Testbench runs ``timeout_load`` (journal bank 2 busy in every cycle,
       expiries checked against their bound at a timeout of 4 units) and
       ``directed_c`` (fills into one journal bank every second cycle while the
       sweep runs). The bound at a timeout of 254 under load, and the wait of
       expired entries for insertion, are not yet covered.

Findings of the second review of the plan
-----------------------------------------

A second review worked concrete cases through the plan. Each case below held
for the plan, and the table gives the design's answer as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - A level holds 255 orders. An add at that level is taken and a delete of
       the same order one cycle later. If the delete sees the add by
       forwarding before the add's bound check refuses it, the level loses an
       order that still rests. If unchecked adds are not forwarded, the delete
       misses an accepted add. A refused modify fails the same way.
     - High
     - The order write waits in its lane until the bound check in LCHK
       decides it. The waiting write is forwarded as if the check passes, and
       while any level is near a bound (240 orders or 2,097,152 contracts,
       counted from every level write-back) DEC holds an event whose order set
       has an add or modify two cycles ahead, so a refusal can never meet a
       forwarded write. An RTL assertion checks that no forwarded write is
       refused.
     - Testbench run ``directed_b`` (refused adds at the 255-order bound and
       at the quantity bound, followed 0 to 3 cycles later by a delete, a
       modify, a fill or a new add of the same order, and refused modifies
       with followers) and ``directed_c``, in which the hold is taken 270
       times and the assertion fires with the hold disabled. The pipeline
       model fails without the hold (broken copy ``no-check-hold``).
   * - 23
     - A window base write is taken a few cycles after an add of an empty
       instrument. If the write checks the order count before the add is
       counted, it is accepted, and the order later lowers the wrong level.
     - Medium
     - A configuration beat follows the event before it by three cycles, when
       every count that the event changes is settled, and holds the ingress
       until it has been applied. The interface note states the rule.
     - Testbench run ``config`` (a ``WINDOW`` write 1 to 16 cycles after an
       add, always refused, and an add just behind an accepted write, which
       uses the new base).
   * - 24
     - An entry found expired is confirmed and then taken by a new fill of the
       same order before its ``TIMEOUT`` beat arrives. A beat that checks only
       valid and slot rolls back the new fill.
     - High
     - The beat carries the slot and timestamp that the sweep read, and JM
       rolls back only when the entry, with forwarded writes, is pending with
       the same slot and timestamp (row 13).
     - Testbench run ``directed_c`` (a confirm and a new fill of 20 offered
       -24 to +6 cycles around the measured sweep of the set, which always
       leaves 70 contracts) and the journal model.
   * - 25
     - Registers in front of every SRAM input pin, as the plan proposes for
       hold, add a cycle to every memory read, and latency becomes 12 cycles.
     - Medium
     - Not adopted. Read addresses and enables drive the SRAMs from the
       pipeline registers, and the 50 ps of hold at the SRAM inputs is met by
       hold buffers in the repair after the clock tree, whose cells are
       counted in the layout runs.
     - Testbench run ``workload`` (9 cycles for every event kind) and hold at
       the SRAM pins in the sign-off timing of the routed runs.
   * - 26
     - Both entries of one journal set expire, and two ``TIMEOUT`` beats are
       inserted in succession. An event already taken waits two cycles, and
       its latency reaches 11 or more without contention.
     - High
     - A ``TIMEOUT`` beat enters DEC only with the skid empty, and the
       ingress lowers ``ev_ready`` for one cycle for each beat to make that
       gap, so no taken event waits for one. The RTL assertion
       ``timeout_behind_beat`` holds it in every run.
     - Testbench run ``timeout_pair`` (both entries of a set expiring in one
       sweep read, and streams of ``TIMEOUT`` beats from two journal banks,
       under contention-free traffic with the 11-cycle bound checked strictly).
       Before the fix, 513 of 792 events in that run exceeded 11 cycles.

Findings of the pipeline and level models
-----------------------------------------

The pipeline and level models were brought up to the level read stage after
the RTL. The models pass, and the rows below record where they differ from
the reasoning of the specification. No RTL change follows from them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - Three events in adjacent cycles write level bank 0: one level, then
       two levels at two other rows, then two levels at two rows again, each
       pair with a late read. The event behind them is frozen at ORET for
       five cycles in a row, one for the late read and four for outstanding
       writes, so the repeated read at OREQ takes five drain slots of one
       order or journal bank, not the two that the buffer sizing counts.
     - Low
     - None. The pipeline model with freeze runs of up to five cycles finds
       no overflow of the two-entry buffers, and the frozen event is five
       cycles late behind events that the testbench counts as contended.
     - Level model (runs of more than five freeze cycles fail) and pipeline
       model. Testbench run ``directed_c`` sends the three events and an add
       in level bank 1 behind them, and checks that the add's update beat is
       offered exactly 14 cycles after it is taken, nine plus the five
       freeze cycles.
   * - 28
     - The level buffer sizing assumes that the two level slots of one event
       write one bank in the same cycle. Two levels in one bank at different
       rows are read and written a cycle apart, so a bank takes at most one
       write per cycle, and the level model never finds more than four
       entries in use.
     - Low
     - None. The RTL keeps five entries, and the fifth is spare at the
       present freeze threshold. With three entries the level model
       overflows.
     - Level model. The RTL assertion on the level buffer is active in every
       testbench run.
   * - 29
     - Events that read a level without writing it (a confirming modify) in
       every cycle keep a bank busy without a freeze, since the freeze counts
       writes only. A posted level write then stays in the buffer and its
       macro word falls behind without limit.
     - Low
     - None. The entry corrects every read, and later writes to its row
       replace it in place. The level model leaves the macro copy undefined
       while an entry holds the word.
     - Level model. Not covered by the testbench.

Findings of the review of the late changes
------------------------------------------

Each late change had one review that saw only the specification and its
patch (the interface, the RTL and the patches in eco/). The reviewer worked
the cases through the patched text and RTL, with a simulation of its own
against the interface rules. With q the order's quantity after a fill, f
the pending fill and n a modify's new quantity at the order's price, the
first ECO 1 patch took every n > q as a partial confirmation. The ECO
testbench runs are ``+test=timeout_idle +then=split_fill`` (ECO 1) and
``+test=directed_a +then=overflow_flag`` (ECO 2).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1.1
     - Add 100, fill 40, modify to 150 at the same price. The request and
       the base roll the fill back (``ROLLED_BACK``, level 150). The patch
       gave ``CONFIRMED`` at level 60 and kept 90 pending until a
       ``TIMEOUT`` beat, so the book stayed below the exchange's quantity.
     - High
     - The partial case is only q < n < q + f, decided at JM in
       ``sbr_journal_match`` (n > q from the carry of the merge adder, n <
       q + f from a compare with the q + f already formed). ORET is the
       base's, and every other modify is applied exactly as in the base.
     - ``split_fill`` (``case_modify_above_fill``: modifies to 100, 150, 80
       and 60, forwarded and read from the bank, in and outside the
       window; ``case_split_fill``), ``directed_a``.
   * - E1.2
     - A raise above q + f at a level near 16,777,215 skipped ``REJ_BOUND``
       and saturated the level at the later rollback, which then stayed
       below the sum of its orders.
     - High
     - Fixed with E1.1: such a raise is a rollback with a bound check.
     - ``split_fill`` (``case_raise_at_bound``: ``REJ_BOUND``,
       ``COUNT_SATURATE`` 0, level 590 after the deletes).
   * - E1.3
     - The patch added terms to the ORET decision (level A's minus, confirm,
       rollback, status, bound check), whose registers had 3 to 66 ps of
       placed slack, and its timing note covered only the JM select.
     - Medium
     - ORET and ``sbr_resolve`` are the base's. Every new gate lies between
       JM registers. In the synthesized fill lane the worst new paths
       arrive 91 and 81 ps later, against 149 to 169 ps of placed slack.
     - Not timed on a placed ECO netlist. The hand edit of ``make
       eco-mutants`` that writes level A for a partial case is caught.
   * - E1.4
     - For an order outside its window the interface gave two statuses for
       a confirming modify (``CONFIRMED`` and ``OUT_OF_WINDOW``).
     - Medium
     - The sentence reads "unless the modify confirmed or rolled back a
       fill".
     - ``split_fill`` (``case_modify_above_fill`` outside the window:
       ``CONFIRMED`` with no level for 80 and 60).
   * - E1.5
     - The *Late changes* bullet, the journal table and the journal model's
       data property still described the base.
     - Low
     - Rewritten. The journal model applies the partial modify, and its
       data property reads "the last quantity that the exchange gave the
       order".
     - ``make model`` on the patched journal model (reaches only q 0, f 2,
       n 1 at its sizes). Not run in CI.
   * - E2.1
     - The *Late changes* bullet still called ``STATUS`` bit 0 reserved.
     - Low
     - The bullet places the flag at bit 0 and points to the ECO 2 section.
     - Text only.
