diff -ruN a/rtl/afc_top.sv b/rtl/afc_top.sv
--- a/rtl/afc_top.sv
+++ b/rtl/afc_top.sv
@@ -163,6 +163,7 @@
   logic [15:0] gain_step;
   logic [5:0]  avg_search;
   logic [5:0]  avg_track;
+  logic [5:0]  avg_guard;
   logic [15:0] lowest_lag;
   logic [1:0]  cmd_stop;
   logic [1:0]  cmd_restart;
@@ -473,6 +474,7 @@
     .noise_k        (noise_k),
     .avg_search     (avg_search),
     .avg_track      (avg_track),
+    .avg_guard      (avg_guard),
     .lowest_lag     (lowest_lag),
     .band_running   (band_running),
     .band_muted     (band_muted),
@@ -590,6 +592,7 @@
     .gain_step        (gain_step),
     .avg_search       (avg_search),
     .avg_track        (avg_track),
+    .avg_guard        (avg_guard),
     .lowest_lag       (lowest_lag),
     .cmd_stop         (cmd_stop),
     .cmd_restart      (cmd_restart),
diff -ruN a/rtl/correlator.sv b/rtl/correlator.sv
--- a/rtl/correlator.sv
+++ b/rtl/correlator.sv
@@ -11,6 +11,7 @@
   input  logic [3:0]  noise_k,
   input  logic [5:0]  avg_search,     // A_s
   input  logic [5:0]  avg_track,      // A_t
+  input  logic [5:0]  avg_guard,      // G_t
   input  logic [15:0] lowest_lag,     // F_l as written
   input  logic [1:0]  band_running,   // status_state == running
   input  logic [1:0]  band_muted,     // fe_mute or the detector's mute
@@ -81,7 +82,8 @@
     SCALE,
     CHECK,
     NORMALIZE,
-    PUBLISH
+    PUBLISH,
+    GUARD
   } state_t;
 
   state_t      state;
@@ -148,6 +150,9 @@
 
   // result
   logic [3:0]  k_held;
+  logic [2:0]  guard_held;
+  logic        guard_primed;
+  logic        guard_hit;
   logic [51:0] excess;
   logic        result_valid;
   logic [5:0]  exp_energy;
@@ -482,7 +487,8 @@
   logic [38:0] tail_i;
   logic [38:0] tail_q;
 
-  assign bank_shift = pair_lag || state == ABS || state == ORDER || state == MAGNITUDE || state == PEAK;
+  assign bank_shift = pair_lag || state == ABS || state == ORDER || state == MAGNITUDE || state == PEAK
+                      || (state == GUARD && guard_primed);
 
   always_comb begin
     tail_i = add_i_sum[38:0];
@@ -605,6 +611,10 @@
   logic [51:0] add_s_sum;
   logic [1:0]  scale_bit;
   logic        finish_window;
+  logic [7:0]  guard_lag;
+  logic [8:0]  peak_distance;
+  logic [7:0]  peak_offset;
+  logic        guard_next;
 
   assign pass_lag    = {1'b0, window_l0} + {5'd0, phase[3:0]};
   assign eligible    = !pass_lag[8] && pass_lag[7:0] >= lowest_held[band];
@@ -612,6 +622,20 @@
   assign scale_bit   = phase[1:0];
   assign finish_window = tracking[band] || sweep_window[band] == LAST_WINDOW;
 
