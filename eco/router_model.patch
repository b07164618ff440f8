--- a/tb/router_model.sv
+++ b/tb/router_model.sv
@@ -58,6 +58,12 @@
   endfunction
 
   // ==========================================================================
+  // Identification
+  // ==========================================================================
+  localparam logic [7:0]  REVISION = 8'h02;
+  localparam logic [31:0] ID_VALUE = {16'h5254, REVISION, 8'(NUM_VCS)};
+
+  // ==========================================================================
   // Sizes and windows
   // ==========================================================================
   function automatic int queue_depth();
@@ -72,6 +78,13 @@
                                            '{11, 10, 10},
                                            '{8,  10, 10}};
 
+  // Window value as a WINDOW register stores a written word
+  function automatic int stored_window(logic [31:0] value);
+    if (value == 0) return 1;
+    if (value > 32'(queue_depth())) return queue_depth();
+    return int'(value);
+  endfunction
+
   // Window value as the read side loads it from a table entry
   function automatic int loaded_window(int value);
     if (value < 1) return 1;
