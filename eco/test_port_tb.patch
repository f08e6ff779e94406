diff --git a/tb/tpf_tb.sv b/tb/tpf_tb.sv
index 2f61d7d..803da25 100644
--- a/tb/tpf_tb.sv
+++ b/tb/tpf_tb.sv
@@ -21,6 +21,8 @@ module tpf_tb;
   localparam int BIST_LIMIT_CYCLES = 4000;
   localparam int MARCH_256_CYCLES = 2560;
   localparam int BIST_OVERHEAD_CYCLES = 16;
+  localparam logic [28:0] BIST_STATUS_GOOD = 29'h140_5FFF;
+  localparam int DESELECT_CYCLES = 20;
 
   // From the accepting edge to the acknowledge with the block idle: 256 scan slots, two more edges until the last
   // clear, one to see it, one into the settle state, the 3 settle cycles, the acknowledge register and the sampling
@@ -57,6 +59,7 @@ module tpf_tb;
   logic ring_clk = 1'b0;
   logic tap_tck = 1'b0;
   bit tck_running = 1'b0;
+  bit tck_held_high = 1'b0;
   logic core_rst_n = 1'b1;
   logic ring_rst_n = 1'b1;
   logic tap_trst_n = 1'b1;
@@ -470,7 +473,9 @@ module tpf_tb;
         tap_tck = 1'b1;
       end
       #(TCK_HALF_NS);
-      tap_tck = 1'b0;
+      if (!tck_held_high) begin
+        tap_tck = 1'b0;
+      end
       #(TCK_HALF_NS);
     end
   endtask
@@ -2997,6 +3002,201 @@ module tpf_tb;
     end
   endtask
 
