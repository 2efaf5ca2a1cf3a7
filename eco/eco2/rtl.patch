--- a/rtl/sbr_config.sv
+++ b/rtl/sbr_config.sv
@@ -34,6 +34,7 @@
   localparam logic [7:0] ADDRESS_COUNT_SATURATE = 8'h07;
 
   logic [8:0]        timeout_q;
+  logic              journal_overflow_q;
   logic [4:0][15:0]  counter_q;      // reject, rollback, timeout, unjournaled, saturate
   logic [31:0][15:0] base_q;
   logic [31:0]       enable_q;
@@ -65,8 +66,10 @@
       current = {23'b0, timeout_q};
       writable = access_data <= {23'b0, TIMEOUT_LIMIT};
     end
-    else if (access_address == ADDRESS_STATUS)
-      current = '0;
+    else if (access_address == ADDRESS_STATUS) begin
+      current = {31'b0, journal_overflow_q};
+      writable = 1'b1;
+    end
     else if (is_counter) begin
       current = {16'b0, counter_q[counter_index]};
       writable = 1'b1;
@@ -114,6 +117,17 @@
       timeout_q <= access_data[8:0];
   end
 
+  // JOURNAL OVERFLOW
+  // An overflow in the cycle of a clear leaves the flag set.
+  always_ff @(posedge clk) begin
+    if (reset)
+      journal_overflow_q <= 1'b0;
+    else if (count_unjournaled != '0)
+      journal_overflow_q <= 1'b1;
+    else if (write_applied && access_address == ADDRESS_STATUS)
+      journal_overflow_q <= 1'b0;
+  end
+
   // PER-INSTRUMENT REGISTERS
   // The window and the order count of each instrument have their own clock
   // gates, open in reset, since the kit has no enable flop.
