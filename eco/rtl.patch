diff --git a/rtl/asv_ahb_regs.sv b/rtl/asv_ahb_regs.sv
index 7d80c7a..6342e90 100644
--- a/rtl/asv_ahb_regs.sv
+++ b/rtl/asv_ahb_regs.sv
@@ -28,6 +28,7 @@ module asv_ahb_regs #(
   output logic [5:0][5:0] axis_max,
   output logic [5:0][5:0] axis_start,
   output logic [5:0][2:0] axis_step,
+  output logic            axis_wrap,
   output logic            log_read_request,
   output logic [8:0]      log_read_slot,
   output logic [1:0]      log_read_word,
@@ -239,7 +240,12 @@ module asv_ahb_regs #(
     assign min_key = axis_min[a] ^ FLIP;
     assign max_key = axis_max[a] ^ FLIP;
     assign start_key = axis_start[a] ^ FLIP;
-    assign axis_bad[a] = (min_key > max_key) | (start_key < min_key) | (start_key > max_key);
+    // a wrapped phase axis takes every code, so its bounds are not checked
+    if (a == 0) begin : g_phase
+      assign axis_bad[a] = ~axis_wrap & ((min_key > max_key) | (start_key < min_key) | (start_key > max_key));
+    end else begin : g_tap
+      assign axis_bad[a] = (min_key > max_key) | (start_key < min_key) | (start_key > max_key);
+    end
   end
 
   assign ctrl_refused = starting & (busy | ~idle_synced | run_synced | core_reset_synced | (command[0] & command[1]) | (|axis_bad));
@@ -378,7 +384,7 @@ module asv_ahb_regs #(
   end
 
   for (genvar a = 0; a < 6; a++) begin : g_axis
-    assign axis_word[a] = {5'd0, axis_step[a], 2'd0, axis_start[a], 2'd0, axis_max[a], 2'd0, axis_min[a]};
+    assign axis_word[a] = {a == 0 ? axis_wrap : 1'b0, 4'd0, axis_step[a], 2'd0, axis_start[a], 2'd0, axis_max[a], 2'd0, axis_min[a]};
     assign axis_next[a] = merged(axis_word[a], hwdata, write_mask);
 
     always_ff @(posedge hclk) begin
@@ -396,10 +402,17 @@ module asv_ahb_regs #(
     end
   end
 
+  always_ff @(posedge hclk) begin
+    if (reset)
+      axis_wrap <= 1'b0;
+    else if (write_pending && data_index == AXIS)
+      axis_wrap <= axis_next[0][31];
+  end
+
   // read data
   always_comb begin
     case (data_index)
-      ID: hrdata = {16'h4153, 8'h56, 4'h1, 4'(REPLICAS)};
+      ID: hrdata = {16'h4153, 8'h56, 4'h2, 4'(REPLICAS)};
       STATUS: hrdata = {24'd0, result, cap_reset_synced, core_reset_synced, idle_synced, busy};
       RESULT_SETTING: hrdata = setting[31:0];
       RESULT_PHASE_H1: hrdata = {28'd0, setting[35:32]};
diff --git a/rtl/asv_search.sv b/rtl/asv_search.sv
index 900249e..a3ebf50 100644
--- a/rtl/asv_search.sv
+++ b/rtl/asv_search.sv
@@ -20,6 +20,7 @@ module asv_search #(
   input  logic [5:0][5:0]                  axis_max,
   input  logic [5:0][5:0]                  axis_start,
   input  logic [5:0][2:0]                  axis_step,
+  input  logic                             axis_wrap,
 
   output logic                             arm_async,
   output logic                             arm_bank,
@@ -123,6 +124,12 @@ module asv_search #(
   logic [15:0]                wait_limit;
   logic [5:0][5:0]            low_bound;
   logic [5:0][5:0]            high_bound;
+  logic                       phase_wrap;
+  logic                       wrapping;
+  logic [5:0][5:0]            low_seen;
+  logic [5:0][5:0]            high_seen;
+  logic [6:0]                 minus_seen;
+  logic [6:0]                 plus_seen;
   logic [5:0][2:0]            start_shift;
 
   logic [5:0][5:0]            centre;
@@ -236,10 +243,18 @@ module asv_search #(
   assign axis_bias = {axis != 3'd0, 5'd0};
   assign centre_value = field_of(centre, axis) ^ axis_bias;
   assign step_size = 6'd1 << shift;
-  assign low_value = field_of(low_bound, axis);
-  assign high_value = field_of(high_bound, axis);
-  assign minus_ok = in_bounds(minus, low_value, high_value);
-  assign plus_ok = in_bounds(plus, low_value, high_value);
+  // With WRAP the phase axis spans all 64 codes and its candidates drop their borrow and carry,
+  // so c - S and c + S are taken modulo 64. At S = 32 they are one code: the carry is kept set
+  // so that only c - S is tried.
+  assign wrapping = phase_wrap && axis == 3'd0;
+  assign low_seen = {low_bound[5:1], phase_wrap ? 6'd0 : low_bound[0]};
+  assign high_seen = {high_bound[5:1], phase_wrap ? 6'd63 : high_bound[0]};
+  assign minus_seen = {minus[6] && !wrapping, minus[5:0]};
+  assign plus_seen = {wrapping ? shift == 3'd5 : plus[6], plus[5:0]};
+  assign low_value = field_of(low_seen, axis);
+  assign high_value = field_of(high_seen, axis);
+  assign minus_ok = in_bounds(minus_seen, low_value, high_value);
+  assign plus_ok = in_bounds(plus_seen, low_value, high_value);
   assign half_minus_ok = REPLICAS >= 4 && shift != 3'd0 && in_bounds(half_minus, low_value, high_value);
   assign half_plus_ok = REPLICAS >= 4 && shift != 3'd0 && in_bounds(half_plus, low_value, high_value);
   assign moved = minus_wins || plus_wins;
@@ -361,6 +376,7 @@ module asv_search #(
       ser_captures_less_one <= command_measure ? captures_less_one : 7'd0;
       sweep_limit <= sweeps;
       wait_limit <= timeout;
+      phase_wrap <= axis_wrap;
       for (int a = 0; a < 6; a++) begin
         low_bound[a] <= axis_min[a] ^ BIAS[a];
         high_bound[a] <= axis_max[a] ^ BIAS[a];
diff --git a/rtl/asv_top.sv b/rtl/asv_top.sv
index 4b2fde8..d7cdffd 100644
--- a/rtl/asv_top.sv
+++ b/rtl/asv_top.sv
@@ -106,6 +106,7 @@ module asv_top #(
   logic [5:0][5:0]                  axis_max;
   logic [5:0][5:0]                  axis_start;
   logic [5:0][2:0]                  axis_step;
+  logic                             axis_wrap;
 
   logic                             core_run;
   logic                             core_idle;
@@ -253,6 +254,7 @@ module asv_top #(
     .axis_max              (axis_max),
     .axis_start            (axis_start),
     .axis_step             (axis_step),
+    .axis_wrap             (axis_wrap),
     .arm_async             (arm_async),
     .arm_bank              (arm_bank),
     .arm_tag               (arm_tag),
@@ -339,6 +341,7 @@ module asv_top #(
     .axis_max          (axis_max),
     .axis_start        (axis_start),
     .axis_step         (axis_step),
+    .axis_wrap         (axis_wrap),
     .log_read_request  (log_read_request),
     .log_read_slot     (log_read_slot),
     .log_read_word     (log_read_word),
