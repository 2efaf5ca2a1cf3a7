diff --git a/design.json b/design.json
index 419f821..f78b8e9 100644
--- a/design.json
+++ b/design.json
@@ -4,7 +4,7 @@
   "inc": [],
   "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
   "reset": {"port": "rst_n", "active": "low", "sync": true},
-  "bench": {"top": "sbr_tb", "files": ["tb/sbr_model_pkg.sv", "tb/sbr_stimulus_pkg.sv", "tb/sbr_tb.sv"], "inc": [], "data": [], "seconds": 40, "plusargs": ["+test=workload", "+test=random +seed=1", "+test=holds +seed=2", "+test=random +seed=3 +ready_high", "+test=reset +seed=4", "+test=directed_a", "+test=directed_b", "+test=directed_c", "+test=timeout_idle", "+test=timeout_load +seed=7", "+test=config", "+test=timeout_pair"]},
+  "bench": {"top": "sbr_tb", "files": ["tb/sbr_model_pkg.sv", "tb/sbr_stimulus_pkg.sv", "tb/sbr_tb.sv"], "inc": [], "data": [], "seconds": 40, "plusargs": ["+test=workload", "+test=random +seed=1 +power_up +verilator+rand+reset+2 +verilator+seed+2", "+test=holds +seed=2 +power_up +verilator+rand+reset+2 +verilator+seed+5", "+test=random +seed=3 +ready_high +power_up +verilator+rand+reset+2 +verilator+seed+44", "+test=reset +seed=4 +then=modify_followers", "+test=directed_a", "+test=directed_b +power_up +verilator+rand+reset+2 +verilator+seed+47", "+test=directed_c +power_up +verilator+rand+reset+2 +verilator+seed+57", "+test=timeout_idle +then=split_fill", "+test=timeout_load +seed=7", "+test=config +power_up +verilator+rand+reset+2 +verilator+seed+59", "+test=timeout_pair"]},
   "spec": "doc/spec.rst",
   "model": "tb/sbr_model_pkg.sv",
   "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
diff --git a/tb/sbr_model_pkg.sv b/tb/sbr_model_pkg.sv
index 1a2c9e7..3c9d584 100644
--- a/tb/sbr_model_pkg.sv
+++ b/tb/sbr_model_pkg.sv
@@ -643,6 +643,7 @@ package sbr_model_pkg;
       bit refused;
       int entry;
       longint level;
+      bit [19:0] resting;
       new_qty = beat[51:32];
       new_price = beat[67:52];
       order = lookup(beat[31:0]);
@@ -669,6 +670,15 @@ package sbr_model_pkg;
           report_level(0, inst, side, price);
           return;
         end
