diff --git a/design.json b/design.json
index f78b8e9..a15e6d1 100644
--- a/design.json
+++ b/design.json
@@ -4,7 +4,7 @@
   "inc": [],
   "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
   "reset": {"port": "rst_n", "active": "low", "sync": true},
-  "bench": {"top": "sbr_tb", "files": ["tb/sbr_model_pkg.sv", "tb/sbr_stimulus_pkg.sv", "tb/sbr_tb.sv"], "inc": [], "data": [], "seconds": 40, "plusargs": ["+test=workload", "+test=random +seed=1 +power_up +verilator+rand+reset+2 +verilator+seed+2", "+test=holds +seed=2 +power_up +verilator+rand+reset+2 +verilator+seed+5", "+test=random +seed=3 +ready_high +power_up +verilator+rand+reset+2 +verilator+seed+44", "+test=reset +seed=4 +then=modify_followers", "+test=directed_a", "+test=directed_b +power_up +verilator+rand+reset+2 +verilator+seed+47", "+test=directed_c +power_up +verilator+rand+reset+2 +verilator+seed+57", "+test=timeout_idle +then=split_fill", "+test=timeout_load +seed=7", "+test=config +power_up +verilator+rand+reset+2 +verilator+seed+59", "+test=timeout_pair"]},
+  "bench": {"top": "sbr_tb", "files": ["tb/sbr_model_pkg.sv", "tb/sbr_stimulus_pkg.sv", "tb/sbr_tb.sv"], "inc": [], "data": [], "seconds": 40, "plusargs": ["+test=workload", "+test=random +seed=1 +power_up +verilator+rand+reset+2 +verilator+seed+2", "+test=holds +seed=2 +power_up +verilator+rand+reset+2 +verilator+seed+5", "+test=random +seed=3 +ready_high +power_up +verilator+rand+reset+2 +verilator+seed+44", "+test=reset +seed=4 +then=modify_followers", "+test=directed_a +then=overflow_flag", "+test=directed_b +power_up +verilator+rand+reset+2 +verilator+seed+47", "+test=directed_c +power_up +verilator+rand+reset+2 +verilator+seed+57", "+test=timeout_idle +then=split_fill", "+test=timeout_load +seed=7", "+test=config +power_up +verilator+rand+reset+2 +verilator+seed+59", "+test=timeout_pair"]},
   "spec": "doc/spec.rst",
   "model": "tb/sbr_model_pkg.sv",
   "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
diff --git a/tb/sbr_model_pkg.sv b/tb/sbr_model_pkg.sv
index 3c9d584..b708ef1 100644
--- a/tb/sbr_model_pkg.sv
+++ b/tb/sbr_model_pkg.sv
@@ -257,6 +257,7 @@ package sbr_model_pkg;
     bit [15:0] count_unjournaled;
     bit [15:0] count_saturate;
     bit [12:0] orders [32];
+    bit        journal_overflow;
 
     // Pending fills by order ID, for the timeout bound checks
     longint    pending_cycle [bit [31:0]];
@@ -310,6 +311,7 @@ package sbr_model_pkg;
       count_timeout = 0;
       count_unjournaled = 0;
       count_saturate = 0;
+      journal_overflow = 0;
       pending_cycle.delete();
       pending_epoch.delete();
     endfunction
@@ -576,6 +578,7 @@ package sbr_model_pkg;
           return 1;
         end
       count_unjournaled = saturate_inc(count_unjournaled);
+      journal_overflow = 1;
       return 0;
     endfunction
 
@@ -821,7 +824,7 @@ package sbr_model_pkg;
       else if (address == REG_TIMEOUT)
         value = 32'(timeout);
       else if (address == REG_STATUS)
-        value = 0;
+        value = 32'(journal_overflow);
       else if (address == REG_COUNT_REJECT)
         value = 32'(count_reject);
       else if (address == REG_COUNT_ROLLBACK)
