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
 
