--- a/rtl/tfm_accum_lane.sv
+++ b/rtl/tfm_accum_lane.sv
@@ -25,7 +25,7 @@
   input  logic [31:0] bank_p0_rdata
 );
 
-  localparam int WAIT_STAGES = LANE_LATENCY - 3;
+  localparam int WAIT_STAGES = LANE_LATENCY - 4;
 
   logic        lane_read;
   logic [15:0] previous_sample;
@@ -52,22 +52,26 @@
     end
   end
 
-  // request and read stages
-  logic       access_valid;
-  logic       access_inside;
-  logic [6:0] access_fraction;
-  logic       read_valid;
-  logic       read_inside;
-  logic [6:0] read_fraction;
+  // request, read and difference stages
+  logic        access_valid;
+  logic        access_inside;
+  logic [6:0]  access_fraction;
+  logic        read_valid;
+  logic        read_inside;
+  logic [6:0]  read_fraction;
   logic [31:0] pair;
+  logic        difference_valid;
+  logic [6:0]  difference_fraction;
 
   always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
     if (!core_rst_sync_n) begin
       access_valid <= 1'b0;
       read_valid <= 1'b0;
+      difference_valid <= 1'b0;
     end else begin
       access_valid <= lane_valid;
       read_valid <= access_valid;
+      difference_valid <= read_valid;
     end
   end
 
@@ -76,6 +80,7 @@
     access_fraction <= lane_fraction;
     read_inside <= access_inside;
     read_fraction <= access_fraction;
+    difference_fraction <= read_fraction;
   end
 
   // read data lands after the falling edge, so it is captured with no logic in front
@@ -83,23 +88,30 @@
     pair <= bank_p0_rdata;
   end
 
-  // interpolation, modulo 2^16 because the result lies between the two samples
-  logic signed [15:0] lower;
-  logic signed [15:0] upper;
+  // neighbour difference
+  // an outside request clears both terms, so that its result comes out as zero
+  logic signed [15:0] lower_read;
+  logic signed [15:0] upper_read;
   logic signed [16:0] difference;
+  logic signed [15:0] lower;
+
+  assign lower_read = pair[15:0];
+  assign upper_read = pair[31:16];
+
+  always_ff @(posedge core_clk) begin
+    difference <= read_inside ? 17'(upper_read) - 17'(lower_read) : 17'sd0;
+    lower <= read_inside ? lower_read : 16'sd0;
+  end
+
+  // interpolation, modulo 2^16 because the result lies between the two samples
   logic signed [22:0] product;
   logic        [15:0] step;
   logic        [6:0]  unused_fraction_bits;
   logic        [15:0] level;
-  logic        [15:0] result;
 