+        // part kept pending
+        resting = order_qty[order.bank][order.row][order.way];
+        if (new_price == price && new_qty > resting &&
+            int'(new_qty) < int'(resting) + int'(entry_qty[order.bank >> 1][order.row][entry])) begin
+          entry_qty[order.bank >> 1][order.row][entry] = new_qty - resting;
+          out.status = ST_CONFIRMED;
+          report_level(0, inst, side, price);
+          return;
+        end
         rollback(order, entry);
         rolled = 1;
       end
diff --git a/tb/sbr_stimulus_pkg.sv b/tb/sbr_stimulus_pkg.sv
index 19d9ed3..1bfc92b 100644
--- a/tb/sbr_stimulus_pkg.sv
+++ b/tb/sbr_stimulus_pkg.sv
@@ -140,7 +140,7 @@ package sbr_stimulus_pkg;
             book_members[{beat[36:32], beat[37]}].push_back(beat[31:0]);
           end
         KIND_MODIFY:
-          if (status == ST_CONFIRMED || status == ST_ROLLED_BACK || status == ST_REJ_BOUND)
+          if (!predictor.has_pending(beat[31:0]))
             forget_pending(beat[31:0]);
         KIND_DELETE:
           if (!is_reject(status))
@@ -658,7 +658,8 @@ package sbr_stimulus_pkg;
       put(modify_beat(noise(), 32'hDEAD_0005, 0, 1011), ST_REJ_FORMAT);
       put(delete_beat(noise(), 32'hDEAD_0005), ST_REJ_NOT_FOUND);
       put(fill_beat(noise(), ids[4], 500, 0, 0, 0, 0), ST_APPLIED);
-      put(modify_beat(noise(), ids[4], 7, 1011), ST_ROLLED_BACK);
+      put(modify_beat(noise(), ids[4], 7, 1011), ST_CONFIRMED);
+      put(modify_beat(noise(), ids[4], 500, 1011), ST_ROLLED_BACK);
       put(delete_beat(noise(), ids[4]), ST_APPLIED);
     endfunction
 
@@ -1284,6 +1285,251 @@ package sbr_stimulus_pkg;
       end
     endfunction
 
+    // SPLIT-FILL CONFIRMATION
+    // Each order rests with 100 contracts and takes a fill of 30, so q is 70 and f is 30. The events
+    // after the fill follow each other by gap cycles: at 0 the journal entry reaches the next event
+    // forwarded from the one that wrote it, at 8 it is read from the journal bank.
+    function void case_split_fill(int gap);
+      localparam int LEAD = 8;
+      bit [31:0] ids [13];
+      bit [31:0] partner;
+      bit [31:0] third;
+      bit [31:0] other;
+      bit [15:0] prices [13];
+      int row;
+      row = 20 + 16 * gap;
+      for (int index = 0; index < 13; index++) begin
+        ids[index] = id_at(index % 8, row + index, 21'(6000 + 16 * gap + index));
+        prices[index] = 16'(1010 + index);
+        if (index != 7 && index != 12)
+          void'(send(add_beat(noise(), ids[index], 5'(index % 8), index % 2, prices[index], 100), 0, 0, ST_APPLIED));
+      end
+
+      // lowered by less than the fill, twice, then confirmed
+      void'(send(fill_beat(noise(), ids[0], 30, 0, 0, 0, 0), LEAD, 0, ST_APPLIED));
+      void'(send(modify_beat(noise(), ids[0], 80, prices[0]), gap, 0, ST_CONFIRMED));
+      void'(send(modify_beat(noise(), ids[0], 72, prices[0]), gap, 0, ST_CONFIRMED));
+      void'(send(modify_beat(noise(), ids[0], 70, prices[0]), gap, 0, ST_CONFIRMED));
+      void'(send(modify_beat(noise(), ids[0], 71, prices[0]), gap, 0, ST_APPLIED));
+
+      // lowered by exactly the fill
+      void'(send(fill_beat(noise(), ids[1], 30, 0, 0, 0, 0), LEAD, 0, ST_APPLIED));
+      void'(send(modify_beat(noise(), ids[1], 70, prices[1]), gap, 0, ST_CONFIRMED));
+      void'(send(modify_beat(noise(), ids[1], 75, prices[1]), gap, 0, ST_APPLIED));
+
+      // lowered by more than the fill
+      void'(send(fill_beat(noise(), ids[2], 30, 0, 0, 0, 0), LEAD, 0, ST_APPLIED));
+      void'(send(modify_beat(noise(), ids[2], 69, prices[2]), gap, 0, ST_ROLLED_BACK));
+      void'(send(modify_beat(noise(), ids[2], 60, prices[2]), gap, 0, ST_APPLIED));
+
+      // not lowered, to q + f and past it, then to q + f of a kept entry
+      void'(send(fill_beat(noise(), ids[3], 30, 0, 0, 0, 0), LEAD, 0, ST_APPLIED));
+      void'(send(modify_beat(noise(), ids[3], 100, prices[3]), gap, 0, ST_ROLLED_BACK));
+      void'(send(fill_beat(noise(), ids[3], 30, 0, 0, 0, 0), gap, 0, ST_APPLIED));
+      void'(send(modify_beat(noise(), ids[3], 131, prices[3]), gap, 0, ST_ROLLED_BACK));
+      void'(send(fill_beat(noise(), ids[3], 30, 0, 0, 0, 0), gap, 0, ST_APPLIED));
+      void'(send(modify_beat(noise(), ids[3], 110, prices[3]), gap, 0, ST_CONFIRMED));
+      void'(send(modify_beat(noise(), ids[3], 110, prices[3]), gap, 0, ST_ROLLED_BACK));
+
+      // a quantity between q and q + f at another price
+      void'(send(fill_beat(noise(), ids[4], 30, 0, 0, 0, 0), LEAD, 0, ST_APPLIED));
+      void'(send(modify_beat(noise(), ids[4], 80, prices[4] + 16'd1), gap, 0, ST_ROLLED_BACK));
+
+      // remainder rolled back by a modify one below q
+      void'(send(fill_beat(noise(), ids[5], 30, 0, 0, 0, 0), LEAD, 0, ST_APPLIED));
+      void'(send(modify_beat(noise(), ids[5], 90, prices[5]), gap, 0, ST_CONFIRMED));
+      void'(send(modify_beat(noise(), ids[5], 89, prices[5]), gap, 0, ST_CONFIRMED));
+      void'(send(modify_beat(noise(), ids[5], 69, prices[5]), gap, 0, ST_ROLLED_BACK));
+      void'(send(modify_beat(noise(), ids[5], 50, prices[5]), gap, 0, ST_APPLIED));
+
+      // remainder rolled back by a delete
+      void'(send(fill_beat(noise(), ids[6], 30, 0, 0, 0, 0), LEAD, 0, ST_APPLIED));
+      void'(send(modify_beat(noise(), ids[6], 85, prices[6]), gap, 0, ST_CONFIRMED));
+      void'(send(delete_beat(noise(), ids[6]), gap, 0, ST_ROLLED_BACK));
+
+      // an order filled whole, lowered in two steps and confirmed by its delete
+      void'(send(add_beat(noise(), ids[7], 7, 1, prices[7], 40), LEAD, 0, ST_APPLIED));
+      void'(send(fill_beat(noise(), ids[7], 40, 0, 0, 0, 0), LEAD, 0, ST_APPLIED));
+      void'(send(modify_beat(noise(), ids[7], 25, prices[7]), gap, 0, ST_CONFIRMED));
+      void'(send(modify_beat(noise(), ids[7], 1, prices[7]), gap, 0, ST_CONFIRMED));
+      void'(send(delete_beat(noise(), ids[7]), gap, 0, ST_CONFIRMED));
+
+      // fills merged into a remainder
+      void'(send(fill_beat(noise(), ids[8], 30, 0, 0, 0, 0), LEAD, 0, ST_APPLIED));
+      void'(send(modify_beat(noise(), ids[8], 90, prices[8]), gap, 0, ST_CONFIRMED));
+      void'(send(fill_beat(noise(), ids[8], 5, 0, 0, 0, 0), gap, 0, ST_APPLIED));
+      void'(send(modify_beat(noise(), ids[8], 89, prices[8]), gap, 0, ST_CONFIRMED));
+      void'(send(modify_beat(noise(), ids[8], 65, prices[8]), gap, 0, ST_CONFIRMED));
+      void'(send(fill_beat(noise(), ids[8], 2, 0, 0, 0, 0), gap, 0, ST_APPLIED));
+      void'(send(modify_beat(noise(), ids[8], 64, prices[8]), gap, 0, ST_CONFIRMED));
+      void'(send(modify_beat(noise(), ids[8], 62, prices[8]), gap, 0, ST_ROLLED_BACK));
+
+      // both entries of one journal set, taken in either order, and a third order that finds it full
+      partner = id_at(0, row + 9, 21'(6400 + 16 * gap));
+      third = id_at(1, row + 9, 21'(6500 + 16 * gap));
+      void'(send(add_beat(noise(), partner, 1, 0, prices[9] + 16'd20, 100), LEAD, 0, ST_APPLIED));
+      void'(send(add_beat(noise(), third, 1, 0, prices[9] + 16'd21, 100), 0, 0, ST_APPLIED));
+      if (gap % 2 == 0) begin
+        void'(send(fill_beat(noise(), ids[9], 30, 0, 0, 0, 0), LEAD, 0, ST_APPLIED));
+        void'(send(fill_beat(noise(), partner, 20, 0, 0, 0, 0), gap, 0, ST_APPLIED));
+      end
+      else begin
+        void'(send(fill_beat(noise(), partner, 20, 0, 0, 0, 0), LEAD, 0, ST_APPLIED));
+        void'(send(fill_beat(noise(), ids[9], 30, 0, 0, 0, 0), gap, 0, ST_APPLIED));
+      end
+      void'(send(modify_beat(noise(), partner, 90, prices[9] + 16'd20), gap, 0, ST_CONFIRMED));
+      void'(send(modify_beat(noise(), ids[9], 80, prices[9]), gap, 0, ST_CONFIRMED));
+      void'(send(fill_beat(noise(), third, 1, 0, 0, 0, 0), gap, 0, ST_UNJOURNALED));
+      void'(send(modify_beat(noise(), partner, 80, prices[9] + 16'd20), gap, 0, ST_CONFIRMED));
+      void'(send(fill_beat(noise(), third, 3, 0, 0, 0, 0), gap, 0, ST_APPLIED));
+      void'(send(modify_beat(noise(), ids[9], 50, prices[9]), gap, 0, ST_ROLLED_BACK));
+      void'(send(modify_beat(noise(), third, 97, prices[9] + 16'd21), gap, 0, ST_CONFIRMED));
+      void'(send(delete_beat(noise(), third), gap, 0, ST_ROLLED_BACK));
+      void'(send(delete_beat(noise(), partner), 0, 0, ST_APPLIED));
+
+      // entry written by the second fill of a beat, and a second fill merged into a remainder
+      other = id_at(3, row + 10, 21'(6600 + 16 * gap));
+      void'(send(add_beat(noise(), other, 2, 0, prices[10] + 16'd20, 100), LEAD, 0, ST_APPLIED));
+      void'(send(fill_beat(noise(), other, 5, 1, ids[10], 30, 0), LEAD, 0, ST_APPLIED, FILL2_APPLIED));
+      void'(send(modify_beat(noise(), ids[10], 80, prices[10]), gap, 0, ST_CONFIRMED));
+      void'(send(fill_beat(noise(), other, 5, 1, ids[10], 4, 0), gap, 0, ST_APPLIED, FILL2_APPLIED));
+      void'(send(modify_beat(noise(), ids[10], 79, prices[10]), gap, 0, ST_CONFIRMED));
+      void'(send(modify_beat(noise(), ids[10], 66, prices[10]), gap, 0, ST_CONFIRMED));
+      void'(send(modify_beat(noise(), other, 90, prices[10] + 16'd20), gap, 0, ST_CONFIRMED));
+      void'(send(delete_beat(noise(), other), 0, 0, ST_APPLIED));
+
+      // remainder of the largest and the smallest size, then passed
+      void'(send(fill_beat(noise(), ids[11], 30, 0, 0, 0, 0), LEAD, 0, ST_APPLIED));
+      void'(send(modify_beat(noise(), ids[11], 99, prices[11]), gap, 0, ST_CONFIRMED));
+      void'(send(modify_beat(noise(), ids[11], 71, prices[11]), gap, 0, ST_CONFIRMED));
+      void'(send(modify_beat(noise(), ids[11], 72, prices[11]), gap, 0, ST_ROLLED_BACK));
+      void'(send(modify_beat(noise(), ids[11], 69, prices[11]), gap, 0, ST_APPLIED));
+
+      // an order outside its window
+      void'(send(add_beat(noise(), ids[12], 4, 0, 900, 100), LEAD, 0, ST_OUT_OF_WINDOW));
+      void'(send(fill_beat(noise(), ids[12], 30, 0, 0, 0, 0), LEAD, 0, ST_APPLIED));
+      void'(send(modify_beat(noise(), ids[12], 80, 900), gap, 0, ST_CONFIRMED));
+      void'(send(modify_beat(noise(), ids[12], 70, 900), gap, 0, ST_CONFIRMED));
+
+      for (int index = 0; index < 13; index++)
+        if (index != 6 && index != 7)
+          void'(send(delete_beat(noise(), ids[index]), 0, 0, ST_APPLIED));
+    endfunction
+
+    // MODIFY AT THE ORDER'S PRICE ABOVE q
+    // Orders of 100 contracts take a fill of 40 (q 60, f 40), and a modify follows each fill after gap
+    // cycles. The modifies to 100 and 150 roll the fill back, and those to 80 keep 20 pending. A second
+    // modify shows the 20 from both sides: 80 rolls back, which a larger remainder would confirm, and
+    // 79 confirms, which a smaller one would roll back.
+    function void case_modify_above_fill(int gap, bit outside);
+      localparam int LEAD = 8;
+      bit [31:0] ids [5];
+      bit [19:0] quantities [5];
+      int statuses [5];
+      bit [15:0] price;
+      quantities = '{20'd100, 20'd150, 20'd80, 20'd80, 20'd60};
+      statuses = '{ST_ROLLED_BACK, ST_ROLLED_BACK, ST_CONFIRMED, ST_CONFIRMED, ST_CONFIRMED};
+      for (int index = 0; index < 5; index++) begin
+        ids[index] = id_at(index, 230 + index, 21'(6800 + 16 * gap + 8 * outside + index));
+        price = outside ? 16'(900 + index) : 16'(1030 + index);
+        void'(send(add_beat(noise(), ids[index], 6, 1, price, 100), LEAD, 0, outside ? ST_OUT_OF_WINDOW : ST_APPLIED));
+        void'(send(fill_beat(noise(), ids[index], 40, 0, 0, 0, 0), LEAD, 0, ST_APPLIED));
+        void'(send(modify_beat(noise(), ids[index], quantities[index], price), gap, 0, statuses[index]));
+      end
+      void'(send(modify_beat(noise(), ids[2], 80, outside ? 16'd902 : 16'd1032), gap, 0, ST_ROLLED_BACK));
+      void'(send(modify_beat(noise(), ids[3], 79, outside ? 16'd903 : 16'd1033), gap, 0, ST_CONFIRMED));
+      void'(send(delete_beat(noise(), ids[3]), gap, 0, ST_ROLLED_BACK));
+      for (int index = 0; index < 5; index++)
+        if (index != 3)
+          void'(send(delete_beat(noise(), ids[index]), 0, 0, ST_APPLIED));
+    endfunction
+
+    // RAISE PAST q + f AT A FULL LEVEL
+    // Fifteen orders of 0xFFFFF, the raised order of 1,048,000 and one of 590 hold level 1040 of
+    // instrument 3 at the quantity bound with 17 orders. The raise rolls back the fill of 100 and is
+    // then refused, as in the base. The level then takes modifies that keep part of a fill pending,
+    // which are never refused, and a rollback past q + f that ends exactly at the bound.
+    function void case_raise_at_bound();
+      bit [31:0] fillers [15];
+      bit [31:0] raised;
+      bit [31:0] last;
+      for (int index = 0; index < 15; index++) begin
+        fillers[index] = id_at(index % 8, 180 + index / 8, 21'(6700 + index));
+        put(add_beat(noise(), fillers[index], 3, 1, 1040, 20'hFFFFF), ST_APPLIED);
+      end
+      raised = id_at(7, 181, 6720);
+      last = id_at(2, 182, 6721);
+      put(add_beat(noise(), raised, 3, 1, 1040, 20'd1048000), ST_APPLIED);
+      put(add_beat(noise(), last, 3, 1, 1040, 20'd590), ST_APPLIED);
+      put(fill_beat(noise(), raised, 100, 0, 0, 0, 0), ST_APPLIED);
+      put(modify_beat(noise(), raised, 20'd1048575, 1040), ST_REJ_BOUND);
+      read_register(REG_COUNT_REJECT, ST_CFG_READ);
+      read_register(REG_COUNT_SATURATE, ST_CFG_READ);
+
+      // kept parts at the bound
+      put(fill_beat(noise(), raised, 100, 0, 0, 0, 0), ST_APPLIED);
+      put(modify_beat(noise(), last, 690, 1040), ST_APPLIED);
+      put(modify_beat(noise(), raised, 20'd1047950, 1040), ST_CONFIRMED);
+      put(modify_beat(noise(), raised, 20'd1047949, 1040), ST_CONFIRMED);
+      put(modify_beat(noise(), last, 590, 1040), ST_APPLIED);
+      put(modify_beat(noise(), raised, 20'd1048000, 1040), ST_ROLLED_BACK);
+      read_register(REG_COUNT_REJECT, ST_CFG_READ);
+      read_register(REG_COUNT_SATURATE, ST_CFG_READ);
+    endfunction
+
+    // The rest of the level, so that the last delete reports 590 contracts and one order.
+    function void case_raise_at_bound_clear();
+      for (int index = 0; index < 15; index++)
+        put(delete_beat(noise(), id_at(index % 8, 180 + index / 8, 21'(6700 + index))), ST_APPLIED);
+      put(delete_beat(noise(), id_at(7, 181, 6720)), ST_APPLIED);
+      put(delete_beat(noise(), id_at(2, 182, 6721)), ST_APPLIED);
+    endfunction
+
+    // EVENTS AFTER A MODIFY AT THE ORDER'S PRICE
+    // The order rests with 1000 contracts at 6000 on instrument 8 and takes a fill. The modify rolls
+    // the fill back with n = q + f (shape 0) or n > q + f (shape 1), or keeps part of it pending with
+    // q < n < q + f (shape 2).
+    function void modify_leaders(bit [31:0] order, int shape);
+      put(add_beat(noise(), order, 8, 1, 6000, 1000), ST_APPLIED);
+      case (shape)
+        0: begin
+          put(fill_beat(noise(), order, 1, 0, 0, 0, 0), ST_APPLIED);
+          put(modify_beat(noise(), order, 1000, 6000), ST_ROLLED_BACK);
+        end
+        1: begin
+          put(fill_beat(noise(), order, 1, 0, 0, 0, 0), ST_APPLIED);
+          put(modify_beat(noise(), order, 1200, 6000), ST_ROLLED_BACK);
+        end
+        default: begin
+          put(fill_beat(noise(), order, 30, 0, 0, 0, 0), ST_APPLIED);
+          put(modify_beat(noise(), order, 990, 6000), ST_CONFIRMED);
+        end
+      endcase
+    endfunction
+
+    // After pause idle cycles and reads configuration beats come a beat of kind 0 with every other
+    // bit 0 and an add on another order bank, in either order. The beats between the modify and the
+    // add vary in number, so that at four lanes the add reaches both lane pairs.
+    function void case_modify_followers(int shape, int pause, int reads, bit add_first, int round);
+      bit [31:0] order;
+      bit [31:0] other;
+      order = id_at(3, 60 + round, 21'(3000 + round));
+      other = id_at(4, 65 + round, 21'(3500 + round));
+      modify_leaders(order, shape);
+      for (int index = 0; index < reads; index++)
+        void'(send(config_beat(noise(), index % 2 == 0 ? REG_ORDERS + 8 : REG_COUNT_ROLLBACK, 0, rand32()),
+                   index == 0 ? pause : 0, 0, ST_CFG_READ));
+      if (add_first)
+        void'(send(add_beat(noise(), other, 8, 0, 6005, 3), reads == 0 ? pause : 0, 0, ST_APPLIED));
+      void'(send(128'h0, reads == 0 && !add_first ? pause : 0, 0, ST_REJ_FORMAT));
+      if (!add_first)
+        put(add_beat(noise(), other, 8, 0, 6005, 3), ST_APPLIED);
+      put(unknown_beat(3'(6 + round % 2)), ST_REJ_FORMAT);
+      read_register(REG_COUNT_REJECT, ST_CFG_READ);
+      put(delete_beat(noise(), other), ST_APPLIED);
+      put(delete_beat(noise(), order), shape == 2 ? ST_ROLLED_BACK : ST_APPLIED);
+    endfunction
+
   endclass
 
 endpackage
diff --git a/tb/sbr_tb.sv b/tb/sbr_tb.sv
index 3de21e0..7099e9d 100644
--- a/tb/sbr_tb.sv
+++ b/tb/sbr_tb.sv
@@ -1533,6 +1533,282 @@ module sbr_tb;
     number++;
   endfunction
 
+  // SPLIT-FILL CONFIRMATION
+  task automatic run_split_fill();
+    ready_mode = 0;
+    apply_reset(RESET_MIN);
+    wait_ready();
+    stim.write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
+    for (int inst = 0; inst < 8; inst++)
+      stim.write_register(REG_WINDOW + 8'(inst), 32'h0001_03E8, ST_CFG_WRITE);
+    drain();
+    strict_timeouts = 1;
+    stim.case_split_fill(0);
+    stim.case_split_fill(1);
+    stim.case_split_fill(2);
+    stim.case_split_fill(3);
+    stim.case_split_fill(8);
+    stim.case_modify_above_fill(0, 0);
+    stim.case_modify_above_fill(30, 0);
+    stim.case_modify_above_fill(0, 1);
+    stim.case_modify_above_fill(30, 1);
+    drain();
+    split_fill_bound();
+
+    // behind backpressure
+    ready_mode = 1;
+    ready_low_pct = 20;
+    stim.case_split_fill(4);
+    stim.case_modify_above_fill(1, 0);
+    drain();
+    ready_mode = 0;
+
+    split_fill_expiries();
+    split_fill_races();
+    split_fill_timestamp();
+  endtask
+
+  // A raise past q + f at a full level leaves no entry behind, so with a timeout of one unit no
+  // TIMEOUT beat follows and the saturation count stays 0.
+  task automatic split_fill_bound();
+    stim.case_raise_at_bound();
+    stim.write_register(REG_TIMEOUT, 1, ST_CFG_WRITE);
+    drain();
+    idle(64 * 2 + 2 * SWEEP_ROWS * 4);
+    stim.read_register(REG_COUNT_SATURATE, ST_CFG_READ);
+    stim.read_register(REG_COUNT_TIMEOUT, ST_CFG_READ);
+    stim.case_raise_at_bound_clear();
+    stim.write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
+    drain();
+  endtask
+
+  // Pending quantities left by modifies time out, each order at a level of its own, so that the
+  // TIMEOUT beat shows the quantity restored. Every order rests with 0xFFFFF contracts and keeps
+  // 2^index - 1 after its fill. At even indexes the modify keeps all of the fill but one contract
+  // pending, and at odd ones a second modify leaves one contract pending. One more order rests at a
+  // level that holds the quantity bound, which its TIMEOUT beat saturates.
+  task automatic split_fill_expiries();
+    bit [31:0] ids [20];
+    bit [31:0] fillers [16];
+    bit [31:0] order;
+    bit [31:0] topping;
+    bit [19:0] resting;
+    bit [15:0] price;
+    longint start;
+    stim.write_register(REG_TIMEOUT, 2, ST_CFG_WRITE);
+    for (int index = 0; index < 16; index++) begin
+      fillers[index] = id_at(index % 8, 220 + index / 8, 21'(7300 + index));
+      stim.put(add_beat(stim.noise(), fillers[index], 7, 0, 1060, index < 15 ? 20'hFFFFF : 20'd1048490), ST_APPLIED);
+    end
+    order = id_at(2, 222, 21'(7320));
+    topping = id_at(3, 222, 21'(7321));
+    stim.put(add_beat(stim.noise(), order, 7, 0, 1060, 100), ST_APPLIED);
+    stim.put(add_beat(stim.noise(), topping, 7, 0, 1060, 30), ST_REJ_BOUND);
+    drain();
+
+    for (int index = 0; index < 20; index++) begin
+      ids[index] = id_at(index % 8, 200 + index / 8, 21'(7000 + index));
+      resting = 20'((1 << index) - 1);
+      price = 16'(1030 + index / 8);
+      stim.put(add_beat(stim.noise(), ids[index], 5'(index % 8), 1, price, 20'hFFFFF), ST_APPLIED);
+      void'(stim.send(fill_beat(stim.noise(), ids[index], 20'hFFFFF - resting, 0, 0, 0, 0), 8, 0, ST_APPLIED));
+      if (index % 2 == 0)
+        void'(stim.send(modify_beat(stim.noise(), ids[index], 20'hFFFFE, price), index % 4 == 0 ? 0 : 8, 0,
+                        ST_CONFIRMED));
+      else begin
+        void'(stim.send(modify_beat(stim.noise(), ids[index], 20'hFFFFE, price), 0, 0, ST_CONFIRMED));
+        void'(stim.send(modify_beat(stim.noise(), ids[index], resting + 20'd1, price), index % 4 == 1 ? 0 : 8,
+                        0, ST_CONFIRMED));
+      end
+    end
+    stim.put(fill_beat(stim.noise(), order, 30, 0, 0, 0, 0), ST_APPLIED);
+    stim.put(add_beat(stim.noise(), topping, 7, 0, 1060, 30), ST_APPLIED);
+    stim.put(modify_beat(stim.noise(), order, 90, 1060), ST_CONFIRMED);
+    drain();
+
+    start = cycle;
+    while (model.pending_cycle.size() != 0 && cycle < start + 64 * 3 + SWEEP_PASS + 256)
+      @(posedge clk);
+    if (model.pending_cycle.size() != 0)
+      fail($sformatf("%0d pending quantities did not time out", model.pending_cycle.size()));
+    stim.read_register(REG_COUNT_SATURATE, ST_CFG_READ);
+    stim.read_register(REG_COUNT_TIMEOUT, ST_CFG_READ);
+    for (int index = 0; index < 20; index++)
+      stim.put(delete_beat(stim.noise(), ids[index]), ST_APPLIED);
+    stim.put(delete_beat(stim.noise(), order), ST_APPLIED);
+    stim.put(delete_beat(stim.noise(), topping), ST_APPLIED);
+    for (int index = 0; index < 16; index++)
+      stim.put(delete_beat(stim.noise(), fillers[index]), ST_APPLIED);
+    drain();
+  endtask
+
+  // A modify that keeps part of a fill pending is offered at cycles around the sweep read that finds
+  // the entry expired, shifted by -24 to +6 cycles from the TIMEOUT beat of the round before. The
+  // TIMEOUT beat then follows the modify and rolls back what it kept, or goes ahead of it and the
+  // modify applies. Either way the order ends at 90 contracts. Two cycles is the nearest that DEC lets
+  // a TIMEOUT beat follow an event on its journal bank, where it takes the entry forwarded.
+  task automatic split_fill_races();
+    bit [31:0] order;
+    longint anchor;
+    longint period;
+    longint target;
+    longint mark;
+    longint answered;
+    longint closest;
+    string outcomes;
+    order = id_at(5, 90, 21'(7100));
+    stim.write_register(REG_TIMEOUT, 2, ST_CFG_WRITE);
+    stim.put(add_beat(stim.noise(), order, 5, 1, 1050, 100), ST_APPLIED);
+    stim.put(fill_beat(stim.noise(), order, 20, 0, 0, 0, 0), ST_APPLIED);
+    wait_timeout(order, cycle, anchor);
+
+    // sweep period of the set with the same events in it
+    stim.put(modify_beat(stim.noise(), order, 100, 1050), ST_APPLIED);
+    stim.put(fill_beat(stim.noise(), order, 20, 0, 0, 0, 0), ST_APPLIED);
+    wait_timeout(order, anchor, mark);
+    period = mark - anchor;
+    anchor = mark;
+
+    outcomes = "";
+    closest = period;
+    for (int shift = -24; shift <= 6; shift++) begin
+      stim.put(modify_beat(stim.noise(), order, 100, 1050), ST_APPLIED);
+      stim.put(fill_beat(stim.noise(), order, 20, 0, 0, 0, 0), ST_APPLIED);
+      target = anchor + period + shift;
+      while (cycle < target - 1)
+        @(posedge clk);
+      modify_status.delete(order);
+      stim.put(modify_beat(stim.noise(), order, 90, 1050));
+      while (!modify_status.exists(order) && cycle < target + 64)
+        @(posedge clk);
+      answered = cycle;
+      if (modify_status.exists(order) && modify_status[order] == ST_CONFIRMED) begin
+        wait_timeout(order, answered - 1, mark);
+        if (mark - answered < closest)
+          closest = mark - answered;
+        outcomes = {outcomes, "C"};
+      end
+      else
+        outcomes = {outcomes, "T"};
+      drain();
+      if (model.quantity_of(order) != 90)
+        fail($sformatf("order %08h holds %0d contracts after the modify and the TIMEOUT beat, not 90",
+                       order, model.quantity_of(order)));
+      anchor = timeout_cycle[order];
+    end
+    $display("split fill races: sweep period %0d cycles, modify at shifts -24 to +6: %s (C kept part pending, T after a TIMEOUT beat), closest TIMEOUT beat %0d cycles behind",
+             period, outcomes, closest);
+    if (closest > 2)
+      fail($sformatf("no TIMEOUT beat within 2 cycles behind a modify that kept part of a fill, closest %0d", closest));
+  endtask
+
+  // A modify that keeps part of a fill pending keeps the fill's timestamp. It comes 1000 cycles after
+  // the fill, with a timeout of 20 units, and a TIMEOUT beat less than 64 * 20 - 64 cycles after it
+  // shows that the entry did not take the time of the modify.
+  task automatic split_fill_timestamp();
+    bit [31:0] order;
+    longint filled;
+    longint confirmed;
+    longint seen;
+    order = id_at(6, 91, 21'(7200));
+    stim.write_register(REG_TIMEOUT, 20, ST_CFG_WRITE);
+    stim.put(add_beat(stim.noise(), order, 6, 0, 1020, 100), ST_APPLIED);
+    stim.put(fill_beat(stim.noise(), order, 30, 0, 0, 0, 0), ST_APPLIED);
+    drain();
+    filled = model.pending_cycle.exists(order) ? model.pending_cycle[order] : cycle;
+    while (cycle < filled + 1000)
+      @(posedge clk);
+    confirmed = cycle;
+    stim.put(modify_beat(stim.noise(), order, 80, 1020), ST_CONFIRMED);
+    wait_timeout(order, confirmed, seen);
+    if (seen >= confirmed + 64 * 20 - 64)
+      fail($sformatf("TIMEOUT beat in cycle %0d for a fill taken in cycle %0d: the modify in cycle %0d renewed its timestamp",
+                     seen, filled, confirmed));
+    stim.put(delete_beat(stim.noise(), order), ST_APPLIED);
+    drain();
+  endtask
+
+  // EVENTS AFTER A MODIFY AT THE ORDER'S PRICE
+  task automatic run_modify_followers();
+    int pauses [4];
+    int reads [4];
+    int lengths [3];
+    int round;
+    bit [31:0] order;
+    pauses = '{0, 20, 0, 6};
+    reads = '{0, 0, 1, 2};
+    lengths = '{RESET_MIN, 137, 500};
+    ready_mode = 0;
+    apply_reset(RESET_MIN);
+    wait_ready();
+    modify_followers_setup();
+    round = 0;
+    for (int shape = 0; shape < 3; shape++)
+      for (int pause = 0; pause < 4; pause++)
+        for (int add_first = 0; add_first < 2; add_first++) begin
+          stim.case_modify_followers(shape, pauses[pause], reads[pause], add_first, round);
+          round++;
+        end
+    drain();
+
+    // across a reset and the init sweep
+    // Each round starts from a reset, so that the three beats take the same lanes in both rounds of a
+    // shape. The extra read moves the followers by one beat, so at four lanes the first add of one of
+    // the two rounds falls on the other lane pair.
+    for (int shape = 0; shape < 3; shape++)
+      for (int extra = 0; extra < 2; extra++) begin
+        order = id_at(3, 60, 21'(3100 + shape));
+        apply_reset(RESET_MIN);
+        wait_ready();
+        modify_followers_setup();
+        stim.modify_leaders(order, shape);
+        drain();
+        apply_reset(lengths[shape]);
+        wait_ready();
+        modify_followers_setup();
+        if (extra)
+          stim.read_register(REG_VERSION, ST_CFG_READ);
+        stim.put(128'h0, ST_REJ_FORMAT);
+        stim.put(add_beat(stim.noise(), id_at(4, 65, 21'(3600 + shape)), 8, 0, 6005, 3), ST_APPLIED);
+        stim.put(add_beat(stim.noise(), id_at(5, 66, 21'(3600 + shape)), 8, 1, 6010, 4), ST_APPLIED);
+        stim.put(stim.unknown_beat(7), ST_REJ_FORMAT);
+        stim.read_register(REG_COUNT_REJECT, ST_CFG_READ);
+        drain();
+      end
+  endtask
+
+  task automatic modify_followers_setup();
+    stim.write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
+    stim.write_register(REG_WINDOW + 8, 32'h0001_1769, ST_CFG_WRITE);
+    drain();
+  endtask
+
+  // POWER-UP
+  // Registers without reset keep what power-up left in them (+verilator+rand+reset+2 and a seed in the
+  // run). The first events after the minimum reset and the init sweep are checked, and the block is
+  // reset again for the test.
+  task automatic power_up_check();
+    bit [31:0] order;
+    order = id_at(3, 60, 21'(3200));
+    ready_mode = 0;
+    apply_reset(RESET_MIN);
+    $asserton;
+    wait_ready();
+    stim.put(add_beat(stim.noise(), order, 8, 1, 6000, 0), ST_REJ_FORMAT);
+    stim.put(128'h0, ST_REJ_FORMAT);
+    stim.write_register(REG_WINDOW + 8, 32'h0001_1769, ST_CFG_WRITE);
+    stim.put(add_beat(stim.noise(), order, 8, 1, 6000, 1000), ST_APPLIED);
+    stim.put(modify_beat(stim.noise(), 32'h0BAD_0BAD, 10, 6000), ST_REJ_NOT_FOUND);
+    stim.put(fill_beat(stim.noise(), order, 1, 0, 0, 0, 0), ST_APPLIED);
+    stim.put(add_beat(stim.noise(), id_at(4, 65, 21'(3201)), 8, 0, 6005, 3), ST_APPLIED);
+    stim.put(stim.unknown_beat(6), ST_REJ_FORMAT);
+    stim.put(delete_beat(stim.noise(), order), ST_ROLLED_BACK);
+    stim.read_register(REG_COUNT_REJECT, ST_CFG_READ);
+    drain();
+    apply_reset(RESET_MIN);
+    wait_ready();
+  endtask
+
   // SEQUENCER
   initial begin
     rst_n = 0;
@@ -1610,12 +1886,23 @@ module sbr_tb;
       "timeout_load": cycle_limit = 140000;
       "config":       cycle_limit = 150000;
       "timeout_pair": cycle_limit = 280000;
+      "split_fill":   cycle_limit = 60000;
+      "modify_followers": cycle_limit = 20000;
       "directed_b":   cycle_limit = 60000;
       "directed_c":   cycle_limit = 100000;
       default:        cycle_limit = 40000;
     endcase
     $display("sbr_tb: test %s seed %0d, %0d fill lanes, clock %0.3f ns", test, seed, LANES, period_ns);
 
+    // FIRST EVENTS AFTER POWER-UP
+    // The RTL's assertions are qualified by its registered reset, which powers up at random too, so
+    // they are held off until the first reset has been applied.
+    if ($test$plusargs("power_up")) begin
+      $assertoff;
+      power_up_check();
+      cycle_limit += cycle;
+    end
+
     case (test)
       "workload":     run_workload();
       "random":       run_random(0);
@@ -1631,9 +1918,24 @@ module sbr_tb;
       end
       "config":       run_config();
       "timeout_pair": run_timeout_pair();
+      "split_fill":   run_split_fill();
+      "modify_followers": run_modify_followers();
       default:        fail($sformatf("unknown test %s", test));
     endcase
 
+    // SECOND TEST
+    // The design check allows twelve runs, so the tests of a late change follow a base test in its run.
+    if ($value$plusargs("then=%s", test)) begin
+      drain();
+      $display("sbr_tb: then test %s", test);
+      cycle_limit = cycle + 60000;
+      case (test)
+        "split_fill": run_split_fill();
+        "modify_followers": run_modify_followers();
+        default:      fail($sformatf("unknown test %s", test));
+      endcase
+    end
+
     // no stray beats after the last event
     drain();
     idle(200);
