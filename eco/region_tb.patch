--- a/tb/region_tb.sv
+++ b/tb/region_tb.sv
@@ -386,7 +386,7 @@
 
   task automatic write_window(int step, int window_class, int value);
     u_ahb.write_register(window_address(step, window_class), 32'(value));
-    window_table[step][window_class] = (value > queue_depth()) ? queue_depth() : value;
+    window_table[step][window_class] = stored_window(32'(value));
   endtask
 
   // ==========================================================================
@@ -1149,7 +1149,7 @@
     depth = queue_depth();
 
     // Identification, status and defaults
-    u_ahb.expect_register(ADDRESS_ID, 32'h5254_0100 | 32'(NUM_VCS), "ID");
+    u_ahb.expect_register(ADDRESS_ID, ID_VALUE, "ID");
     u_ahb.expect_register(ADDRESS_STEP, 0, "STEP");
     u_ahb.expect_register(ADDRESS_STATE, STATE_RUN, "STATE");
     u_ahb.expect_register(ADDRESS_LINK_RESET, 0, "LINK_RESET");
@@ -1167,7 +1167,7 @@
     u_ahb.write_register(ADDRESS_STATE, 32'h3);
     u_ahb.write_register(ADDRESS_LINK_RESET, 32'h1F);
     u_ahb.write_register(32'h020, 32'hFFFF_FFFF);
-    u_ahb.expect_register(ADDRESS_ID, 32'h5254_0100 | 32'(NUM_VCS), "ID after a write");
+    u_ahb.expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
     u_ahb.expect_register(ADDRESS_STEP, 0, "STEP after a write");
     u_ahb.expect_register(ADDRESS_STATE, STATE_RUN, "STATE after a write");
     u_ahb.expect_register(ADDRESS_LINK_RESET, 0, "LINK_RESET after a write");
@@ -1204,6 +1204,10 @@
     u_ahb.expect_register(window_address(3, CLASS_DEVICE), depth, "window written with high bits");
     u_ahb.expect_register(ADDRESS_ERROR, ERROR_WINDOW, "ERROR after a window with high bits");
     u_ahb.write_register(ADDRESS_ERROR, ERROR_WINDOW);
+    u_ahb.write_register(window_address(3, CLASS_DEVICE), 32'h0000_0040);
+    u_ahb.expect_register(window_address(3, CLASS_DEVICE), depth, "window written with 0x40");
+    u_ahb.expect_register(ADDRESS_ERROR, ERROR_WINDOW, "ERROR after a window written with 0x40");
+    u_ahb.write_register(ADDRESS_ERROR, ERROR_WINDOW);
     write_window(3, CLASS_DEVICE, depth);
     u_ahb.expect_register(window_address(3, CLASS_DEVICE), depth, "window of exactly the depth");
     u_ahb.expect_register(ADDRESS_ERROR, 0, "ERROR after a window of exactly the depth");
@@ -1224,8 +1228,10 @@
     u_ahb.expect_register(window_address(1, CLASS_BOUNDARY), DEFAULT_WINDOW[1][CLASS_BOUNDARY],
                           "window after rejected writes");
 
-    // Table entries reach the buffers: 0 loads as 1, above the depth as the depth
+    // Table entries reach the buffers: 0 is stored as 1, above the depth as the depth
     write_window(1, CLASS_BOUNDARY, 0);
+    u_ahb.expect_register(window_address(1, CLASS_BOUNDARY), 1, "window written with 0");
+    u_ahb.expect_register(ADDRESS_ERROR, 0, "ERROR after a window written with 0");
     write_window(1, CLASS_DEVICE, 63);
     u_ahb.write_register(ADDRESS_ERROR, ERROR_WINDOW);
     change_frequency(1, 1.5, 1'b1);
@@ -1326,6 +1332,56 @@
   endtask
 
   // ==========================================================================
+  // Windows of one credit
+  // ==========================================================================
+  // Every WINDOW register written with 0 or 1 holds 1. The table is loaded
+  // by rst_n at step 0 and by a change to each other step, and traffic must
+  // move on windows of one credit after each load. The stalled row paths
+  // show the internal class, which no sender sees.
+  task automatic test_window_one(int written);
+    bring_up(1, 1);
+    u_ahb.expect_register(ADDRESS_ID, ID_VALUE, "ID");
+
+    // Every register written
+    for (int step = 0; step < 4; step++) begin
+      for (int window_class = 0; window_class < 3; window_class++) begin
+        write_window(step, window_class, written);
+        u_ahb.expect_register(window_address(step, window_class), 1, $sformatf("window written with %0d", written));
+      end
+    end
+    u_ahb.expect_register(ADDRESS_ERROR, 0, $sformatf("ERROR after windows written with %0d", written));
+    check_windows("after the WINDOW writes, before a load");
+
+    // Load after rst_n
+    pulse_region_reset(12);
+    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 12, 1, 6, 0);
+    wait_quiet(8000, "windows of one credit after rst_n");
+    check_windows("windows of one credit after rst_n");
+    stalled_path(NW_WEST, NE_EAST);
+
+    // Load after each frequency change
+    change_frequency(1, 1.5, 1'b1);
+    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 12, 1, 6, 0);
+    wait_quiet(8000, "windows of one credit at step 1");
+    check_windows("windows of one credit at step 1");
+    change_frequency(2, 2.0, 1'b0);
+    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 12, 1, 6, 0);
+    wait_quiet(8000, "windows of one credit at step 2");
+    check_windows("windows of one credit at step 2");
+    change_frequency(3, 4.0, 1'b0);
+    for (int link = 0; link < NUM_LINKS; link++) random_traffic(link, 12, 1, 6, 0);
+    wait_quiet(8000, "windows of one credit at step 3");
+    check_windows("windows of one credit at step 3");
+    stalled_path(NE_EAST, NW_WEST);
+
+    for (int step = 0; step < 4; step++) begin
+      for (int window_class = 0; window_class < 3; window_class++) begin
+        u_ahb.expect_register(window_address(step, window_class), 1, "window after the loads");
+      end
+    end
+  endtask
+
+  // ==========================================================================
   // First credits after rst_n
   // ==========================================================================
   // A device write side returns its first window after rst_n as one unbroken
@@ -1985,11 +2041,13 @@
     string test;
     string reset_name;
     int    seed;
+    int    written;
     real   period;
 
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("reset=%s", reset_name)) reset_name = "rst_n";
+    if (!$value$plusargs("written=%d", written)) written = 0;
     if ($value$plusargs("period_ns=%f", period)) clk_period = period;
     create_models(word_t'(seed));
     random = new(word_t'(seed) + 1000);
@@ -2016,6 +2074,7 @@
       "read_order":      watchdog_ns = 20000.0;
       "concurrent":      watchdog_ns = 30000.0;
       "device_latency":  watchdog_ns = 5000.0;
+      "window_one":      watchdog_ns = 35000.0;
       "sequence":        watchdog_ns = 80000.0;
       default:           watchdog_ns = 1000.0;
     endcase
@@ -2036,6 +2095,7 @@
       "read_order":      test_read_order();
       "concurrent":      test_concurrent();
       "device_latency":  test_device_latency();
+      "window_one":      test_window_one(written);
       "sequence":        test_sequence();
       default:           error($sformatf("unknown run %s", test));
     endcase