@@ -867,8 +870,9 @@ package sbr_model_pkg;
           status = ST_CFG_WRITE;
         end
       end
-      else if (address >= REG_COUNT_REJECT && address <= REG_COUNT_SATURATE) begin
+      else if (address >= REG_STATUS && address <= REG_COUNT_SATURATE) begin
         case (address)
+          REG_STATUS:            journal_overflow = 0;
           REG_COUNT_REJECT:      count_reject = 0;
           REG_COUNT_ROLLBACK:    count_rollback = 0;
           REG_COUNT_TIMEOUT:     count_timeout = 0;
diff --git a/tb/sbr_tb.sv b/tb/sbr_tb.sv
index 7099e9d..048c5d7 100644
--- a/tb/sbr_tb.sv
+++ b/tb/sbr_tb.sv
@@ -1809,6 +1809,172 @@ module sbr_tb;
     wait_ready();
   endtask
 
+  // JOURNAL OVERFLOW FLAG
+  // The fills of first and second take both entries of journal set 50 of journal bank 2, and a fill
+  // of crowded, in the same set, then finds it full. partner rests on the same book in another set.
+  function automatic void read_status(bit flag);
+    stim.read_register(REG_STATUS, ST_CFG_READ);
+    if (stim.predictor.journal_overflow != flag)
+      fail($sformatf("model gives journal overflow %0d, case needs %0d", stim.predictor.journal_overflow, flag));
+  endfunction
+
+  function automatic void clear_status(int gap);
+    void'(stim.send(config_beat(stim.noise(), REG_STATUS, 1, stim.rand32()), gap, 0, ST_CFG_WRITE));
+  endfunction
+
+  task automatic run_overflow_flag();
+    bit [31:0] first;
+    bit [31:0] second;
+    bit [31:0] crowded;
+    bit [31:0] partner;
+    bit [31:0] lone;
+    longint start;
+    first = id_at(4, 50, 21'(8001));
+    second = id_at(4, 50, 21'(8002));
+    crowded = id_at(5, 50, 21'(8003));
+    partner = id_at(0, 51, 21'(8004));
+    lone = id_at(6, 52, 21'(8005));
+    ready_mode = 0;
+    apply_reset(RESET_MIN);
+    wait_ready();
+    strict_timeouts = 1;
+    read_status(0);
+    clear_status(0);
+    read_status(0);
+    stim.write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
+    stim.write_register(REG_WINDOW + 0, 32'h0001_03E8, ST_CFG_WRITE);
+    stim.put(add_beat(stim.noise(), first, 0, 0, 1010, 1000), ST_APPLIED);
+    stim.put(add_beat(stim.noise(), second, 0, 0, 1011, 1000), ST_APPLIED);
+    stim.put(add_beat(stim.noise(), crowded, 0, 0, 1012, 1000), ST_APPLIED);
+    stim.put(add_beat(stim.noise(), partner, 0, 0, 1013, 1000), ST_APPLIED);
+    stim.put(add_beat(stim.noise(), lone, 0, 0, 1014, 1000), ST_APPLIED);
+
+    // journaled and refused fills leave it clear
+    stim.put(fill_beat(stim.noise(), first, 5, 0, 0, 0, 0), ST_APPLIED);
+    read_status(0);
+    stim.put(fill_beat(stim.noise(), second, 5, 0, 0, 0, 0), ST_APPLIED);
+    read_status(0);
+    stim.put(fill_beat(stim.noise(), crowded, 1001, 0, 0, 0, 0), ST_REJ_FORMAT);
+    stim.put(fill_beat(stim.noise(), first, 3, 0, 0, 0, 0), ST_APPLIED);
+    stim.put(fill_beat(stim.noise(), partner, 1, 1, crowded, 0, 0), ST_APPLIED, FILL2_FORMAT);
+    stim.put(fill_beat(stim.noise(), 32'h0BAD_0BAD, 1, 1, crowded, 2000, 0), ST_REJ_NOT_FOUND, FILL2_FORMAT);
+    read_status(0);
+
+    // set by a full journal set, and read twice
+    stim.put(fill_beat(stim.noise(), crowded, 1, 0, 0, 0, 0), ST_UNJOURNALED);
+    read_status(1);
+    read_status(1);
+
+    // held across later fills, events and configuration writes
+    stim.put(fill_beat(stim.noise(), first, 1, 0, 0, 0, 0), ST_APPLIED);
+    stim.put(fill_beat(stim.noise(), partner, 2, 1, lone, 3, 0), ST_APPLIED, FILL2_APPLIED);
+    stim.put(modify_beat(stim.noise(), lone, 997, 1014), ST_CONFIRMED);
+    stim.put(modify_beat(stim.noise(), lone, 900, 1015), ST_APPLIED);
+    stim.put(add_beat(stim.noise(), id_at(1, 53, 21'(8006)), 0, 1, 1020, 50), ST_APPLIED);
+    stim.put(delete_beat(stim.noise(), id_at(1, 53, 21'(8006))), ST_APPLIED);
+    stim.put(stim.unknown_beat(7), ST_REJ_FORMAT);
+    stim.read_register(REG_COUNT_UNJOURNALED, ST_CFG_READ);
+    stim.write_register(REG_COUNT_UNJOURNALED, stim.rand32(), ST_CFG_WRITE);
+    stim.write_register(REG_COUNT_REJECT, stim.rand32(), ST_CFG_WRITE);
+    stim.write_register(REG_VERSION, stim.rand32(), ST_CFG_REJECTED);
+    stim.write_register(REG_WINDOW + 20, 32'h0001_0400, ST_CFG_WRITE);
+    stim.write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
+    read_status(1);
+
+    // held across TIMEOUT beats, which free the set
+    stim.write_register(REG_TIMEOUT, 1, ST_CFG_WRITE);
+    drain();
+    start = cycle;
+    while (model.pending_cycle.size() != 0 && cycle < start + 64 * 2 + SWEEP_PASS + 256)
+      @(posedge clk);
+    if (model.pending_cycle.size() != 0)
+      fail($sformatf("%0d fills still pending", model.pending_cycle.size()));
+    read_status(1);
+
+    // cleared, and set again
+    stim.write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
+    clear_status(0);
+    read_status(0);
+    clear_status(0);
+    read_status(0);
+    stim.put(fill_beat(stim.noise(), first, 1, 0, 0, 0, 0), ST_APPLIED);
+    stim.put(fill_beat(stim.noise(), second, 1, 0, 0, 0, 0), ST_APPLIED);
+    read_status(0);
+    stim.put(fill_beat(stim.noise(), crowded, 1, 0, 0, 0, 0), ST_UNJOURNALED);
+    read_status(1);
+    clear_status(0);
+    read_status(0);
+
+    // set by the second fill of a beat, by the first, and by both
+    stim.put(fill_beat(stim.noise(), partner, 1, 1, crowded, 1, 0), ST_APPLIED, FILL2_UNJOURNALED);
+    read_status(1);
+    clear_status(0);
+    stim.put(fill_beat(stim.noise(), crowded, 1, 1, partner, 1, 0), ST_UNJOURNALED, FILL2_APPLIED);
+    read_status(1);
+    clear_status(0);
+    stim.put(fill_beat(stim.noise(), crowded, 1, 1, crowded, 1, 0), ST_UNJOURNALED, FILL2_UNJOURNALED);
+    read_status(1);
+    clear_status(0);
+    read_status(0);
+
+    // an overflow just ahead of the clear is cleared, one just behind it is kept
+    // A set and a clear cannot meet in one cycle from the ports, since a configuration beat reaches
+    // LCHK at least three cycles from the events around it, so these are the nearest cases.
+    for (int gap = 0; gap < 5; gap++) begin
+      void'(stim.send(fill_beat(stim.noise(), crowded, 1, 0, 0, 0, 0), 4, 0, ST_UNJOURNALED));
+      clear_status(gap);
+      read_status(0);
+      clear_status(4);
+      void'(stim.send(fill_beat(stim.noise(), crowded, 1, 0, 0, 0, 0), gap, 0, ST_UNJOURNALED));
+      read_status(1);
+      clear_status(0);
+      void'(stim.send(fill_beat(stim.noise(), crowded, 1, 0, 0, 0, 0), 4, 0, ST_UNJOURNALED));
+      void'(stim.send(config_beat(stim.noise(), REG_STATUS, 0, stim.rand32()), gap, 0, ST_CFG_READ));
+      clear_status(0);
+      read_status(0);
+    end
+    drain();
+
+    // the same behind backpressure
+    ready_mode = 1;
+    ready_low_pct = 30;
+    for (int round = 0; round < 4; round++) begin
+      stim.put(fill_beat(stim.noise(), crowded, 1, 0, 0, 0, 0), ST_UNJOURNALED);
+      read_status(1);
+      clear_status(0);
+      stim.put(fill_beat(stim.noise(), partner, 1, 1, crowded, 1, 0), ST_APPLIED, FILL2_UNJOURNALED);
+      clear_status(0);
+      read_status(0);
+    end
+    drain();
+    ready_mode = 0;
+
+    // reset
+    stim.put(fill_beat(stim.noise(), crowded, 1, 0, 0, 0, 0), ST_UNJOURNALED);
+    read_status(1);
+    drain();
+    apply_reset(RESET_MIN);
+    wait_ready();
+    read_status(0);
+    stim.write_register(REG_WINDOW + 0, 32'h0001_03E8, ST_CFG_WRITE);
+    stim.put(add_beat(stim.noise(), crowded, 0, 0, 1012, 1000), ST_APPLIED);
+    stim.put(fill_beat(stim.noise(), crowded, 1, 0, 0, 0, 0), ST_APPLIED);
+    read_status(0);
+    drain();
+
+    // reset with an overflow in flight
+    stim.put(add_beat(stim.noise(), first, 0, 0, 1010, 1000), ST_APPLIED);
+    stim.put(add_beat(stim.noise(), second, 0, 0, 1011, 1000), ST_APPLIED);
+    stim.put(fill_beat(stim.noise(), first, 1, 0, 0, 0, 0), ST_APPLIED);
+    drain();
+    stim.put(fill_beat(stim.noise(), second, 1, 0, 0, 0, 0), ST_UNJOURNALED);
+    idle(3);
+    apply_reset(RESET_MIN);
+    wait_ready();
+    read_status(0);
+    drain();
+  endtask
+
   // SEQUENCER
   initial begin
     rst_n = 0;
@@ -1888,6 +2054,7 @@ module sbr_tb;
       "timeout_pair": cycle_limit = 280000;
       "split_fill":   cycle_limit = 60000;
       "modify_followers": cycle_limit = 20000;
+      "overflow_flag": cycle_limit = 60000;
       "directed_b":   cycle_limit = 60000;
       "directed_c":   cycle_limit = 100000;
       default:        cycle_limit = 40000;
@@ -1920,6 +2087,7 @@ module sbr_tb;
       "timeout_pair": run_timeout_pair();
       "split_fill":   run_split_fill();
       "modify_followers": run_modify_followers();
+      "overflow_flag": run_overflow_flag();
       default:        fail($sformatf("unknown test %s", test));
     endcase
 
@@ -1932,6 +2100,7 @@ module sbr_tb;
       case (test)
         "split_fill": run_split_fill();
         "modify_followers": run_modify_followers();
+        "overflow_flag": run_overflow_flag();
         default:      fail($sformatf("unknown test %s", test));
       endcase
     end
