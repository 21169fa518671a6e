--- a/rtl/correlator.sv
+++ b/rtl/correlator.sv
@@ -683,6 +683,17 @@
   assign iso_next             = log_difference[10] ? 10'd0 : log_difference[9:0];
   assign confirmed            = result_valid && chain[band] && peak_lag[band] == est_delay[8*band +: 8];
 
+  // Release 1.5, one-lag rule: with the tracking guard on, a tracking window
+  // is valid only when its peak lies within one lag of the band's published
+  // estimate. A band with the guard off, or in search, is not affected.
+  logic [8:0] est_gap;
+  logic       near_estimate;
+  logic       lag_rule;
+
+  assign est_gap       = {1'b0, peak_lag[band]} - {1'b0, est_delay[8*band +: 8]};
+  assign near_estimate = est_gap == 9'd0 || est_gap == 9'd1 || est_gap == 9'h1FF;
+  assign lag_rule      = tracking[band] && guard_held != 3'd0;
+
   // Open a window, and with it a search sweep or a tracking window
   logic window_start;
   logic sweep_start;
@@ -1071,7 +1082,8 @@
         end
 
         CHECK: begin
-          result_valid  <= peak_set[band] && band_best != '0 && !excess[51];
+          result_valid  <= peak_set[band] && band_best != '0 && !excess[51]
+                           && (!lag_rule || near_estimate);
           exp_energy    <= ENERGY_TOP;
           exp_magnitude <= MAGNITUDE_TOP;
           state         <= NORMALIZE;
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -82,7 +82,7 @@
   // revision in the low byte. Each revision bit comes from a tie cell of its
   // own (rev_tie), which a metal-only revision reconnects.
   localparam logic [23:0] ID_CODE  = 24'h41_4643;
-  localparam logic [7:0]  REVISION = 8'h01;
+  localparam logic [7:0]  REVISION = 8'h02;
 
   logic [7:0] revision;
 
