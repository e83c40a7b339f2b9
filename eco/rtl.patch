diff --git a/rtl/top/cpr_ahb_slave.sv b/rtl/top/cpr_ahb_slave.sv
index bd24c1d..a395c65 100644
--- a/rtl/top/cpr_ahb_slave.sv
+++ b/rtl/top/cpr_ahb_slave.sv
@@ -1,7 +1,8 @@
 // AHB-Lite slave and register file of the control block, on fabric_clk.
-// ID, CONFIG, EPOCH and the COMMIT read answer with no wait state. COMMIT writes, STATUS and THETA
-// reads and the pilot window go to the dsp side through the crossings, with HREADYOUT low until they
-// finish. Any size other than a word, and any undefined address, get the two-cycle ERROR response.
+// ID, CONFIG, EPOCH and the COMMIT read answer with no wait state. COMMIT writes, STATUS reads and
+// writes, THETA reads and the pilot window go to the dsp side through the crossings, with HREADYOUT
+// low until they finish. Any size other than a word, and any undefined address, get the two-cycle
+// ERROR response.
 module cpr_ahb_slave #(
     parameter logic [16:0] CONFIG_RESET = '0
 ) (
@@ -30,6 +31,7 @@ module cpr_ahb_slave #(
 
     output logic                    status_start,
     output logic                    status_theta,
+    output logic [8:0]              status_clear,
     input  logic                    status_done,
     input  logic                    status_error,
     input  logic [31:0]             status_data,
@@ -103,7 +105,7 @@ module cpr_ahb_slave #(
         case (address_kind)
             KIND_PILOT:  address_dsp = 1'b1;
             KIND_COMMIT: address_dsp = ahb_hwrite;
-            KIND_STATUS: address_dsp = ~ahb_hwrite;
+            KIND_STATUS: address_dsp = 1'b1;
             KIND_THETA:  address_dsp = ~ahb_hwrite;
             default:     address_dsp = 1'b0;
         endcase
@@ -192,6 +194,7 @@ module cpr_ahb_slave #(
     assign commit_start = dsp_start_cycle & phase_kind == KIND_COMMIT & ahb_hwdata[0];
     assign status_start = dsp_start_cycle & (phase_kind == KIND_STATUS || phase_kind == KIND_THETA);
     assign status_theta = phase_kind == KIND_THETA;
+    assign status_clear = {9{phase_write}} & ahb_hwdata[8:0];
     assign pilot_start = dsp_start_cycle & phase_kind == KIND_PILOT;
     assign pilot_write = phase_write;
     assign pilot_address = phase_address;
diff --git a/rtl/top/cpr_control.sv b/rtl/top/cpr_control.sv
index c44482b..9878316 100644
--- a/rtl/top/cpr_control.sv
+++ b/rtl/top/cpr_control.sv
@@ -96,6 +96,7 @@ module cpr_control (
     logic        commit_error;
     logic        status_start;
     logic        status_theta;
+    logic [8:0]  status_clear;
     logic        status_done;
     logic        status_error;
     logic [31:0] status_data;
@@ -131,6 +132,7 @@ module cpr_control (
         .commit_error  (commit_error),
         .status_start  (status_start),
         .status_theta  (status_theta),
+        .status_clear  (status_clear),
         .status_done   (status_done),
         .status_error  (status_error),
         .status_data   (status_data),
@@ -182,6 +184,7 @@ module cpr_control (
         .dsp_in_reset        (dsp_in_reset),
         .read_start          (status_start),
         .read_theta          (status_theta),
+        .clear_mask          (status_clear),
         .read_done           (status_done),
         .read_error          (status_error),
         .read_data           (status_data),
diff --git a/rtl/top/cpr_status_crossing.sv b/rtl/top/cpr_status_crossing.sv
index 9f7db21..ad2f75f 100644
--- a/rtl/top/cpr_status_crossing.sv
+++ b/rtl/top/cpr_status_crossing.sv
@@ -1,7 +1,8 @@
 // STATUS and THETA readback from dsp_clk to fabric_clk by a request and acknowledge toggle pair.
 // The dsp side keeps the status pulses as sticky bits and, on a request, captures the word that was
-// asked for into a return register that stays unchanged until the next request. A STATUS capture
-// clears exactly the sticky bits it returned, and pulses of the capture cycle are returned with them.
+// asked for into a return register that stays unchanged until the next request. Each request also
+// carries a clear mask, empty for reads and the written bits 8:0 for a STATUS write, and the capture
+// clears the sticky bits set in it. A pulse in the capture cycle keeps its bit set.
 module cpr_status_crossing (
     input  logic        fabric_clk,
     input  logic        fabric_reset_n,
@@ -9,6 +10,7 @@ module cpr_status_crossing (
     input  logic        dsp_in_reset,
     input  logic        read_start,
     input  logic        read_theta,
+    input  logic [8:0]  clear_mask,
     output logic        read_done,
     output logic        read_error,
     output logic [31:0] read_data,
@@ -27,6 +29,7 @@ module cpr_status_crossing (
     // Fabric side
     logic        request_toggle;
     logic        request_theta;
+    logic [8:0]  request_clear;
     logic        waiting;
     logic        ack_toggle;
     logic [31:0] return_data;
@@ -69,9 +72,11 @@ module cpr_status_crossing (
         if (!fabric_clear_n) begin
             request_toggle <= 1'b0;
             request_theta <= 1'b0;
+            request_clear <= '0;
         end else if (fabric_reset_n & launch) begin
             request_toggle <= ~request_toggle;
             request_theta <= read_theta;
+            request_clear <= clear_mask;
         end
     end
 
@@ -97,14 +102,13 @@ module cpr_status_crossing (
     assign status_now = {stat_phase_valid, stat_valid_mismatch | sticky[8], stat_marker_error | sticky[7:4],
                          stat_extrapolated | sticky[3:0]};
 
-    // Sticky bits
+    // Sticky bits, set wins over a clear
     always_ff @(posedge dsp_clk) begin
         if (!dsp_reset_n)
             sticky <= '0;
-        else if (capture & ~request_theta)
-            sticky <= '0;
         else
-            sticky <= status_now[8:0];
+            sticky <= {stat_valid_mismatch, stat_marker_error, stat_extrapolated}
+                      | (sticky & ~({9{capture}} & request_clear));
     end
 
     always_ff @(posedge dsp_clk) begin