+  // TMS reset with TCK stopped in Test-Logic-Reset
+  task automatic tms_reset_releases_bist(input bit stop_high);
+    logic [1:0] captured;
+    string stop;
+    longint reset_cycle;
+    longint ready_cycle;
+
+    stop = stop_high ? "high" : "low";
+    tap_bist_control(2'b01, captured);
+    u_tap.idle(1);
+    cycles(10);
+    if (req_ready || inv_ready) begin
+      fail($sformatf("req_ready %b inv_ready %b while BIST is selected", req_ready, inv_ready));
+    end
+
+    // Shift-DR of BYPASS, then five TMS ones
+    tap_instruction(TAP_BYPASS);
+    u_tap.move(1'b1);
+    repeat (3) u_tap.move(1'b0);
+    repeat (5) u_tap.move(1'b1);
+    @(posedge tap_tck);
+    tck_running = 1'b0;
+    tck_held_high = stop_high;
+    reset_cycle = cycle;
+
+    // Ports back while TCK stays stopped. Stopped low, TMS goes low at the last falling edge, so that TCK later
+    // restarts into Run-Test/Idle.
+    ready_cycle = -1;
+    fork
+      if (!stop_high) begin
+        u_tap.move(1'b0);
+      end
+      while (cycle - reset_cycle < 200) begin
+        if (ready_cycle < 0 && req_ready && inv_ready) begin
+          ready_cycle = cycle;
+        end else if (ready_cycle >= 0 && (!req_ready || !inv_ready)) begin
+          fail($sformatf("req_ready %b inv_ready %b after the TMS reset, TCK stopped %s", req_ready, inv_ready, stop));
+          break;
+        end
+        cycles(1);
+      end
+    join
+    if (ready_cycle < 0) begin
+      fail($sformatf("req_ready %b inv_ready %b for 200 core cycles after the TMS reset, TCK stopped %s", req_ready,
+                     inv_ready, stop));
+    end else if (ready_cycle - reset_cycle > DESELECT_CYCLES) begin
+      fail($sformatf("req_ready and inv_ready high %0d core cycles after the TMS reset, TCK stopped %s, limit %0d",
+                     ready_cycle - reset_cycle, stop, DESELECT_CYCLES));
+    end else begin
+      $display("TMS reset with TCK stopped %s: ports back after %0d core cycles", stop, ready_cycle - reset_cycle);
+    end
+
+    // Restart without another edge in Test-Logic-Reset
+    tck_held_high = 1'b0;
+    tck_running = 1'b1;
+    tap_first_idcode($sformatf("after a TMS reset with TCK stopped %s", stop));
+    tap_bist_control(2'b00, captured);
+    if (captured !== 2'b00) begin
+      fail($sformatf("BIST_CONTROL captured %02b after a TMS reset, expected 00", captured));
+    end
+  endtask
+
+  // No port is handed to the core while BIST is selected
+  task automatic expect_ports_held(input int edges, input string when);
+    for (int count = 1; count <= edges; count++) begin
+      @(posedge core_clk);
+      if (inv_valid && inv_ready) begin
+        fail($sformatf("invalidation taken with BIST selected, edge %0d %s", count, when));
+        break;
+      end else if (req_ready || inv_ready) begin
+        fail($sformatf("req_ready %b inv_ready %b with BIST selected, edge %0d %s", req_ready, inv_ready, count,
+                       when));
+        break;
+      end
+    end
+  endtask
+
+  // Core resets with select held and an invalidation offered from the release on
+  task automatic bist_select_through_core_reset();
+    int lengths[5] = '{48, 53, 60, 69, 77};
+    int size = 4;
+    logic [1:0] captured;
+    page_t page;
+
+    tap_bist_control(2'b01, captured);
+    u_tap.idle(1);
+    cycles(10);
+    expect_ports_held(20, "after the select");
+    expect_ready_after_reset = 1'b0;
+    foreach (lengths[i]) begin
+
+      // The offer is set up once the bench has cleared its link state for the reset, and the link driver takes it
+      // over at its first edge after the reset.
+      page = random_page();
+      fork
+        core_reset(lengths[i]);
+        begin
+          wait (core_rst_n === 1'b0);
+          #(0.01);
+          invalidate(page, size);
+          inv_valid_next = 1'b1;
+          inv_data_next = {32'(random32()), 8'(random32()), 6'(size), page, next_inv_id};
+        end
+      join
+      expect_ports_held(50, $sformatf("after a %0d-cycle core reset rose", lengths[i]));
+    end
+
+    // Deselect, then the offered invalidation is taken
+    tap_bist_control(2'b00, captured);
+    if (captured !== 2'b01) begin
+      fail($sformatf("BIST_CONTROL captured %02b after core resets, expected 01", captured));
+    end
+    wait_accepted(DESELECT_CYCLES);
+    if (!req_ready) begin
+      fail("req_ready low after BIST was deselected");
+    end
+    wait_acknowledged(2 * IDLE_ACK_CYCLES);
+    expect_ready_after_reset = 1'b1;
+  endtask
+
+  // BIST_STATUS captured just after a core reset fell reads the finished run or 0
+  task automatic bist_status_against_core_reset();
+    // A fall on a rising TCK edge would race it, so the offsets of whole TCK periods are split 0.5 ns either side
+    real offsets[] = '{1.0, 2.0, 5.0, 10.0, 15.0, 19.5, 20.5, 25.0, 30.0, 35.0, 39.5, 40.5, 42.5, 45.0, 50.0, 59.5, 60.5};
+    logic [28:0] bist_status;
+    logic [63:0] data_out;
+    logic [1:0] captured;
+    real fall_time;
+    real capture_time;
+    int old_reads;
+    int zero_reads;
+
+    // TAP reset by TMS, then a core reset with the links idle
+    u_tap.logic_reset();
+    core_reset(CORE_RESET_CYCLES);
+    old_reads = 0;
+    zero_reads = 0;
+    foreach (offsets[i]) begin
+
+      // Good run, then deselect
+      tap_bist_control(2'b01, captured);
+      tap_bist_control(2'b11, captured);
+      if (captured !== 2'b01) begin
+        fail($sformatf("BIST_CONTROL captured %02b, expected 01", captured));
+      end
+      cycles(BIST_LIMIT_CYCLES);
+      tap_bist_status(bist_status);
+      if (bist_status !== BIST_STATUS_GOOD) begin
+        fail($sformatf("BIST_STATUS %07h before the core reset, expected %07h", bist_status, BIST_STATUS_GOOD));
+      end
+      tap_bist_control(2'b00, captured);
+      tap_instruction(TAP_BIST_STATUS);
+
+      // From this edge: Run-Test/Idle, Select-DR-Scan, Capture-DR, then the capture edge 80 ns on
+      @(posedge tap_tck);
+      fork
+        begin
+          u_tap.idle(1);
+          u_tap.shift_dr(29, 64'(random32()), data_out);
+        end
+        begin
+          #(80.0 - offsets[i]);
+          fall_time = $realtime;
+          assert_core_reset();
+
+          // Released clear of a core edge, so that the reset ends at the second edge
+          #(period_ns * real'(CORE_RESET_CYCLES));
+          @(posedge core_clk);
+          #(period_ns * 0.3);
+          release_core_reset();
+        end
+        begin
+          repeat (4) @(posedge tap_tck);
+          capture_time = $realtime;
+        end
+      join
+      bist_status = data_out[28:0];
+      $display("BIST_STATUS captured %.3f ns after core_rst_n fell: %07h", capture_time - fall_time, bist_status);
+      if (capture_time - fall_time < offsets[i] - 0.01 || capture_time - fall_time > offsets[i] + 0.01) begin
+        fail($sformatf("bench error: core_rst_n fell %.3f ns before the capture edge, planned %.1f ns",
+                       capture_time - fall_time, offsets[i]));
+      end
+      if (bist_status === BIST_STATUS_GOOD) begin
+        old_reads++;
+      end else if (bist_status === '0) begin
+        zero_reads++;
+      end else begin
+        fail($sformatf("BIST_STATUS %07h captured %.1f ns after core_rst_n fell, expected %07h or 0", bist_status,
+                       capture_time - fall_time, BIST_STATUS_GOOD));
+      end
+    end
+    $display("BIST_STATUS against a core reset: %0d reads of the finished run and %0d of 0 in %0d", old_reads,
+             zero_reads, offsets.size());
+  endtask
+
   task automatic run_mbist();
     logic [63:0] value;
     logic [3:0] captured_ir;
@@ -3128,6 +3328,12 @@ module tpf_tb;
     cycles(1500);
     wait_drained(4000, "after BIST");
     expect_register(CSR_LOOKUPS, 32'(count_lookups), "LOOKUPS after BIST");
+
+    // TAP and core resets against a selected BIST
+    tms_reset_releases_bist(1'b1);
+    tms_reset_releases_bist(1'b0);
+    bist_select_through_core_reset();
+    bist_status_against_core_reset();
   endtask
 
   function automatic page_t page_in_set(input logic [7:0] set);
@@ -4440,7 +4646,7 @@ module tpf_tb;
       "strided_hits", "same_page_hits", "random_hits": watchdog_cycles = 15000;
       "ring_tap_reset": watchdog_cycles = 20000;
       "miss_bursts", "core_reset", "reset_lengths", "workload": watchdog_cycles = 40000;
-      "mbist": watchdog_cycles = 120000;
+      "mbist": watchdog_cycles = 360000;
       "directed": watchdog_cycles = 260000;
       default: watchdog_cycles = 90000;
     endcase
