--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -96,8 +96,9 @@
 
 The journal match is kept in its own module (``sbr_journal_match``) with its
 registers named. It compares the slot of the order with both entries of the
-journal set, subtracts 20 bits and selects. The remainder of the subtract is
-computed already, for the first late change.
+journal set, subtracts 20 bits and selects. Where a modify keeps part of a
+fill pending (see Late changes), the select writes the remainder of the
+subtract, the new quantity less the order's, into the entry.
 
 Memories
 --------
@@ -846,6 +847,35 @@
   set-full condition (the fill applies with status ``UNJOURNALED``), and bit 0
   of ``STATUS`` is reserved for the flag and reads 0.
 
+Partial confirmation (ECO 1)
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The lane already compares a modify's new quantity with the quantity of both
+ways, in parallel with the tag compare, for the fill check (a modify carries
+its new quantity where a fill carries its own). At ORET a modify at the
+order's price with a pending fill and a new quantity above the order's is
+therefore a confirming modify, as one that agrees. It writes no order and no
+level and has no bound check, and its beat reports level A with status
+``CONFIRMED``. Its level change takes the new quantity as the quantity that
+leaves, so that the reported level is the one read. Only its journal write
+differs. Where a
+confirmation clears the entry, the select in ``sbr_journal_match`` keeps the
+entry's valid bit, slot and timestamp and writes the remainder ``n - q``.
+The remainder is subtracted from JM registers in parallel with the merged
+fill quantity, and the select between them comes from a register, so the
+journal write gains one input of its quantity select and no compare. The
+synthesized netlist has no remainder, because nothing used it, so the ECO
+adds the subtract.
+
+A modify that does not lower the order (``n >= q + f``) keeps ``n - q``
+pending like one that lowers it by less than the fill. Telling the two apart
+needs ``q + f``, which is known only after the way and entry selects at ORET.
+A three-input compare behind them would lengthen the ORET decision, which had
+3 to 66 ps of setup slack at its registers in the placement of the frozen
+RTL (run place-closure-o, timed again with its placement parasitics), and two
+such compares in parallel with the tag compare, one for each
+way, would take more than the 250 instances that an ECO may add.
+
 Estimates
 ---------
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -127,7 +127,7 @@
 Code   Name             Meaning
 ====== ================ =============================================================
 0      APPLIED          event applied
-1      CONFIRMED        a delete or modify agreed with the order's pending fill, which is confirmed
+1      CONFIRMED        a delete or modify agreed with the order's pending fill, which is confirmed, or a modify at the order's price kept part of its quantity pending (see Event rules)
 2      ROLLED_BACK      a delete or modify disagreed with the pending fill; the fill was rolled back and the event applied
 3      TIMEOUT          beat of the rollback sequencer: a pending fill timed out and was rolled back
 4      UNJOURNALED      fill applied without a journal entry, because its journal set was full
@@ -206,9 +206,18 @@
   unknown ID, with nothing changed. With a pending fill, the modify agrees when
   the new price equals the order's price and the new quantity equals ``q``: the
   fill is confirmed (its entry cleared), nothing else changes, and the status is
-  ``CONFIRMED``. When it disagrees, the fill is rolled back first (the order and
-  its level regain ``f``, the entry is cleared) and the modify is then applied as
-  below with status ``ROLLED_BACK``. The modify moves the order to the new
+  ``CONFIRMED``. At the order's price, a new quantity ``n`` above ``q`` also
+  agrees, but keeps ``n - q`` pending: the entry keeps its slot and timestamp
+  and its quantity becomes ``n - q``, the order and its level keep ``q``, and
+  the status is ``CONFIRMED``. A modify that lowers the order by less than the
+  fill (``q < n < q + f``) thus confirms ``q + f - n`` contracts of it, and one
+  that does not lower it (``n >= q + f``) confirms none and leaves ``n - q``,
+  at least ``f``, pending. Such a modify changes no level and is never
+  refused with ``REJ_BOUND``. A new price, or a new quantity below ``q`` (the
+  order lowered by more than the fill), disagrees. When it disagrees, the fill
+  is rolled back first (the order and its level regain ``f``, the entry is
+  cleared) and the modify is then applied as below with status
+  ``ROLLED_BACK``. The modify moves the order to the new
   quantity and price. At an unchanged price the level changes by the difference;
   at a new price the old level loses the old quantity and one order and the new
   level gains the new quantity and one order. ``REJ_BOUND`` is given when the
@@ -273,6 +282,14 @@
 the same timestamp. Its rollback restores the entry's quantity at that point,
 including fills merged into the entry after it expired.
 
+An entry that a modify left pending with ``n - q`` is an entry like any
+other, and every rule above takes its quantity as the order's pending fill
+``f``. A later fill of the order adds to it, and a later delete or modify
+agrees with it, leaves part of it pending again or rolls it back. A
+``TIMEOUT`` beat rolls back the quantity still pending, and that rollback is
+not refused even where the modify raised the order. The modify keeps the
+timestamp, so the timeout still runs from the fill that wrote the entry.
+
 Configuration registers
 -----------------------
 