-  assign lower = pair[15:0];
-  assign upper = pair[31:16];
-  assign difference = 17'(upper) - 17'(lower);
-  assign product = difference * $signed({1'b0, read_fraction});
+  assign product = difference * $signed({1'b0, difference_fraction});
   assign {step, unused_fraction_bits} = product;
   assign level = step + lower;
-  assign result = read_inside ? level : 16'h0000;
 
   logic        result_valid;
   logic [15:0] result_sample;
@@ -107,13 +119,15 @@
   always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
     if (!core_rst_sync_n) begin
       result_valid <= 1'b0;
-      result_sample <= 16'h0000;
     end else begin
-      result_valid <= read_valid;
-      result_sample <= result;
+      result_valid <= difference_valid;
     end
   end
 
+  always_ff @(posedge core_clk) begin
+    result_sample <= level;
+  end
+
   // extra stages when the lane latency is raised
   generate
     if (WAIT_STAGES == 0) begin : g_direct
--- a/rtl/tfm_adder_tree.sv
+++ b/rtl/tfm_adder_tree.sv
@@ -31,10 +31,11 @@
   input  logic [31:0]      psum_p1_rdata
 );
 
-  localparam int READ_STAGE = LANE_LATENCY - 1;
   localparam int SUM_STAGE = LANE_LATENCY;
-  localparam int WRITE_STAGE = LANE_LATENCY + 1;
-  localparam int SIGN_WRITE_STAGE = LANE_LATENCY + 2;
+  localparam int READ_STAGE = LANE_LATENCY;
+  localparam int ADD_STAGE = LANE_LATENCY + 2;
+  localparam int WRITE_STAGE = LANE_LATENCY + 3;
+  localparam int SIGN_WRITE_STAGE = LANE_LATENCY + 4;
 
   // voxel tag, stage 0 is the request cycle
   logic [SIGN_WRITE_STAGE:0]      tag_valid;
@@ -107,20 +108,21 @@
 
   assign drain_data = psum_word;
 
-  // sum of the six lanes
-  logic signed [16:0] sum_01;
-  logic signed [16:0] sum_23;
-  logic signed [16:0] sum_45;
-  logic signed [18:0] sum_all;
-  logic signed [18:0] lane_sum;
+  // sum of the six lanes, in halves of three because the samples come from across the die
+  logic signed [17:0] sum_low_all;
+  logic signed [17:0] sum_high_all;
+  logic signed [17:0] sum_low;
+  logic signed [17:0] sum_high;
+
+  assign sum_low_all = 18'($signed(sample[0])) + 18'($signed(sample[1])) + 18'($signed(sample[2]));
+  assign sum_high_all = 18'($signed(sample[3])) + 18'($signed(sample[4])) + 18'($signed(sample[5]));
 
-  assign sum_01 = $signed(sample[0]) + $signed(sample[1]);
-  assign sum_23 = $signed(sample[2]) + $signed(sample[3]);
-  assign sum_45 = $signed(sample[4]) + $signed(sample[5]);
-  assign sum_all = 19'(sum_01) + 19'(sum_23) + 19'(sum_45);
+  logic signed [18:0] lane_sum;
 
   always_ff @(posedge core_clk) begin
-    lane_sum <= sum_all;
+    sum_low <= sum_low_all;
+    sum_high <= sum_high_all;
+    lane_sum <= 19'(sum_low) + 19'(sum_high);
   end
 
   // sum of the six signs, an outside sample is zero and counts as zero
@@ -128,6 +130,7 @@
   logic [5:0]        negative;
   logic signed [3:0] sign_all;
   logic signed [3:0] lane_sign;
+  logic signed [3:0] lane_sign_held;
   logic signed [3:0] lane_sign_late;
 
   always_comb begin
@@ -141,34 +144,43 @@
 
   always_ff @(posedge core_clk) begin
     lane_sign <= sign_all;
-    lane_sign_late <= lane_sign;
+    lane_sign_held <= lane_sign;
+    lane_sign_late <= lane_sign_held;
   end
 
-  // partial-sum writes, word 0 two cycles after its read and word 1 the cycle after
+  // partial-sum words, the sum a cycle after word 0 lands and the sign sum a cycle after word 1
   // the first gather of a tile writes both words without adding
-  logic [31:0] lane_sum_wide;
+  logic [31:0] sum_word;
   logic [8:0]  sign_count;
   logic [8:0]  sign_count_next;
   logic [31:0] sign_word;
-  logic        sign_write;
   logic [22:0] unused_sign_word_bits;
+  logic [31:0] write_word;
 
-  assign lane_sum_wide = {{13{lane_sum[18]}}, lane_sum};
-  assign sign_write = tag_valid[SIGN_WRITE_STAGE];
+  assign sum_word = (tag_first[ADD_STAGE] ? 32'd0 : psum_word) + {{13{lane_sum[18]}}, lane_sum};
   assign {unused_sign_word_bits, sign_count} = psum_word;
-  assign sign_count_next = tag_first[SIGN_WRITE_STAGE] ? 9'(lane_sign_late) : sign_count + 9'(lane_sign_late);
+  assign sign_count_next = tag_first[WRITE_STAGE] ? 9'(lane_sign_late) : sign_count + 9'(lane_sign_late);
   assign sign_word = {{23{sign_count_next[8]}}, sign_count_next};
+
+  // the write data goes to the macro from a register, word 0 and then word 1
+  always_ff @(posedge core_clk) begin
+    write_word <= tag_valid[WRITE_STAGE] ? sign_word : sum_word;
+  end
+
+  // partial-sum writes, word 0 three cycles after its read and word 1 the cycle after
+  logic sign_write;
+
+  assign sign_write = tag_valid[SIGN_WRITE_STAGE];
   assign psum_p0_enable = tag_valid[WRITE_STAGE] || sign_write;
   assign psum_p0_write = tag_valid[WRITE_STAGE] || sign_write;
   assign psum_p0_mask = 4'hf;
+  assign psum_p0_wdata = write_word;
 
   always_comb begin
     if (sign_write) begin
       psum_p0_address = {tag_half[SIGN_WRITE_STAGE], tag_voxel[SIGN_WRITE_STAGE], 1'b1};
-      psum_p0_wdata = sign_word;
     end else begin
       psum_p0_address = {tag_half[WRITE_STAGE], tag_voxel[WRITE_STAGE], 1'b0};
-      psum_p0_wdata = tag_first[WRITE_STAGE] ? lane_sum_wide : psum_word + lane_sum_wide;
     end
   end
 
--- a/rtl/tfm_delay_fetch.sv
+++ b/rtl/tfm_delay_fetch.sv
@@ -63,24 +63,38 @@
   // voxel 0 can be fetched while the gather is still being written, so the
   // stepping waits before voxel 1 until the banks are ready, and voxel 0's
   // lane request goes out three cycles ahead of voxel 1's
+  // pair 0 of voxel 1 is read in the cycle in which the banks become ready,
+  // which makes up for the pair stage below
+  // voxel 0 starts a cycle after the start, once its transmit time is in
+  logic       issue_starting;
   logic       issue_valid;
   logic       issue_waiting;
   logic [5:0] issue_voxel;
   logic [1:0] issue_pair;
+  logic       issue;
+
+  assign issue = issue_valid || (issue_waiting && bank_ready);
 
   always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
     if (!core_rst_sync_n) begin
+      issue_starting <= 1'b0;
       issue_valid <= 1'b0;
       issue_waiting <= 1'b0;
       issue_voxel <= 6'd0;
       issue_pair <= 2'd0;
     end else if (acc_start) begin
-      issue_valid <= 1'b1;
+      issue_starting <= 1'b1;
       issue_voxel <= 6'd0;
       issue_pair <= 2'd0;
+    end else if (issue_starting) begin
+      issue_starting <= 1'b0;
+      issue_valid <= 1'b1;
     end else if (issue_waiting) begin
-      issue_valid <= bank_ready;
-      issue_waiting <= !bank_ready;
+      if (bank_ready) begin
+        issue_valid <= 1'b1;
+        issue_waiting <= 1'b0;
+        issue_pair <= 2'd1;
+      end
     end else if (issue_valid && issue_pair == 2'd2) begin
       issue_valid <= issue_voxel != 6'd63 && (issue_voxel != 6'd0 || bank_ready);
       issue_waiting <= issue_voxel == 6'd0 && !bank_ready;
@@ -93,15 +107,22 @@
 
   always_ff @(posedge core_clk) begin
     if (core_rst_sync_n) begin
-      assert (!(acc_start && (issue_valid || issue_waiting)));
+      assert (!(acc_start && (issue_starting || issue_valid || issue_waiting)));
     end
   end
 
   // table reads
-  assign delay_p1_enable = issue_valid;
+  // the transmit word is read ahead of the voxel (voxel 0 with the start, the
+  // others with pair 1 of the voxel before), so that the window base of the
+  // transmit time is a register when the voxel's delay words land
+  logic tx_read;
+
+  assign tx_read = acc_start || (issue_valid && issue_pair == 2'd1 && issue_voxel != 6'd63);
+  assign delay_p1_enable = issue;
   assign delay_p1_address = {delay_half, issue_voxel, issue_pair};
-  assign tx_p1_enable = issue_valid && issue_pair == 2'd0;
-  assign tx_p1_address = {tx_half, issue_voxel, transmit[1]};
+  assign tx_p1_enable = tx_read;
+  assign tx_p1_address = acc_start ? {acc_tx_half, 6'd0, acc_transmit[1]}
+                                   : {tx_half, issue_voxel + 6'd1, transmit[1]};
 
   logic       access_valid;
   logic [5:0] access_voxel;
@@ -109,14 +130,23 @@
   logic       word_valid;
   logic [5:0] word_voxel;
   logic [1:0] word_pair;
+  logic       tx_access;
+  logic       tx_landed;
+  logic       tx_selected;
 
   always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
     if (!core_rst_sync_n) begin
       access_valid <= 1'b0;
       word_valid <= 1'b0;
+      tx_access <= 1'b0;
+      tx_landed <= 1'b0;
+      tx_selected <= 1'b0;
     end else begin
-      access_valid <= issue_valid;
+      access_valid <= issue;
       word_valid <= access_valid;
+      tx_access <= tx_read;
+      tx_landed <= tx_access;
+      tx_selected <= tx_landed;
     end
   end
 
@@ -136,51 +166,78 @@
     tx_word <= tx_p1_rdata;
   end
 
-  // transmit time, held for the voxel
-  logic [15:0] tx_time_read;
-  logic [15:0] tx_time_held;
-  logic [15:0] tx_time;
+  // window base of the voxel's transmit time, held for its three pairs
+  logic [16:0]        window_offset;
+  logic [15:0]        tx_time;
+  logic [17:0]        tx_base;
+  logic               tx_saturated;
+
+  assign window_offset = {config_core.window_start, 7'd0};
 
-  assign tx_time_read = transmit[0] ? tx_word[31:16] : tx_word[15:0];
-  assign tx_time = (word_pair == 2'd0) ? tx_time_read : tx_time_held;
+  always_ff @(posedge core_clk) begin
+    tx_time <= transmit[0] ? tx_word[31:16] : tx_word[15:0];
+  end
 
   always_ff @(posedge core_clk) begin
-    if (word_valid && word_pair == 2'd0) begin
-      tx_time_held <= tx_time_read;
+    if (tx_selected) begin
+      tx_base <= 18'(tx_time) - 18'(window_offset);
+      tx_saturated <= tx_time == 16'hffff;
     end
   end
 
-  // two-way time, window test, address and fraction
-  logic [16:0]      window_offset;
+  // window test, address and fraction
   logic [1:0][15:0] rx_time;
-  logic [1:0][16:0] two_way;
   logic [1:0][17:0] position;
   logic [1:0]       saturated;
   logic [1:0]       below;
   logic [1:0]       beyond;
-  logic [1:0]       pair_inside;
+  logic [1:0]       window_inside;
 
-  assign window_offset = {config_core.window_start, 7'd0};
   assign rx_time = delay_word;
 
   always_comb begin
     for (int k = 0; k < 2; k++) begin
-      two_way[k] = {1'b0, tx_time} + {1'b0, rx_time[k]};
-      position[k] = {1'b0, two_way[k]} - {1'b0, window_offset};
-      saturated[k] = (tx_time == 16'hffff) || (rx_time[k] == 16'hffff);
+      position[k] = tx_base + 18'(rx_time[k]);
+      saturated[k] = tx_saturated || (rx_time[k] == 16'hffff);
       below[k] = position[k][17];
       beyond[k] = position[k][16] || (position[k][15:7] == 9'h1ff);
-      pair_inside[k] = !saturated[k] && !below[k] && !beyond[k];
+      window_inside[k] = !saturated[k] && !below[k] && !beyond[k];
+    end
+  end
+
+  // pair stage, so that the lane registers can sit towards the lanes
+  logic            pair_valid;
+  logic [5:0]      pair_voxel;
+  logic [1:0]      pair_index;
+  logic [1:0][8:0] pair_address;
+  logic [1:0][6:0] pair_fraction;
+  logic [1:0]      pair_inside;
+
+  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
+    if (!core_rst_sync_n) begin
+      pair_valid <= 1'b0;
+    end else begin
+      pair_valid <= word_valid;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    pair_voxel <= word_voxel;
+    pair_index <= word_pair;
+    for (int k = 0; k < 2; k++) begin
+      pair_address[k] <= position[k][15:7];
+      pair_fraction[k] <= position[k][6:0];
+      pair_inside[k] <= window_inside[k];
     end
   end
 
   // each pair lands in its two lanes, and all six go out with the third
   always_ff @(posedge core_clk) begin
-    if (word_valid) begin
+    if (pair_valid) begin
       for (int k = 0; k < 2; k++) begin
-        lane_address[2*word_pair+k] <= position[k][15:7];
-        lane_fraction[2*word_pair+k] <= position[k][6:0];
-        lane_inside[2*word_pair+k] <= pair_inside[k];
+        lane_address[2*pair_index+k] <= pair_address[k];
+        lane_fraction[2*pair_index+k] <= pair_fraction[k];
+        lane_inside[2*pair_index+k] <= pair_inside[k];
       end
     end
   end
@@ -188,8 +245,8 @@
   logic voxel_request;
   logic first_request;
 
-  assign voxel_request = word_valid && word_pair == 2'd2 && word_voxel != 6'd0;
-  assign first_request = access_valid && access_voxel == 6'd1 && access_pair == 2'd0;
+  assign voxel_request = pair_valid && pair_index == 2'd2 && pair_voxel != 6'd0;
+  assign first_request = word_valid && word_voxel == 6'd1 && word_pair == 2'd0;
 
   always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
     if (!core_rst_sync_n) begin
@@ -201,9 +258,9 @@
     end else begin
       lane_valid <= voxel_request || first_request;
       if (voxel_request || first_request) begin
-        voxel <= first_request ? 6'd0 : word_voxel;
+        voxel <= first_request ? 6'd0 : pair_voxel;
         first <= gather_first;
-        last <= voxel_request && word_voxel == 6'd63;
+        last <= voxel_request && pair_voxel == 6'd63;
         half <= psum_half;
       end
     end
@@ -214,7 +271,7 @@
     if (!core_rst_sync_n) begin
       fetch_ending <= 1'b0;
     end else begin
-      fetch_ending <= issue_valid && issue_voxel == 6'd63 && issue_pair == 2'd2;
+      fetch_ending <= access_valid && access_voxel == 6'd63 && access_pair == 2'd2;
     end
   end
 
@@ -249,6 +306,13 @@
     end
   end
 
-  assign oow_increment = lane_valid ? outside_count : 3'd0;
+  // registered, because the counter sits across the die
+  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
+    if (!core_rst_sync_n) begin
+      oow_increment <= 3'd0;
+    end else begin
+      oow_increment <= lane_valid ? outside_count : 3'd0;
+    end
+  end
 
 endmodule
--- a/rtl/tfm_pkg.sv
+++ b/rtl/tfm_pkg.sv
@@ -1,6 +1,6 @@
 package tfm_pkg;
 
-  localparam int LANE_LATENCY = 3;
+  localparam int LANE_LATENCY = 4;
   localparam int SCAN_CHAINS = 12;
 
   typedef struct packed {
