--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -96,8 +96,8 @@
 
 The journal match is kept in its own module (``sbr_journal_match``) with its
 registers named. It compares the slot of the order with both entries of the
-journal set, subtracts 20 bits and selects. The remainder of the subtract is
-computed already, for the first late change.
+journal set, subtracts 20 bits and selects. For a modify it also decides
+whether the modify confirms part of the fill (see Late changes).
 
 Memories
 --------
@@ -135,7 +135,7 @@
 =========== ====== ==============================================
 valid       1      entry pending
 slot        2      ``{order bank[0], way}`` of the order
-quantity    20     pending fill quantity
+quantity    20     pending fill quantity, less any part that a modify confirmed
 timestamp   9      time unit (64 cycles) in which the entry was written
 =========== ====== ==============================================
 
@@ -665,15 +665,16 @@
 ~~~~~~~~~~~~~
 
 The journal model (``model/sbr_journal.m``) applies adds, fills, agreeing and
-disagreeing deletes and modifies, and TIMEOUT beats to one journal set with two
-entries. Three order IDs rest in two order banks of that set, so the set can
+disagreeing deletes and modifies, modifies that confirm part of a fill (ECO 1),
+and TIMEOUT beats to one journal set with two entries. Three order IDs rest in two order banks of that set, so the set can
 fill up, and two ticks carry the levels. Quantities are at most 2, and a level
 holds at most 2 orders and 3 contracts. It checks:
 
 - Ownership. A valid entry belongs to a resting order, and an order has at
   most one entry.
-- Data. The order's quantity plus its pending fill is the quantity before the
-  fill, the level count is the number of resting orders, and the level quantity
+- Data. The order's quantity plus its pending fill is the last quantity that
+  the exchange gave the order (its add, its last modify, or its quantity at the
+  last confirmation or unjournaled fill), the level count is the number of resting orders, and the level quantity
   is the sum of the resting quantities, or less after a saturated rollback.
 - Order. A TIMEOUT beat does not roll back a fill that has not expired, and
   queued TIMEOUT beats may be applied in any order.
@@ -694,7 +695,9 @@
 
 It leaves out the timestamp arithmetic (an entry expires in one step, when the
 sweep reads it), the wrap, which the derivation above covers, IDs outside the
-set, and the ECOs.
+set, and ECO 2. With quantities of at most 2, the only partial confirmation
+that it reaches is a modify to 1 of an order at 0 with 2 pending. It adds no
+state, so the model still explores the same 0.74 million states.
 
 Pipeline and level models
 ~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -850,15 +853,70 @@
 Two functional ECOs follow netlist freeze. Each adds or moves at most 250
 instances, and new flops join existing clock leaves and scan chains.
 
-- ECO 1 lets a modify that lowers an order by less than its pending fill
-  confirm the matched part and keep the rest pending in the same entry. It
-  changes the select inside ``sbr_journal_match``, whose registers are named
-  and whose subtract remainder is already computed.
+- ECO 1 lets a modify at the order's price that lowers it by less than its
+  pending fill confirm the matched part and keep the rest pending in the same
+  entry. It is decided at JM inside ``sbr_journal_match``, whose registers are
+  named, and the ORET decision is that of the base.
 - ECO 2 adds a sticky journal-overflow flag, set when a fill finds its set
   full, and read and cleared by configuration. The base already computes the
   set-full condition (the fill applies with status ``UNJOURNALED``), and bit 0
   of ``STATUS`` is reserved for the flag and reads 0.
 
+Partial confirmation (ECO 1)
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+With ``q`` the order's quantity, ``f`` its pending fill and ``n`` the new
+quantity of a modify at the order's price, the base confirms at ``n = q`` and
+rolls back at any other ``n``. ECO 1 confirms ``q + f - n`` contracts of the
+fill when ``q < n < q + f`` and keeps ``n - q`` pending in the same entry.
+Every other modify is applied as in the base.
+
+Telling ``n < q + f`` apart needs ``q + f``, which exists only after the way
+and entry selects at ORET, and the ORET decision registers had 3 to 66 ps of
+setup slack in the placement of the frozen RTL (run place-closure-o). ORET is
+therefore left as it is. A partial case leaves ORET as a rollback at the
+order's price, with level A a writer with a bound check, and the freeze and
+the level reads treat it as one. At JM the order record, the journal entry and
+``n`` are in registers, and the journal match already forms ``q + f`` for the
+rollback. It decides the partial case there and changes four things:
+
+- A modify never merges a fill, and its access carries ``n`` as the fill
+  quantity, so the merge adder forms ``n - q`` for a modify at the order's
+  price. The flag itself is formed beside it, for both ways and both entries
+  of the registered order and journal sets: ``n >= q`` by a compare, and
+  ``n < q + f`` by one carry chain over the carry-save sum of ``q``, ``f`` and
+  ``~n``, wrapped at 20 bits as the restore adder wraps. The late way and
+  entry selects then only pick one of four finished flags. The journal select
+  writes ``n - q`` through the merge path, which keeps the entry's valid bit,
+  slot and timestamp, instead of clearing the entry.
+- The order write takes the record unchanged (quantity ``q``) instead of
+  ``n``. A refused write would take ``q + f``, but a partial case is never
+  refused.
+- Level A and the bound check are dropped as the level update registers the
+  event into LCHK. Level A's slot then writes its word back unchanged, which
+  never saturates, and the beat still reports level A, whose valid bit it
+  takes from the JM copy of the decision.
+- The JM report takes status ``CONFIRMED`` instead of ``ROLLED_BACK``, so
+  ``COUNT_ROLLBACK`` does not count it.
+
+A partial case therefore writes its order set, its journal set and one level
+word, as the rollback would, and it takes the same buffer entries. Its
+reported level is the one read.
+
+Every gate of the change lies between JM registers, inside the one-cycle
+journal match loop. A first form took ``q + f`` from the restore adder after
+the way and entry selects and compared ``n`` with it, so an adder and a
+compare stood in series behind the late way register. Routed, it missed setup
+by 295 ps at SS (run eco1-i). Formed ahead of the selects, the flag's worst
+path starts at the registered journal set, and the patch read 0.0 ps at
+placement after its repair, against -238 ps for the first form (trial
+eco1-partial-a).
+
+The four flags cost cells. The patch adds 1,248 cells (629 for the first
+form), of which 814 form the flag and its selects, so ECO 1 is over the
+specification's 250 instances. Synthesis of whole modules is no guide at this
+size, because the speed mapping rebuilds the logic around the change.
+
 Estimates
 ---------
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -130,7 +130,7 @@
 Code   Name             Meaning
 ====== ================ =============================================================
 0      APPLIED          event applied
