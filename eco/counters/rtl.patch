diff -ru a/rtl/prach_core_regs.sv b/rtl/prach_core_regs.sv
--- a/rtl/prach_core_regs.sv
+++ b/rtl/prach_core_regs.sv
@@ -1,7 +1,8 @@
 // clk_core register block
 //
 // We hold CONTROL, the stream settings of the core, the 64-entry root table and the core
-// counters, and answer every access one cycle after it arrives. A phase-table write is
+// counters, and answer every access one cycle after it arrives. A counter stops at 0xFFFF,
+// and a write to its address clears it. A phase-table write is
 // decided in its access cycle. It is refused with err while the root generator reports a
 // job between its start and its last table read, and otherwise written into both phase
 // tables in the next cycle. Both of these cycles hold off any job start.
@@ -96,7 +97,7 @@
   assign is_counter = addr >= 12'h280 && addr <= 12'h286;
   assign is_phase = addr[11:8] == 4'h4;
 
-  assign write_ok = is_control || is_stream || is_root || is_phase;
+  assign write_ok = is_control || is_stream || is_root || is_phase || is_counter;
   assign read_ok = is_control || is_status || is_stream || is_root || is_counter;
 
   // Phase table write decision
@@ -228,7 +229,11 @@
     root_read_u_inv <= root_table[root_read_index];
   end
 
-  // Counters, 16-bit wrap
+  // Counters, saturating at 0xFFFF
+  // A write to a counter clears it and ignores the data. An event in the
+  // same cycle as the clear is kept, so the counter restarts at 1.
+  logic [COUNTERS-1:0] counter_clear;
+
   assign counter_pulse = {
     phase_refused,
     count_detection_dropped,
@@ -239,6 +244,12 @@
     count_occasion_taken
   };
 
+  always_comb begin
+    for (int index = 0; index < COUNTERS; index++) begin
+      counter_clear[index] = access && write && is_counter && counter_index == 3'(index);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       for (int index = 0; index < COUNTERS; index++) begin
@@ -246,7 +257,9 @@
       end
     end else begin
       for (int index = 0; index < COUNTERS; index++) begin
-        if (counter_pulse[index]) begin
+        if (counter_clear[index]) begin
+          counter[index] <= {15'd0, counter_pulse[index]};
+        end else if (counter_pulse[index] && counter[index] != 16'hffff) begin
           counter[index] <= counter[index] + 16'd1;
         end
       end
diff -ru a/rtl/prach_rx_regs.sv b/rtl/prach_rx_regs.sv
--- a/rtl/prach_rx_regs.sv
+++ b/rtl/prach_rx_regs.sv
@@ -83,7 +83,7 @@
   // Access
   logic refused;
 
-  assign refused = !(is_stream || is_age || is_counter) || (write && is_counter);
+  assign refused = !(is_stream || is_age || is_counter);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -124,11 +124,23 @@
   end
 
   // Counters
+  // A write to a counter clears it and ignores the data. An event in the
+  // same cycle as the clear is kept, so the counter restarts at 1.
+  logic [COUNTERS-1:0] clear;
+
+  always_comb begin
+    for (int i = 0; i < COUNTERS; i++) begin
+      clear[i] = access && write && is_counter && addr[3:0] == 4'(i);
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int i = 0; i < COUNTERS; i++) begin
       if (!rst_n) begin
         counter[i] <= 16'd0;
-      end else if (increment[i]) begin
+      end else if (clear[i]) begin
+        counter[i] <= {15'd0, increment[i]};
+      end else if (increment[i] && counter[i] != 16'hffff) begin
         counter[i] <= counter[i] + 16'd1;
       end
     end
