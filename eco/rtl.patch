diff -ru a/rtl/top/cpr_ahb_slave.sv b/rtl/top/cpr_ahb_slave.sv
--- a/rtl/top/cpr_ahb_slave.sv	2026-12-25 07:05:02.928590630 +0000
+++ b/rtl/top/cpr_ahb_slave.sv	2026-12-25 07:05:03.082689094 +0000
@@ -31,7 +31,7 @@
 
     output logic                    status_start,
     output logic                    status_theta,
-    output logic [8:0]              status_clear,
+    output logic [9:0]              status_clear,
     input  logic                    status_done,
     input  logic                    status_error,
     input  logic [31:0]             status_data,
@@ -194,7 +194,8 @@
     assign commit_start = dsp_start_cycle & phase_kind == KIND_COMMIT & ahb_hwdata[0];
     assign status_start = dsp_start_cycle & (phase_kind == KIND_STATUS || phase_kind == KIND_THETA);
     assign status_theta = phase_kind == KIND_THETA;
-    assign status_clear = {9{phase_write}} & ahb_hwdata[8:0];
+    // Clear mask of the sticky STATUS bits 10 and 8:0
+    assign status_clear = {10{phase_write}} & {ahb_hwdata[10], ahb_hwdata[8:0]};
     assign pilot_start = dsp_start_cycle & phase_kind == KIND_PILOT;
     assign pilot_write = phase_write;
     assign pilot_address = phase_address;
diff -ru a/rtl/top/cpr_control.sv b/rtl/top/cpr_control.sv
--- a/rtl/top/cpr_control.sv	2026-12-25 07:05:02.928759687 +0000
+++ b/rtl/top/cpr_control.sv	2026-12-25 07:05:03.082335432 +0000
@@ -32,6 +32,7 @@
     input  logic [3:0]  stat_marker_error,
     input  logic        stat_valid_mismatch,
     input  logic        stat_phase_valid,
+    input  logic        stat_phase_lost,
     input  logic [23:0] stat_theta,
 
     output logic        pilot_req,
@@ -96,7 +97,7 @@
     logic        commit_error;
     logic        status_start;
     logic        status_theta;
-    logic [8:0]  status_clear;
+    logic [9:0]  status_clear;
     logic        status_done;
     logic        status_error;
     logic [31:0] status_data;
@@ -196,6 +197,7 @@
         .stat_marker_error   (stat_marker_error),
         .stat_valid_mismatch (stat_valid_mismatch),
         .stat_phase_valid    (stat_phase_valid),
+        .stat_phase_lost     (stat_phase_lost),
         .stat_theta          (stat_theta)
     );
 
diff -ru a/rtl/top/cpr_joint_estimator.sv b/rtl/top/cpr_joint_estimator.sv
--- a/rtl/top/cpr_joint_estimator.sv	2026-12-25 07:05:02.928898958 +0000
+++ b/rtl/top/cpr_joint_estimator.sv	2026-12-25 07:05:03.080905785 +0000
@@ -40,6 +40,7 @@
 
     // Status
     output logic             stat_phase_valid,
+    output logic             stat_phase_lost,
     output logic [23:0]      stat_theta,
     output logic             stat_pilot_mismatch,
 
@@ -550,6 +551,8 @@
 
     assign stat_theta = theta;
     assign stat_phase_valid = theta_have;
+    // Release 1.5.1: the cycle before phase valid falls, the last in which it reads 1
+    assign stat_phase_lost = step[THETA_STEP] & theta_have & ~late_theta_valid;
 
     // Anchors rotate through the head once per event, the new anchor entering at the tail.
     logic [15:0] anchor [SLOTS];
diff -ru a/rtl/top/cpr_status_crossing.sv b/rtl/top/cpr_status_crossing.sv
--- a/rtl/top/cpr_status_crossing.sv	2026-12-25 07:05:02.929097149 +0000
+++ b/rtl/top/cpr_status_crossing.sv	2026-12-25 07:05:06.072529957 +0000
@@ -1,8 +1,9 @@
 // STATUS and THETA readback from dsp_clk to fabric_clk by a request and acknowledge toggle pair.
 // The dsp side keeps the status pulses as sticky bits and, on a request, captures the word that was
 // asked for into a return register that stays unchanged until the next request. Each request also
