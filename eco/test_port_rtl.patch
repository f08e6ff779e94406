--- a/rtl/tpf_mbist.sv
+++ b/rtl/tpf_mbist.sv
@@ -70,12 +70,16 @@
   // left high through a core reset does not run again.
   assign trigger = selected && start_sync && !start_taken;
 
+  // selected follows the TAP through a core reset too, so that the ports and SRAMs stay with BIST in the first
+  // cycle after it
+  always_ff @(posedge clk) begin
+    selected <= select_sync;
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      selected <= 1'b0;
       start_taken <= 1'b1;
     end else begin
-      selected <= select_sync;
       start_taken <= start_sync && (start_taken || selected);
     end
   end
@@ -180,13 +184,11 @@
       active <= 1'b0;
       done <= 1'b0;
       clear <= 1'b0;
-      cycles <= '0;
     end else begin
       clear <= trigger;
       if (trigger) begin
         active <= 1'b1;
         done <= 1'b0;
-        cycles <= BIST_CYCLE_BITS'(1);
       end else if (active) begin
         if (!selected) begin
           active <= 1'b0;
@@ -194,16 +196,23 @@
           active <= 1'b0;
           done <= 1'b1;
         end
-        if (cycles != '1) begin
-          cycles <= cycles + 1'b1;
-        end
       end
     end
   end
 
+  // The cycle count and the fail bits have no reset and change only after a start. The TAP reads them behind its
+  // copy of done, which still shows the old done for two TCK edges after a core reset clears it.
+  always_ff @(posedge clk) begin
+    if (reset_n && trigger) begin
+      cycles <= BIST_CYCLE_BITS'(1);
+    end else if (reset_n && active && cycles != '1) begin
+      cycles <= cycles + 1'b1;
+    end
+  end
+
   assign bist_selected = selected;
   assign bist_done = done;
-  assign bist_pass = {SRAMS{done}} & ~collar_fail;
+  assign bist_pass = ~collar_fail;
   assign bist_cycles = cycles;
   assign bist_clear = clear;
 
--- a/rtl/tpf_tap.sv
+++ b/rtl/tpf_tap.sv
@@ -100,10 +100,11 @@
     instruction_shift <= instruction_shift_next;
   end
 
+  // IDCODE and a cleared BIST_CONTROL take effect at the edge that enters Test-Logic-Reset, since TCK may stop there
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       instruction <= TAP_IDCODE;
-    end else if (state == TEST_LOGIC_RESET) begin
+    end else if (state_next == TEST_LOGIC_RESET) begin
       instruction <= TAP_IDCODE;
     end else if (state == UPDATE_IR) begin
       instruction <= instruction_shift;
@@ -159,7 +160,7 @@
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       bist_control <= '0;
-    end else if (state == TEST_LOGIC_RESET) begin
+    end else if (state_next == TEST_LOGIC_RESET) begin
       bist_control <= '0;
     end else if (state == UPDATE_DR && instruction == TAP_BIST_CONTROL) begin
       bist_control <= data_shift[1:0];
