--- a/tb/afc_tb_pkg.sv
+++ b/tb/afc_tb_pkg.sv
@@ -28,7 +28,7 @@
   localparam logic [31:0] CMD_ARM = 32'h8;
 
   // Reset values
-  localparam logic [31:0] ID_VALUE = 32'h4146_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4146_4302;
   localparam logic [31:0] CORR_CTRL_RESET = 32'h0000_0101;
   localparam logic [31:0] DELAY_RESET = 32'h0000_0020;
   localparam logic [31:0] ADAPT_RESET = 32'h0000_010A;
--- a/tb/guard_ref.sv
+++ b/tb/guard_ref.sv
@@ -54,6 +54,10 @@
         if (j - peak > guard_value || peak - j > guard_value)
           floor_sum += mag[j];
       peak_lag = l0 + peak;
+
+      // With the guard on, the peak must also lie within one lag of the published estimate
+      if (guard_value != 0 && (peak_lag > delay + 1 || peak_lag < delay - 1))
+        return 0;
       return mag[peak] > 0 && mag[peak] * 4 >= floor_sum * k;
     endfunction
 
--- a/tb/open_runs.svh
+++ b/tb/open_runs.svh
@@ -113,8 +113,9 @@
     int code;
     bit valid;
     logic [31:0] status;
+    logic [31:0] estimate;
     int start = core_cycle;
-    watchdog_ns = 12.0e6;
+    watchdog_ns = 16.0e6;
 
     // Band 0 adapts to a tap of 0.5 at lag 40. Band 1 stays in reset with its clock stopped,
     // which shortens the simulation.
@@ -174,6 +175,26 @@
       fail($sformatf("carrier gain %0d, more than %0d codes from %0d", code, HOLD_STEP, target));
     $display("CARRIER result: gain %0d, target %0d, after %0d core cycles", code, target,
              core_cycle - start);
+
+    // Release 1.5's one-lag rule: with the guard on, a tracking window whose peak lies more
+    // than one lag from the published estimate is invalid, and the estimate stays. The leakage
+    // moves by six lags, inside the tracking window. The window under way keeps the settings
+    // it started with, and at K = 0 the next one, with the guard, is otherwise valid.
+    reg_write(band_reg(0, BAND_CORR_AVG), 32'h0002_0021 | (32'(lowest) << 8));
+    stream0.chan_delay = CHANNEL_DELAY + 6;
+    $display("%0.1f ns: CARRIER guard 2, leakage moved to lag %0d", $realtime,
+             CHANNEL_DELAY + 6);
+    wait_window_end(32, status);
+    wait_window_end(4, status);
+    reg_read(band_reg(0, BAND_CORR_STATUS), status);
+    reg_read(band_reg(0, BAND_ESTIMATE), estimate);
+    $display("%0.1f ns: CARRIER one-lag rule: tracking %0d, valid %0d, P %0d", $realtime,
+             status[0], status[1], estimate[7:0]);
+    if (status[1] !== 1'b0)
+      fail($sformatf("carrier window is valid with the guard on, P %0d, after the leakage moved %0d lags",
+                     estimate[7:0], 6));
+    if (estimate[7:0] !== 8'(CHANNEL_DELAY))
+      fail($sformatf("carrier estimate moved to lag %0d with the guard on", estimate[7:0]));
   endtask
 
   // A detector trip in automatic mode leaves the gain code as it is