-// carries a clear mask, empty for reads and the written bits 8:0 for a STATUS write, and the capture
-// clears the sticky bits set in it. A pulse in the capture cycle keeps its bit set.
+// carries a clear mask, empty for reads and the written bits 10 and 8:0 for a STATUS write, and the
+// capture clears the sticky bits set in it. A pulse in the capture cycle keeps its bit set.
+// Release 1.5.1: sticky bit 10 (mask and sticky index 9) records each fall of phase valid.
 module cpr_status_crossing (
     input  logic        fabric_clk,
     input  logic        fabric_reset_n,
@@ -10,7 +11,7 @@
     input  logic        dsp_in_reset,
     input  logic        read_start,
     input  logic        read_theta,
-    input  logic [8:0]  clear_mask,
+    input  logic [9:0]  clear_mask,
     output logic        read_done,
     output logic        read_error,
     output logic [31:0] read_data,
@@ -23,13 +24,14 @@
     input  logic [3:0]  stat_marker_error,
     input  logic        stat_valid_mismatch,
     input  logic        stat_phase_valid,
+    input  logic        stat_phase_lost,
     input  logic [23:0] stat_theta
 );
 
     // Fabric side
     logic        request_toggle;
     logic        request_theta;
-    logic [8:0]  request_clear;
+    logic [9:0]  request_clear;
     logic        waiting;
     logic        ack_toggle;
     logic [31:0] return_data;
@@ -84,8 +86,8 @@
     logic        request_sync;
     logic        request_seen;
     logic        capture;
-    logic [8:0]  sticky;
-    logic [9:0]  status_now;
+    logic [9:0]  sticky;
+    logic [10:0] status_now;
 
     cpr_sync u_request_sync (
         .clk      (dsp_clk),
@@ -99,16 +101,16 @@
     end
 
     assign capture = (request_sync != request_seen) & dsp_reset_n & ~fabric_in_reset;
-    assign status_now = {stat_phase_valid, stat_valid_mismatch | sticky[8], stat_marker_error | sticky[7:4],
-                         stat_extrapolated | sticky[3:0]};
+    assign status_now = {stat_phase_lost | sticky[9], stat_phase_valid, stat_valid_mismatch | sticky[8],
+                         stat_marker_error | sticky[7:4], stat_extrapolated | sticky[3:0]};
 
     // Sticky bits, set wins over a clear
     always_ff @(posedge dsp_clk) begin
         if (!dsp_reset_n)
             sticky <= '0;
         else
-            sticky <= {stat_valid_mismatch, stat_marker_error, stat_extrapolated}
-                      | (sticky & ~({9{capture}} & request_clear));
+            sticky <= {stat_phase_lost, stat_valid_mismatch, stat_marker_error, stat_extrapolated}
+                      | (sticky & ~({10{capture}} & request_clear));
     end
 
     always_ff @(posedge dsp_clk) begin
@@ -120,7 +122,7 @@
             if (request_theta)
                 return_data <= {8'd0, stat_theta};
             else
-                return_data <= {22'd0, status_now};
+                return_data <= {21'd0, status_now};
         end
     end
 
diff -ru a/rtl/top/cpr_top.sv b/rtl/top/cpr_top.sv
--- a/rtl/top/cpr_top.sv	2026-12-25 07:05:02.929250456 +0000
+++ b/rtl/top/cpr_top.sv	2026-12-25 07:05:03.081711243 +0000
@@ -80,6 +80,7 @@
     logic [3:0]  stat_marker_error;
     logic        stat_valid_mismatch;
     logic        stat_phase_valid;
+    logic        stat_phase_lost;
     logic [23:0] stat_theta;
     logic        pilot_req;
     logic        pilot_write;
@@ -115,6 +116,7 @@
         .stat_marker_error   (stat_marker_error),
         .stat_valid_mismatch (stat_valid_mismatch),
         .stat_phase_valid    (stat_phase_valid),
+        .stat_phase_lost     (stat_phase_lost),
         .stat_theta          (stat_theta),
         .pilot_req           (pilot_req),
         .pilot_write         (pilot_write),
@@ -497,6 +499,7 @@
         .history_x_write_data  (history_x_write_data),
         .history_y_write_data  (history_y_write_data),
         .stat_phase_valid      (stat_phase_valid),
+        .stat_phase_lost       (stat_phase_lost),
         .stat_theta            (stat_theta),
         .stat_pilot_mismatch   (pilot_mismatch),
         .message_load          (message_load),
