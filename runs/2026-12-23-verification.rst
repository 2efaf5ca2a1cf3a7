Testbench cases of the second review
====================================

The testbench gained directed cases for the five cases of the second review of
the plan (design review rows 22 to 26) and a twelfth run, ``timeout_pair``.
Each case was first run on the RTL as it stood, before the fixes of this pass.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - RTL before the fixes
     - RTL after the fixes
   * - refused add or modify at a level bound, with followers 0 to 3 cycles later
     - ``directed_b``
     - pass
     - pass
   * - window write 1 to 16 cycles after an add
     - ``config``
     - pass
     - pass
   * - confirm and new fill around the sweep of the entry (-24 to +6 cycles)
     - ``directed_c``
     - pass (70 contracts in every shift)
     - pass
   * - latency of every event kind
     - every run
     - 9 cycles, a lone configuration beat 11
     - 9 cycles
   * - two TIMEOUT beats of one set, and beats of two journal banks, strict 11-cycle bound
     - ``timeout_pair``
     - FAIL: 513 of 792 events over 11 cycles, most at 17
     - pass

The first failing line on the earlier RTL:

.. code-block:: text

   cycle 200853: ... latency 15 cycles, taken in cycle 198505: modify id bf817ae7 qty 11905 price 16945

With both entries of one set expiring under contention-free traffic, the
earlier RTL stayed within 11 cycles (12 events at 10 and 6 at 11 of 4,275),
although taken events waited for the beats. The strict check did not catch
that case, and the stream from two journal banks did. The fix (ingress lowers
``ev_ready`` for each ``TIMEOUT`` beat, which enters DEC only with the skid
empty) passes all twelve runs.

``timeout_pair`` also replaces the testbench's blanket latency exemption
behind guaranteed sweeps by the interface's rule (one excused event per
journal bank and 64 cycles, and the events queued behind it). On the earlier
RTL it failed on one of two generator seeds, at 12 cycles, where other banks'
``TIMEOUT`` beats met a guaranteed sweep. ``timeout_load`` keeps the blanket
exemption, which is wider than the interface allows.

Mutants
-------

====================================== ============ ============
RTL                                    All          Control
====================================== ============ ============
before this pass (earlier record)      26 of 30     16 of 20
TIMEOUT-beat fix, new cases            25 of 30     16 of 20
level read stage (commit 5eba97a)      27 of 30     17 of 20
freeze and forwarding (commit 7143231) 26 of 30     16 of 20
====================================== ============ ============

The draw of mutants follows the RTL, so the rows are not the same mutants.
With the TIMEOUT-beat fix the run missed the bar of 26 by one survivor in
``sbr_level_bank.sv``, which the level read stage rewrote. Survivors that read
as equivalent without proof: the occupancy write enable held at 1 (the mask is
empty when idle), two mutants of the saturating carry of the level update, and
the re-check of a price-moving modify's old level, which can never fail a
bound.

Not covered
-----------

- The testbench cannot see the ORET freeze, so that the case of three writes
  outstanding in one level bank is reached is not confirmed.
- The latency of a ``TIMEOUT`` beat cannot be measured at the ports, so only
  a loose upper bound is printed.
- The simulated timing of the sustained phase of ``timeout_load`` depends on
  the random start values of registers that reset does not clear (51,274 to
  51,516 cycles over three Verilator seeds).
- Events right behind a configuration beat are excused from the latency check
  for eight events.
