--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -96,8 +96,9 @@
 
 The journal match is kept in its own module (``sbr_journal_match``) with its
 registers named. It compares the slot of the order with both entries of the
-journal set, subtracts 20 bits and selects. The remainder of the subtract is
-computed already, for the first late change.
+journal set, subtracts 20 bits and selects. For a partial confirmation (see
+Late changes) the select writes the remainder of the subtract, the new
+quantity less the order's, into the entry.
 
 Memories
 --------
@@ -820,6 +821,19 @@
   set-full condition (the fill applies with status ``UNJOURNALED``), and bit 0
   of ``STATUS`` is reserved for the flag and reads 0.
 
+Partial confirmation (ECO 1)
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+ORET decides a partial confirmation together with the other outcomes of a
+modify. From then on the event passes the pipeline as a confirming modify,
+with no order write, no level write and no bound check, and its beat reports
+level A unchanged with status ``CONFIRMED``. Only its journal write differs.
+Where a confirmation clears the entry, the select in ``sbr_journal_match``
+keeps the entry's valid bit, slot and timestamp and writes the remainder
+``n - q``. The remainder is subtracted from JM registers in parallel with the
+merged fill quantity, and the select between them comes from a register, so
+the journal write gains one input of its quantity select and no compare.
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
+1      CONFIRMED        a delete or modify agreed with the order's pending fill, which is confirmed, or a modify confirmed part of it
 2      ROLLED_BACK      a delete or modify disagreed with the pending fill; the fill was rolled back and the event applied
 3      TIMEOUT          beat of the rollback sequencer: a pending fill timed out and was rolled back
 4      UNJOURNALED      fill applied without a journal entry, because its journal set was full
@@ -206,9 +206,15 @@
   unknown ID, with nothing changed. With a pending fill, the modify agrees when
   the new price equals the order's price and the new quantity equals ``q``: the
   fill is confirmed (its entry cleared), nothing else changes, and the status is
-  ``CONFIRMED``. When it disagrees, the fill is rolled back first (the order and
-  its level regain ``f``, the entry is cleared) and the modify is then applied as
-  below with status ``ROLLED_BACK``. The modify moves the order to the new
+  ``CONFIRMED``. At the order's price, a new quantity ``n`` with
+  ``q < n < q + f`` confirms part of the fill: ``q + f - n`` contracts are
+  confirmed, the entry keeps the other ``n - q`` pending with its slot and
+  timestamp, nothing else changes, and the status is ``CONFIRMED``. Any other
+  modify disagrees, including a new quantity below ``q`` (the order lowered by
+  more than the fill) or of ``q + f`` and above. When it disagrees, the fill is
+  rolled back first (the order and its level regain ``f``, the entry is
+  cleared) and the modify is then applied as below with status
+  ``ROLLED_BACK``. The modify moves the order to the new
   quantity and price. At an unchanged price the level changes by the difference;
   at a new price the old level loses the old quantity and one order and the new
   level gains the new quantity and one order. ``REJ_BOUND`` is given when the
@@ -273,6 +279,13 @@
 the same timestamp. Its rollback restores the entry's quantity at that point,
 including fills merged into the entry after it expired.
 
+An entry that a modify confirmed in part stays pending with the remaining
+quantity, and every rule above treats that quantity as the order's pending
+fill ``f``. A later fill of the order adds to it, and a later delete or modify
+agrees, confirms in part again or rolls back against it. A ``TIMEOUT`` beat
+rolls back the remaining quantity only. The partial confirmation keeps the
+timestamp, so the timeout still runs from the fill that wrote the entry.
+
 Configuration registers
 -----------------------
 
