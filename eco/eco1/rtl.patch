--- a/rtl/sbr.sv
+++ b/rtl/sbr.sv
@@ -334,6 +334,8 @@
   logic [FILL_LANES-1:0][10:0]   waiting_targets;
   decision_t                     jm_decision;
   logic                          jm_merge;
+  logic [FILL_LANES-1:0]         lane_partial;
+  logic                          jm_partial;       // a modify confirms part of its fill
 
   for (genvar l = 0; l < FILL_LANES; l++) begin : g_lane
     access_t access;
@@ -370,11 +372,13 @@
       .action        (lane_action[l]),
       .jm_slot       (jm_slot),
       .jm_checked    (jm_decision.bound_check),
+      .jm_moved      (jm_decision.level_a.lose),
       .now           (now),
       .order_wait    (order_waits[l]),
       .wait_next     (wait_nexts[l]),
       .journal_write (journal_writes[l]),
       .journal_banks (journal_write_banks[l]),
+      .partial       (lane_partial[l]),
       .reject        (reject),
       .order_write   (order_writes[l]),
       .write_banks   (order_write_banks[l]),
@@ -449,6 +453,7 @@
     .buffer_next  (level_buffer_next),
     .freeze       (freeze),
     .near         (near),
+    .jm_partial   (jm_partial),
     .read_valid   (level_read_valid),
     .read_row     (level_read_row),
     .read_data    (level_read_data),
@@ -500,6 +505,8 @@
     jm_merge <= oret_merge;
   end
 
+  assign jm_partial = |lane_partial;
+
   always_comb begin
     jm_report = '0;
     jm_report.valid = jm_slot.valid;
@@ -507,7 +514,7 @@
     jm_report.split_first = jm_slot.split_first;
     jm_report.split_second = jm_slot.split_second;
     jm_report.drop = jm_slot.op == OP_TIMEOUT && jm_decision.drop;
-    jm_report.status = jm_decision.status;
+    jm_report.status = jm_partial ? ST_CONFIRMED : jm_decision.status;
     jm_report.fill2 = jm_decision.fill2;
     jm_report.names_book = jm_decision.names_book;
     jm_report.instrument = jm_decision.instrument;
--- a/rtl/sbr_fill_lane.sv
+++ b/rtl/sbr_fill_lane.sv
@@ -27,11 +27,13 @@
   // JM
   input  slot_t                            jm_slot,
   input  logic                             jm_checked,
+  input  logic                             jm_moved,         // the modify names a new price
   input  logic [8:0]                       now,
   output order_waiting_t                   order_wait,
   output logic                             wait_next,        // a waiting write in the next cycle
   output journal_write_t                   journal_write,
   output logic [3:0]                       journal_banks,    // the bank of the journal write, decoded
+  output logic                             partial,          // the modify confirms part of its fill
   // LCHK
   input  logic                             reject,
   output order_write_t                     order_write,
@@ -322,8 +324,11 @@
   logic [19:0]   quantity_filled;
   logic [19:0]   quantity_restored;
   logic [19:0]   remainder;
+  order_record_t set_record [2];
 
   assign record = way_q ? set_q[127:64] : set_q[63:0];
+  assign set_record[0] = set_q[63:0];
+  assign set_record[1] = set_q[127:64];
 
   sbr_journal_match u_journal_match (
     .clk              (clk),
@@ -339,13 +344,17 @@
     .entry_free       (entry_free_q),
     .fill             (action_q.fill),
     .clear            (action_q.confirm || action_q.rollback || action_q.restore),
+    .price_kept       (action_q.modify && action_q.rollback && !jm_moved),
     .fill_quantity    (fill_quantity_q),
     .order_quantity   (record.quantity),
+    .way              (way_q),
+    .way_quantity     ({set_record[1].quantity, set_record[0].quantity}),
     .new_quantity     (jm_slot.quantity),
     .now              (now),
     .quantity_filled  (quantity_filled),
     .quantity_restored(quantity_restored),
     .remainder        (remainder),
+    .partial          (partial),
     .journal_write    (journal_write),
     .write_banks      (journal_banks)
   );
@@ -355,7 +364,8 @@
   // registered, so the check selects after the register and stays off the
   // set merge. A refused add or modify writes its set back unchanged, so
   // that every write is posted whatever the check decides, and the
-  // forwarding selects need not wait for it.
+  // forwarding selects need not wait for it. A partial confirmation writes
+  // its record back unchanged and is never refused.
   order_record_t record_taken;
   order_record_t record_kept;
   logic          write_taken;
@@ -372,7 +382,8 @@
       if (action_q.rollback)
         record_kept.quantity = quantity_restored;
       record_taken.price = jm_slot.price;
-      record_taken.quantity = jm_slot.quantity;
+      if (!partial)
+        record_taken.quantity = jm_slot.quantity;
       write_taken = !action_q.confirm;
     end
     else if (action_q.remove) begin
--- a/rtl/sbr_journal_match.sv
+++ b/rtl/sbr_journal_match.sv
@@ -15,40 +15,86 @@
   input  logic           entry_free,
   input  logic           fill,
   input  logic           clear,