+  // Leave the peak's neighbours out of the tracking sum. The guard pass
+  // spends its first cycle on the first lag's decision, and each decision is
+  // registered a cycle ahead of its subtraction, so that the peak's compare
+  // stays off the adder's path.
+  assign guard_lag     = window_l0 + (guard_primed ? {4'd0, phase[3:0] + 4'd1} : 8'd0);
+  assign peak_distance = {1'b0, guard_lag} - {1'b0, peak_lag[band]};
+  assign peak_offset   = peak_distance[8] ? 8'd0 - peak_distance[7:0] : peak_distance[7:0];
+  assign guard_next    = peak_offset != 8'd0 && peak_offset <= {5'd0, guard_held};
+
+  always_ff @(posedge clk_core) begin
+    guard_primed <= state == GUARD;
+    guard_hit    <= guard_next;
+  end
+
   always_comb begin
     add_s_a   = {5'd0, mag_sum[band]};
     add_s_b   = '0;
@@ -624,6 +648,10 @@
         add_s_b   = {13'd0, band_best};
         add_s_sub = 1'b1;
       end
+      GUARD: begin
+        add_s_b   = (guard_primed && guard_hit) ? {13'd0, head_i} : '0;
+        add_s_sub = 1'b1;
+      end
       SCALE: begin
         add_s_a   = excess;
         add_s_b   = {5'd0, mag_sum[band]} << scale_bit;
@@ -672,7 +700,7 @@
 
   clock_gate u_gate_mag_sum (
     .clk         (clk_core),
-    .enable      (sweep_start || state == PEAK || (state == SCALE_INIT && tracking[band])),
+    .enable      (sweep_start || state == PEAK || state == GUARD || (state == SCALE_INIT && tracking[band])),
     .test_enable (scan_en),
     .gated_clk   (clk_mag_sum)
   );
@@ -748,6 +776,12 @@
     end
   end
 
+  always_ff @(posedge clk_core) begin
+    if (state == DRAIN) begin
+      guard_held <= avg_guard[3*band +: 3];
+    end
+  end
+
   // Gate the window's start and the sweep's settings
   // Each gate of a register with a reset is also open in reset, because
   // simulation applies a reset that starts asserted only at a clock edge
@@ -803,9 +837,17 @@
       est_iso   <= '0;
       est_seen  <= '0;
     end else begin
-      est_delay[8*band +: 8] <= peak_lag[band];
-      est_iso[10*band +: 10] <= iso_next;
-      est_seen[band]         <= 1'b1;
+      est_seen[band] <= 1'b1;
+      // Write each band's fields at constant positions. A variable part-select
+      // here comes out of synthesis as one that starts below bit 0 for band 1,
+      // which a simulator of that text reads wrongly.
+      if (band) begin
+        est_delay[15:8] <= peak_lag[1];
+        est_iso[19:10]  <= iso_next;
+      end else begin
+        est_delay[7:0] <= peak_lag[0];
+        est_iso[9:0]   <= iso_next;
+      end
     end
   end
 
@@ -995,7 +1037,9 @@
           if (peak_update) begin
             peak_set[band] <= 1'b1;
           end
-          if (phase[3:0] == 4'd15 && finish_window) begin
+          if (phase[3:0] == 4'd15 && finish_window && tracking[band] && guard_held != 3'd0) begin
+            state <= GUARD;
+          end else if (phase[3:0] == 4'd15 && finish_window) begin
             state <= SCALE_INIT;
           end else if (phase[3:0] == 4'd15) begin
             sweep_window[band] <= sweep_window[band] + 4'd1;
@@ -1005,6 +1049,15 @@
           end
         end
 
+        GUARD: begin
+          if (guard_primed) begin
+            phase <= {1'b0, phase[3:0] + 4'd1};
+          end
+          if (guard_primed && phase[3:0] == 4'd15) begin
+            state <= SCALE_INIT;
+          end
+        end
+
         SCALE_INIT: begin
           phase <= 5'd3;
           state <= SCALE;
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -44,6 +44,7 @@
   output logic [15:0] gain_step,
   output logic [5:0]  avg_search,
   output logic [5:0]  avg_track,
+  output logic [5:0]  avg_guard,
   output logic [15:0] lowest_lag,
 
   // band commands, one-cycle pulses on clk_core
@@ -128,6 +129,7 @@
   localparam logic [1:0]  DEFAULT_MUTE        = 2'b00;
   localparam logic [2:0]  DEFAULT_AVG_SEARCH  = 3'd2;
   localparam logic [2:0]  DEFAULT_AVG_TRACK   = 3'd2;
+  localparam logic [2:0]  DEFAULT_AVG_GUARD   = 3'd0;
   localparam logic [7:0]  DEFAULT_LOWEST_LAG  = 8'd4;
 
   localparam logic [7:0] DELAY_MIN = 8'd4;
@@ -174,6 +176,7 @@
   logic [1:0]       shadow_mute;
   logic [1:0][2:0]  shadow_avg_search;
   logic [1:0][2:0]  shadow_avg_track;
+  logic [1:0][2:0]  shadow_avg_guard;
   logic [1:0]       trip_sticky;
 
   target_t          write_target;
@@ -245,6 +248,7 @@
   logic [1:0]       mute_copy;
   logic [1:0][2:0]  avg_search_copy;
   logic [1:0][2:0]  avg_track_copy;
+  logic [1:0][2:0]  avg_guard_copy;
 
   logic [1:0][7:0]  delay_next;
   logic [1:0][3:0]  mu_next;
@@ -260,6 +264,7 @@
   logic [1:0]       mute_next;
   logic [1:0][2:0]  avg_search_next;
   logic [1:0][2:0]  avg_track_next;
+  logic [1:0][2:0]  avg_guard_next;
   logic [1:0]       band_changed;
 
   logic             clk_write_value;
@@ -325,7 +330,8 @@
       KIND_OSC_THRESH:  return shadow_osc_thresh[band];
       KIND_OSC_CTRL:    return {14'h0, shadow_stop_on_osc[band], shadow_det_enable[band], 4'h0, shadow_ckpt_log2[band]};
       KIND_CORR_CTRL:   return {12'h0, shadow_noise_k, 6'h0, shadow_hold, shadow_run};
-      KIND_CORR_AVG:    return {8'h0, shadow_lowest_lag[band], 1'b0, shadow_avg_track[band], 1'b0, shadow_avg_search[band]};
+      KIND_CORR_AVG:    return {5'h0, shadow_avg_guard[band], shadow_lowest_lag[band], 1'b0, shadow_avg_track[band], 1'b0,
+                                shadow_avg_search[band]};
       default:          return {22'h0, shadow_mute};
     endcase
   endfunction
@@ -368,6 +374,7 @@
       shadow_mute        <= DEFAULT_MUTE;
       shadow_avg_search  <= {2{DEFAULT_AVG_SEARCH}};
       shadow_avg_track   <= {2{DEFAULT_AVG_TRACK}};
+      shadow_avg_guard   <= {2{DEFAULT_AVG_GUARD}};
     end else if (write_setting) begin
       case (write_target.kind)
         // Keep the kinds written on gated clocks out of the default arm
@@ -413,6 +420,9 @@
             shadow_avg_search[write_target.band] <= write_bytes[2:0];
             shadow_avg_track[write_target.band]  <= write_bytes[6:4];
           end
+          if (write_strb[2]) begin
+            shadow_avg_guard[write_target.band] <= write_bytes[18:16];
+          end
         end
         default: begin
           if (write_strb[0]) begin
@@ -789,6 +799,7 @@
     mute_next        = mute_copy;
     avg_search_next  = avg_search_copy;
     avg_track_next   = avg_track_copy;
+    avg_guard_next   = avg_guard_copy;
 
     if (reload) begin
       delay_next       = {2{DEFAULT_DELAY}};
@@ -805,6 +816,7 @@
       mute_next        = DEFAULT_MUTE;
       avg_search_next  = {2{DEFAULT_AVG_SEARCH}};
       avg_track_next   = {2{DEFAULT_AVG_TRACK}};
+      avg_guard_next   = {2{DEFAULT_AVG_GUARD}};
     end else if (commit) begin
       case (stage_kind)
         KIND_DELAY: begin
@@ -866,6 +878,9 @@
             avg_search_next[stage_band] = stage_value[2:0];
             avg_track_next[stage_band]  = stage_value[6:4];
           end
+          if (stage_lanes[2]) begin
+            avg_guard_next[stage_band] = stage_value[18:16];
+          end
         end
         default: begin
           if (stage_lanes[0]) begin
@@ -890,6 +905,7 @@
     mute_copy        <= mute_next;
     avg_search_copy  <= avg_search_next;
     avg_track_copy   <= avg_track_next;
+    avg_guard_copy   <= avg_guard_next;
   end
 
   // Load the gated copies, a gate for each byte lane of a band's setting.
@@ -1074,6 +1090,7 @@
   assign gain_step       = gain_step_copy;
   assign avg_search      = avg_search_copy;
   assign avg_track       = avg_track_copy;
+  assign avg_guard       = avg_guard_copy;
   assign lowest_lag      = lowest_lag_copy;
 
   // Hold each trip until the next register-clock edge takes it
