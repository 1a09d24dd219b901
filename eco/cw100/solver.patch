--- a/rtl/tfm_solver_lane.sv	2026-12-25 04:15:36.850536463 +0000
+++ b/rtl/tfm_solver_lane.sv	2026-12-25 04:32:10.446716648 +0000
@@ -48,6 +48,23 @@
     t2 <= t_square[31:16];
   end
 
+  // local copy of K
+  // The configuration register drives all lanes across the die, so the
+  // multipliers take K from a copy beside them. The copy is one cycle late,
+  // which is safe because the configuration is only taken while no ray is in
+  // a lane, and the assertion checks that.
+  logic [15:0] ratio;
+
+  always_ff @(posedge clk) begin
+    ratio <= velocity_ratio;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_n && |slot_valid) begin
+      assert (ratio == velocity_ratio);
+    end
+  end
+
   // stage 3: the second multiply, split on the byte of D2n or K
   logic [23:0] sd_low;
   logic [23:0] sd_high;
@@ -62,8 +79,8 @@
     sd_high <= s2 * slot_ray[2].d2n[15:8];
     td_low <= t2 * slot_ray[2].d2n[7:0];
     td_high <= t2 * slot_ray[2].d2n[15:8];
-    tk_low <= t2 * velocity_ratio[7:0];
-    tk_high <= t2 * velocity_ratio[15:8];
+    tk_low <= t2 * ratio[7:0];
+    tk_high <= t2 * ratio[15:8];
     s2_stage3 <= s2;
   end
 
@@ -105,8 +122,6 @@
   end
 
   // stage 6: compare, bisection step, load and hand-over
-  logic [32:0] left_full;
-  logic [32:0] right_full;
   logic        below;
   logic [15:0] trial_bit;
   logic [15:0] next_bit;
@@ -116,9 +131,11 @@
   logic        load;
   logic        input_free;
 
-  assign left_full = {8'd0, left_low} + {left_high, 8'd0};
-  assign right_full = {8'd0, right_low} + {right_high, 8'd0};
-  assign below = left_full < right_full;
+  // L < R is the sign of one difference of the four parts
+  logic [34:0] difference;
+
+  assign difference = {10'd0, left_low} + {2'd0, left_high, 8'd0} - {10'd0, right_low} - {2'd0, right_high, 8'd0};
+  assign below = difference[34];
 
   // pass p decides bit 15 - p and sets the next lower bit as the new trial
   assign trial_bit = 16'h8000 >> slot_pass[5];
--- a/rtl/tfm_ray_issue.sv	2026-12-25 04:15:36.850282290 +0000
+++ b/rtl/tfm_ray_issue.sv	2026-12-25 04:36:49.681850349 +0000
@@ -117,9 +117,9 @@
       element_x <= core_config.probe_origin_x + 16'(column) * core_config.pitch_col_x + 16'(row) * core_config.pitch_row_x;
       element_y <= core_config.probe_origin_y + 16'(column) * core_config.pitch_col_y + 16'(row) * core_config.pitch_row_y;
       element_z <= core_config.probe_origin_z + 16'(column) * core_config.pitch_col_z + 16'(row) * core_config.pitch_row_z;
-      voxel_x <= tile_x + 16'(offset_x) * core_config.voxel_step_x;
-      voxel_y <= tile_y + 16'(offset_y) * core_config.voxel_step_y;
-      voxel_z <= tile_z + 16'(offset_z) * core_config.voxel_step_z;
+      voxel_x <= tile_x + (offset_x[0] ? core_config.voxel_step_x : 16'd0) + (offset_x[1] ? {core_config.voxel_step_x[14:0], 1'b0} : 16'd0);
+      voxel_y <= tile_y + (offset_y[0] ? core_config.voxel_step_y : 16'd0) + (offset_y[1] ? {core_config.voxel_step_y[14:0], 1'b0} : 16'd0);
+      voxel_z <= tile_z + (offset_z[0] ? core_config.voxel_step_z : 16'd0) + (offset_z[1] ? {core_config.voxel_step_z[14:0], 1'b0} : 16'd0);
       tag_stage1 <= tag;
     end
   end