+  input  logic           price_kept,       // with clear, the rollback of a modify at the order's price
   input  logic [19:0]    fill_quantity,
   input  logic [19:0]    order_quantity,
+  input  logic           way,              // the way of the order record
+  input  logic [1:0][19:0] way_quantity,   // the order quantity of each way
   input  logic [19:0]    new_quantity,
   input  logic [8:0]     now,
   output logic [19:0]    quantity_filled,
   output logic [19:0]    quantity_restored,
   output logic [19:0]    remainder,
+  output logic           partial,          // the modify confirms part of the fill
   output journal_write_t journal_write,
   output logic [3:0]     write_banks       // the bank of the journal write, decoded
 );
 
   journal_entry_t entry_old;
   journal_entry_t entry_new;
+  journal_entry_t set_entry [2];
   logic [19:0]    pending_sum;
   logic [63:0]    set_new;
   logic           write;
 
   assign entry_old = entry ? journal_set[63:32] : journal_set[31:0];
+  assign set_entry[0] = journal_set[31:0];
+  assign set_entry[1] = journal_set[63:32];
 
   // ARITHMETIC
-  assign pending_sum = entry_old.quantity + fill_quantity;
+  // A modify never merges a fill, and its access carries n as the fill
+  // quantity, so the merge adder forms n - q for it.
+  assign pending_sum = (price_kept ? ~order_quantity : entry_old.quantity)
+                       + fill_quantity + 20'(price_kept);
   assign quantity_filled = order_quantity - fill_quantity;
   assign quantity_restored = order_quantity + entry_old.quantity;
   assign remainder = new_quantity - order_quantity;
 
+  // PARTIAL CONFIRMATION
+  // A modify at the order's price that lowers it by less than the fill
+  // (q < n < q + f) keeps n - q pending. It reaches JM as a rollback, and
+  // n = q never does.
+  // Both tests are made for each way and entry from the registered sets, so
+  // that the late way and entry selects only pick a finished flag.
+  // n < q + f is one carry chain over the carry-save sum of q, f and ~n.
+  // Its bit 20 is inverted where q + f carries out, so that it wraps at 20
+  // bits as quantity_restored does.
+  function automatic logic below_restored(input logic [19:0] n, input logic [19:0] q, input logic [19:0] f);
+    logic [19:0] sum_bits;
+    logic [19:0] carry_bits;
+    logic [20:0] total;
+    logic [20:0] restored;
+    sum_bits = q ^ f ^ ~n;
+    carry_bits = (q & f) | (q & ~n) | (f & ~n);
+    total = {1'b0, sum_bits} + {carry_bits, 1'b0};
+    restored = {1'b0, q} + {1'b0, f};
+    return total[20] ^ restored[20];
+  endfunction
+
+  logic [1:0]      way_raised;         // n >= q, with n as the fill quantity
+  logic [1:0][1:0] way_below;          // n < q + f, by way and entry
+
+  always_comb
+    for (int w = 0; w < 2; w++) begin
+      way_raised[w] = fill_quantity >= way_quantity[w];
+      for (int e = 0; e < 2; e++)
+        way_below[w][e] = below_restored(new_quantity, way_quantity[w], set_entry[e].quantity);
+    end
+
+  // The registers behind the lane's stage gate have no reset and keep the
+  // lane's last event while it is idle, so the flag is qualified by the
+  // lane's valid bit.
+  assign partial = price_kept && way_raised[way] && way_below[way][entry] && active;
+
   // ENTRY SELECT
   always_comb begin
     entry_new = entry_old;
     write = 1'b0;
-    if (clear) begin
+    if (clear && !partial) begin
       entry_new = '0;
       write = 1'b1;
     end
-    else if (fill && pending) begin
+    else if (partial || (fill && pending)) begin
       entry_new.quantity = pending_sum;
       write = 1'b1;
     end
--- a/rtl/sbr_level_update.sv
+++ b/rtl/sbr_level_update.sv
@@ -18,6 +18,7 @@
   output logic                  freeze,
   output logic                  near,
   // JM
+  input  logic                  jm_partial,       // the modify confirms part of its fill
   output logic [7:0]            read_valid,
   output logic [7:0][7:0]       read_row,
   // LCHK
@@ -329,8 +330,14 @@
     checked_bank = checked_a ? bank_a : bank_b;
   end
 
+  // A partial confirmation is known only late in JM and arrives as a rollback
+  // with level A a checked writer. Level A is dropped from the LCHK update and
+  // the check, so its slot writes the word back unchanged, and the beat still
+  // reports it from the JM copy of the decision.
   always_ff @(posedge check_clk) begin
     check_decision_q <= issue_decision;
+    check_decision_q.level_a.valid <= issue_decision.level_a.valid && !jm_partial;
+    check_decision_q.bound_check <= issue_decision.bound_check && !jm_partial;
     check_plan_q[0] <= plan_a;
     check_plan_q[1] <= plan_b;
     check_b_in_slot_q <= b_in_slot;
