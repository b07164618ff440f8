--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -44,7 +44,7 @@
   output logic [NUM_CLASSES-1:0][WINDOW_BITS-1:0]   answer_windows
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5254, 8'h01, 8'(NUM_VCS)};
+  localparam logic [31:0] ID_VALUE = {16'h5254, 8'h02, 8'(NUM_VCS)};
 
   localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
   localparam logic [1:0] HTRANS_SEQ    = 2'b11;
@@ -279,6 +279,7 @@
   // ==========================================================================
   logic                   window_write;
   logic                   window_oversized;
+  logic                   window_zero;
   logic [WINDOW_BITS-1:0] window_written;
   logic [WINDOW_BITS-1:0] window_next [NUM_STEPS][NUM_CLASSES];
   logic [2:0]             error_flags;
@@ -289,7 +290,19 @@
   assign window_write     = write_enable && (phase_index[9:4] == INDEX_WINDOW[9:4]) &&
                             (phase_index[1:0] != 2'd3);
   assign window_oversized = hwdata > 32'(QUEUE_DEPTH);
-  assign window_written   = window_oversized ? WINDOW_BITS'(QUEUE_DEPTH) : hwdata[WINDOW_BITS-1:0];
+  assign window_zero      = hwdata == 32'd0;
+
+  // A written 0 is stored as 1, the window that the buffers load for it, so
+  // the table reads back what the buffers use.
+  always_comb begin
+    if (window_oversized) begin
+      window_written = WINDOW_BITS'(QUEUE_DEPTH);
+    end else if (window_zero) begin
+      window_written = WINDOW_BITS'(1);
+    end else begin
+      window_written = hwdata[WINDOW_BITS-1:0];
+    end
+  end
 
   always_comb begin
     for (int step = 0; step < NUM_STEPS; step++) begin
