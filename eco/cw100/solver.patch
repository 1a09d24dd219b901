--- a/rtl/tfm_solver_lane.sv
+++ b/rtl/tfm_solver_lane.sv
@@ -105,8 +105,6 @@
   end
 
   // stage 6: compare, bisection step, load and hand-over
-  logic [32:0] left_full;
-  logic [32:0] right_full;
   logic        below;
   logic [15:0] trial_bit;
   logic [15:0] next_bit;
@@ -116,9 +114,11 @@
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
--- a/rtl/tfm_ray_issue.sv
+++ b/rtl/tfm_ray_issue.sv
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
