diff -ru a/rtl/beat_fifo.sv b/rtl/beat_fifo.sv
--- a/rtl/beat_fifo.sv
+++ b/rtl/beat_fifo.sv
@@ -19,7 +19,7 @@
 );
 
   localparam int DEPTH = 16;
-  localparam int HOLD_LEVEL = 4;
+  localparam int HOLD_LEVEL = 6;
 
   logic        write_clear;
   logic [4:0]  read_gray_sync;
diff -ru a/rtl/beat_issue.sv b/rtl/beat_issue.sv
--- a/rtl/beat_issue.sv
+++ b/rtl/beat_issue.sv
@@ -14,7 +14,8 @@
   output logic [15:0] beat_vector,
   output logic [12:0] beat_addr,
   output logic [3:0]  header_mask,
-  output logic        busy
+  output logic        busy,
+  output logic        direct
 );
 
   typedef enum logic [1:0] {
@@ -127,5 +128,6 @@
   assign beat_addr = beat_addr_q;
   assign header_mask = mask_q;
   assign busy = fetched_valid_q || (beat_valid_q != 4'd0);
+  assign direct = direct_mode;
 
 endmodule
diff -ru a/rtl/fba_top.sv b/rtl/fba_top.sv
--- a/rtl/fba_top.sv
+++ b/rtl/fba_top.sv
@@ -48,6 +48,7 @@
   logic            mode_write_value;
   logic            mode_write_acknowledge;
   logic            applied_mode;
+  logic            issue_direct;
   logic            switch_busy;
   logic            switch_request;
   logic            ref_enable;
@@ -214,7 +215,8 @@
     .beat_vector  (beat_vector),
     .beat_addr    (beat_addr),
     .header_mask  (header_mask),
-    .busy         (issue_busy)
+    .busy         (issue_busy),
+    .direct       (issue_direct)
   );
 
   // flow control
@@ -222,6 +224,7 @@
     .clock          (core_clock),
     .reset_n        (core_reset_n),
     .launch_phase   (launch_phase),
+    .direct_mode    (issue_direct),
     .stat_hold      (stat_hold),
     .stat_idle      (stat_idle),
     .header_mask    (header_mask),
diff -ru a/rtl/flow_ctrl.sv b/rtl/flow_ctrl.sv
--- a/rtl/flow_ctrl.sv
+++ b/rtl/flow_ctrl.sv
@@ -2,6 +2,7 @@
   input  logic       clock,
   input  logic       reset_n,
   input  logic       launch_phase,
+  input  logic       direct_mode,
   input  logic [3:0] stat_hold,
   input  logic [3:0] stat_idle,
   input  logic [3:0] header_mask,
@@ -38,6 +39,7 @@
   logic       switch_request_sync;
   logic       all_idle;
   logic       operation_done;
+  logic       site_hold;
   logic       hold_next;
   state_t     state_q;
   operation_t operation_q;
@@ -130,8 +132,10 @@
   end
 
   // HOLD
-  // the register moves only at core edges that RCLK_LAUNCH does not take, and the output register samples a settled value
-  assign hold_next = (state_q != IDLE) || fifo_hold || |(stat_hold & header_mask) || cmd_clear || cmd_readout || switch_request_sync;
+  // the register moves only at core edges that RCLK_LAUNCH does not take, and the output register samples a settled value.
+  // In BUF the sites' hold levels only stop beat_issue, so that the FIFO's beats count as work when HOLD falls.
+  assign site_hold = direct_mode && |(stat_hold & header_mask);
+  assign hold_next = (state_q != IDLE) || fifo_hold || site_hold || cmd_clear || cmd_readout || switch_request_sync;
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
diff -ru a/rtl/site_queue.sv b/rtl/site_queue.sv
--- a/rtl/site_queue.sv
+++ b/rtl/site_queue.sv
@@ -17,7 +17,7 @@
 );
 
   localparam int DEPTH = 16;
-  localparam int THRESHOLD = 4;
+  localparam int THRESHOLD = 7;
 
   logic [3:0]  write_pointer;
   logic [3:0]  read_pointer;
