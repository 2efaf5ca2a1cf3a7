--- a/rtl/sbr_fill_lane.sv
+++ b/rtl/sbr_fill_lane.sv
@@ -339,6 +339,7 @@
     .entry_free       (entry_free_q),
     .fill             (action_q.fill),
     .clear            (action_q.confirm || action_q.rollback || action_q.restore),
+    .keep             (action_q.partial),
     .fill_quantity    (fill_quantity_q),
     .order_quantity   (record.quantity),
     .new_quantity     (jm_slot.quantity),
--- a/rtl/sbr_journal_match.sv
+++ b/rtl/sbr_journal_match.sv
@@ -15,6 +15,7 @@
   input  logic           entry_free,
   input  logic           fill,
   input  logic           clear,
+  input  logic           keep,             // with clear, the entry keeps the remainder
   input  logic [19:0]    fill_quantity,
   input  logic [19:0]    order_quantity,
   input  logic [19:0]    new_quantity,
@@ -44,7 +45,11 @@
   always_comb begin
     entry_new = entry_old;
     write = 1'b0;
-    if (clear) begin
+    if (clear && keep) begin
+      entry_new.quantity = remainder;
+      write = 1'b1;
+    end
+    else if (clear) begin
       entry_new = '0;
       write = 1'b1;
     end
--- a/rtl/sbr_pkg.sv
+++ b/rtl/sbr_pkg.sv
@@ -159,6 +159,7 @@
   } lane_result_t;
 
   typedef struct packed {
+    logic partial;       // confirm that keeps n - q pending
     logic write_add;
     logic modify;
     logic confirm;
--- a/rtl/sbr_resolve.sv
+++ b/rtl/sbr_resolve.sv
@@ -182,8 +182,12 @@
         decision.instrument = first.record.instrument;
         decision.side = first.record.side;
         first_action.modify = live;
-        first_action.confirm = live && first.pending && first.agree;
-        first_action.rollback = live && first.pending && !first.agree;
+        // A new quantity above the order's at its price keeps the difference
+        // pending. A modify carries its new quantity in the access, so the
+        // lane's fill check has compared it with both ways already.
+        first_action.partial = live && first.pending && !move && !first.fill_ok;
+        first_action.confirm = live && first.pending && (first.agree || first_action.partial);
+        first_action.rollback = live && first.pending && !first.agree && !first_action.partial;
         if (slot.quantity == '0)
           decision.status = ST_REJ_FORMAT;
         else if (!first.found)
@@ -204,7 +208,8 @@
         decision.level_a.lose = move;
         decision.level_a.restore = restore;
         decision.level_a.plus = move ? '0 : slot.quantity;
-        decision.level_a.minus = first.record.quantity;
+        // A confirmation that keeps n - q pending reports its level as read.
+        decision.level_a.minus = first_action.partial ? slot.quantity : first.record.quantity;
         decision.level_a.extra = restore;
         decision.level_a.instrument = first.record.instrument;
         decision.level_a.side = first.record.side;