-1      CONFIRMED        a delete or modify agreed with the order's pending fill, which is confirmed
+1      CONFIRMED        a delete or modify agreed with the order's pending fill, which is confirmed, or a modify confirmed part of it (see Event rules)
 2      ROLLED_BACK      a delete or modify disagreed with the pending fill; the fill was rolled back and the event applied
 3      TIMEOUT          beat of the rollback sequencer: a pending fill timed out and was rolled back
 4      UNJOURNALED      fill applied without a journal entry, because its journal set was full
@@ -210,7 +210,15 @@
   fill, the modify agrees when the new price equals the order's price and the
   new quantity equals ``q``: the fill is confirmed (its entry cleared), nothing
   else changes, and the status is
-  ``CONFIRMED``. When it disagrees, the fill is rolled back first (the order and
+  ``CONFIRMED``. At the order's price, a new quantity ``n`` with
+  ``q < n < q + f`` (the order lowered by less than the fill) confirms
+  ``q + f - n`` of the fill and keeps ``n - q`` pending. The entry keeps its
+  slot and timestamp and its quantity becomes ``n - q``, the order and its
+  level keep ``q``, the status is ``CONFIRMED`` and the modify is never
+  refused. Its beat reports level A unchanged when the order is in the
+  window, and no counter counts it. Any other modify with a pending fill disagrees: a new price,
+  ``n < q`` (lowered by more than the fill) and ``n >= q + f`` (not lowered).
+  When it disagrees, the fill is rolled back first (the order and
   its level regain ``f``, the entry is cleared) and the modify is then applied as
   below with status ``ROLLED_BACK``. The modify moves the order to the new
   quantity and price. At an unchanged price the level changes by the difference;
@@ -220,7 +228,8 @@
   grows past 16,777,215, at a new price when that level holds 255 orders or its
   quantity plus the new quantity passes 16,777,215. The order and levels then
   stay as they were after any rollback. A modify whose new price is outside the window is
-  applied with status ``OUT_OF_WINDOW`` unless a rollback happened. Level A is
+  applied with status ``OUT_OF_WINDOW`` unless the modify confirmed or rolled
+  back a fill. Level A is
   the level at the old price and level B the level at a new price.
 
 Delete
@@ -286,6 +295,18 @@
 restores the entry's quantity at that point, including fills merged into the
 entry after it expired.
 
+An entry that a modify left pending with ``n - q`` is an entry like any other,
+and the rules above take ``n - q`` as the order's ``f``:
+
+- A later fill of the order merges into it, and its timestamp stays.
+- A later delete agrees when ``q`` is 0. Otherwise it rolls back ``n - q``, so
+  that the order is removed with quantity ``n``.
+- A later modify agrees, confirms part of the entry again or rolls it back by
+  the same rules.
+- A ``TIMEOUT`` beat rolls back ``n - q``, and the order and its level return to
+  ``n``. The modify kept the timestamp, so the bounds above count from the
+  fill that wrote the entry.
+
 Configuration registers
 -----------------------
 
--- a/model/sbr_journal.m
+++ b/model/sbr_journal.m
@@ -21,7 +21,7 @@
     id: OrderId;
     price: Price;
     quantity: Quantity;
-    before_fill: Quantity;    -- quantity before the pending fill, kept for the check only
+    before_fill: Quantity;    -- quantity that the exchange last gave, kept for the check only
   end;
 
   JournalEntry: record
@@ -313,6 +313,14 @@
         confirm(slot, e);
         return;
       endif;
+
+      -- lowered by less than the fill, the matched part confirmed and the rest kept pending
+      if price = order[slot].price & quantity > order[slot].quantity
+         & quantity < order[slot].quantity + journal[e].quantity then
+        journal[e].quantity := quantity - order[slot].quantity;
+        order[slot].before_fill := quantity;
+        return;
+      endif;
       roll_back(slot, e);
     endif;
 
@@ -394,7 +402,7 @@
 
 -- DATA
 
-invariant "order quantity and pending fill give the quantity before the fill"
+invariant "order quantity and pending fill give the exchange's last quantity"
   forall s: Slot do
     order[s].valid ->
       (find_entry(s) = ENTRIES
