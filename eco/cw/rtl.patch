diff -ruN a/rtl/tfm_adder_tree.sv b/rtl/tfm_adder_tree.sv
--- a/rtl/tfm_adder_tree.sv
+++ b/rtl/tfm_adder_tree.sv
@@ -34,13 +34,14 @@
   localparam int READ_STAGE = LANE_LATENCY - 1;
   localparam int SUM_STAGE = LANE_LATENCY;
   localparam int WRITE_STAGE = LANE_LATENCY + 1;
+  localparam int SIGN_WRITE_STAGE = LANE_LATENCY + 2;
 
   // voxel tag, stage 0 is the request cycle
-  logic [WRITE_STAGE:0]      tag_valid;
-  logic [WRITE_STAGE:0][5:0] tag_voxel;
-  logic [WRITE_STAGE:0]      tag_first;
-  logic [WRITE_STAGE:0]      tag_last;
-  logic [WRITE_STAGE:0]      tag_half;
+  logic [SIGN_WRITE_STAGE:0]      tag_valid;
+  logic [SIGN_WRITE_STAGE:0][5:0] tag_voxel;
+  logic [SIGN_WRITE_STAGE:0]      tag_first;
+  logic [SIGN_WRITE_STAGE:0]      tag_last;
+  logic [SIGN_WRITE_STAGE:0]      tag_half;
 
   assign tag_valid[0] = lane_valid;
   assign tag_voxel[0] = voxel;
@@ -50,29 +51,42 @@
 
   always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
     if (!core_rst_sync_n) begin
-      tag_valid[WRITE_STAGE:1] <= '0;
+      tag_valid[SIGN_WRITE_STAGE:1] <= '0;
     end else begin
-      tag_valid[WRITE_STAGE:1] <= tag_valid[WRITE_STAGE-1:0];
+      tag_valid[SIGN_WRITE_STAGE:1] <= tag_valid[SIGN_WRITE_STAGE-1:0];
     end
   end
 
   always_ff @(posedge core_clk) begin
-    tag_voxel[WRITE_STAGE:1] <= tag_voxel[WRITE_STAGE-1:0];
-    tag_first[WRITE_STAGE:1] <= tag_first[WRITE_STAGE-1:0];
-    tag_last[WRITE_STAGE:1] <= tag_last[WRITE_STAGE-1:0];
-    tag_half[WRITE_STAGE:1] <= tag_half[WRITE_STAGE-1:0];
+    tag_voxel[SIGN_WRITE_STAGE:1] <= tag_voxel[SIGN_WRITE_STAGE-1:0];
+    tag_first[SIGN_WRITE_STAGE:1] <= tag_first[SIGN_WRITE_STAGE-1:0];
+    tag_last[SIGN_WRITE_STAGE:1] <= tag_last[SIGN_WRITE_STAGE-1:0];
+    tag_half[SIGN_WRITE_STAGE:1] <= tag_half[SIGN_WRITE_STAGE-1:0];
   end
 
-  // read port: the read-modify-write read wins, the drain takes the other cycles
+  // read port: the read-modify-write reads word 0, then word 1, and the drain takes the other cycles
+  logic sum_read;
+  logic sign_read;
   logic rmw_read;
   logic drain_grant;
   logic drain_access;
 
-  assign rmw_read = tag_valid[READ_STAGE] && !tag_first[READ_STAGE];
+  assign sum_read = tag_valid[READ_STAGE] && !tag_first[READ_STAGE];
+  assign sign_read = tag_valid[READ_STAGE+1] && !tag_first[READ_STAGE+1];
+  assign rmw_read = sum_read || sign_read;
   assign drain_read_ready = !rmw_read;
   assign drain_grant = drain_read_valid && drain_read_ready;
   assign psum_p1_enable = rmw_read || drain_read_valid;
-  assign psum_p1_address = rmw_read ? {tag_half[READ_STAGE], tag_voxel[READ_STAGE], 1'b0} : drain_read_address;
+
+  always_comb begin
+    if (sum_read) begin
+      psum_p1_address = {tag_half[READ_STAGE], tag_voxel[READ_STAGE], 1'b0};
+    end else if (sign_read) begin
+      psum_p1_address = {tag_half[READ_STAGE+1], tag_voxel[READ_STAGE+1], 1'b1};
+    end else begin
+      psum_p1_address = drain_read_address;
+    end
+  end
 
   always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
     if (!core_rst_sync_n) begin
@@ -109,22 +123,61 @@
     lane_sum <= sum_all;
   end
 
-  // partial-sum write, two cycles after its read
-  // the first gather of a tile writes its sum without adding
+  // sum of the six signs, an outside sample is zero and counts as zero
+  logic [5:0]        positive;
+  logic [5:0]        negative;
+  logic signed [3:0] sign_all;
+  logic signed [3:0] lane_sign;
+  logic signed [3:0] lane_sign_late;
+
+  always_comb begin
+    sign_all = 4'sd0;
+    for (int lane = 0; lane < 6; lane++) begin
+      positive[lane] = !sample[lane][15] && sample[lane] != 16'h0000;
+      negative[lane] = sample[lane][15];
+      sign_all = sign_all + 4'(positive[lane]) - 4'(negative[lane]);
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    lane_sign <= sign_all;
+    lane_sign_late <= lane_sign;
+  end
+
+  // partial-sum writes, word 0 two cycles after its read and word 1 the cycle after
+  // the first gather of a tile writes both words without adding
   logic [31:0] lane_sum_wide;
+  logic [8:0]  sign_count;
+  logic [8:0]  sign_count_next;
+  logic [31:0] sign_word;
+  logic        sign_write;
+  logic [22:0] unused_sign_word_bits;
 
   assign lane_sum_wide = {{13{lane_sum[18]}}, lane_sum};
-  assign psum_p0_enable = tag_valid[WRITE_STAGE];
-  assign psum_p0_write = tag_valid[WRITE_STAGE];
+  assign sign_write = tag_valid[SIGN_WRITE_STAGE];
+  assign {unused_sign_word_bits, sign_count} = psum_word;
+  assign sign_count_next = tag_first[SIGN_WRITE_STAGE] ? 9'(lane_sign_late) : sign_count + 9'(lane_sign_late);
+  assign sign_word = {{23{sign_count_next[8]}}, sign_count_next};
+  assign psum_p0_enable = tag_valid[WRITE_STAGE] || sign_write;
+  assign psum_p0_write = tag_valid[WRITE_STAGE] || sign_write;
   assign psum_p0_mask = 4'hf;
-  assign psum_p0_address = {tag_half[WRITE_STAGE], tag_voxel[WRITE_STAGE], 1'b0};
-  assign psum_p0_wdata = tag_first[WRITE_STAGE] ? lane_sum_wide : psum_word + lane_sum_wide;
 
+  always_comb begin
+    if (sign_write) begin
+      psum_p0_address = {tag_half[SIGN_WRITE_STAGE], tag_voxel[SIGN_WRITE_STAGE], 1'b1};
+      psum_p0_wdata = sign_word;
+    end else begin
+      psum_p0_address = {tag_half[WRITE_STAGE], tag_voxel[WRITE_STAGE], 1'b0};
+      psum_p0_wdata = tag_first[WRITE_STAGE] ? lane_sum_wide : psum_word + lane_sum_wide;
+    end
+  end
+
+  // done with the word 1 write of voxel 63
   always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
     if (!core_rst_sync_n) begin
       acc_done <= 1'b0;
     end else begin
-      acc_done <= tag_valid[SUM_STAGE] && tag_last[SUM_STAGE];
+      acc_done <= tag_valid[WRITE_STAGE] && tag_last[WRITE_STAGE];
     end
   end
 
@@ -134,6 +187,15 @@
       assert (sample_valid == {6{tag_valid[SUM_STAGE]}});
       assert (!(rmw_read && drain_grant));
       assert (!(psum_p0_enable && psum_p1_enable && psum_p0_address == psum_p1_address));
+      assert (!(sum_read && sign_read));
+      assert (!(tag_valid[WRITE_STAGE] && sign_write));
+    end
+  end
+
+  // the word 1 read and write fit only with voxels at least three cycles apart
+  always_ff @(posedge core_clk) begin
+    if (core_rst_sync_n) begin
+      assert (!(lane_valid && (tag_valid[1] || tag_valid[2])));
     end
   end
 
@@ -146,7 +208,7 @@
 
   // voxels of one gather follow three cycles apart, so some stage always holds the half in use
   generate
-    for (genvar s = 0; s <= WRITE_STAGE; s++) begin : g_half_check
+    for (genvar s = 0; s <= SIGN_WRITE_STAGE; s++) begin : g_half_check
       always_ff @(posedge core_clk) begin
         if (core_rst_sync_n) begin
           assert (!(drain_grant && tag_valid[s] && drain_read_address[7] == tag_half[s]));
diff -ruN a/rtl/tfm_coherence_weight.sv b/rtl/tfm_coherence_weight.sv
--- a/rtl/tfm_coherence_weight.sv
+++ b/rtl/tfm_coherence_weight.sv
@@ -0,0 +1,195 @@
+module tfm_coherence_weight (
+  input  logic        core_clk,
+  input  logic        core_rst_sync_n,
+
+  input  logic        in_valid,
+  input  logic [23:0] in_amplitude,
+  input  logic [8:0]  in_sign_sum,
+
+  output logic        out_valid,
+  output logic [23:0] out_amplitude
+);
+
+  localparam int ROOT_STAGES = 8;
+  localparam int LATENCY = ROOT_STAGES + 3;
+
+  // valid of every register stage, stage 0 is the input
+  logic [LATENCY:0] valid;
+
+  assign valid[0] = in_valid;
+
+  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
+    if (!core_rst_sync_n) begin
+      valid[LATENCY:1] <= '0;
+    end else begin
+      valid[LATENCY:1] <= valid[LATENCY-1:0];
+    end
+  end
+
+  // the amplitude follows its weight
+  logic [LATENCY-1:0][23:0] amplitude;
+
+  assign amplitude[0] = in_amplitude;
+
+  always_ff @(posedge core_clk) begin
+    for (int s = 1; s < LATENCY; s++) begin
+      if (valid[s-1]) begin
+        amplitude[s] <= amplitude[s-1];
+      end
+    end
+  end
+
+  // square of the sign sum
+  logic [8:0]  magnitude;
+  logic [15:0] square_full;
+  logic        unused_square_bits;
+  logic [14:0] square_value;
+  logic [14:0] square;
+
+  assign magnitude = in_sign_sum[8] ? 9'd0 - in_sign_sum : in_sign_sum;
+  assign square_full = magnitude[7:0] * magnitude[7:0];
+  assign unused_square_bits = magnitude[8] | square_full[15];
+  assign square_value = square_full[14:0];
+
+  always_ff @(posedge core_clk) begin
+    if (valid[0]) begin
+      square <= square_value;
+    end
+  end
+
+  // squared mean sign and its complement
+  // 25,891 / 8,192 stands for 65,536 / 20,736 and gives exactly 65,536 at a sum of 144
+  logic [29:0] scaled;
+  logic [16:0] mean_square;
+  logic [12:0] unused_scaled_bits;
+  logic [16:0] complement;
+
+  assign scaled = 30'(square) * 30'd25891;
+  assign {mean_square, unused_scaled_bits} = scaled;
+
+  always_ff @(posedge core_clk) begin
+    if (valid[1]) begin
+      complement <= 17'd65536 - mean_square;
+    end
+  end
+
+  // square root of complement * 65,536, two bits a stage
+  // the first bit pair holds complement[16] alone and always leaves a zero remainder,
+  // so it takes no stage and no register
+  generate
+    for (genvar k = 1; k <= ROOT_STAGES; k++) begin : g_root
+      localparam int WIDTH = 2 * k - 1;
+
+      logic [3:0]       radicand_bits;
+      logic [WIDTH-1:0] remainder_in;
+      logic [WIDTH-1:0] root_in;
+      logic [WIDTH+1:0] remainder_next;
+      logic [1:0]       digit;
+      logic [WIDTH+1:0] root_out;
+
+      if (k == 1) begin : g_first
+        assign radicand_bits = complement[15:12];
+        assign remainder_in = 1'b0;
+        assign root_in = complement[16];
+      end else begin : g_next
+        assign remainder_in = g_root[k-1].g_remainder.remainder;
+        assign root_in = g_root[k-1].root_out;
+        if (k <= 4) begin : g_radicand_bits
+          assign radicand_bits = g_root[k-1].g_radicand.radicand[19-4*k:16-4*k];
+        end else begin : g_zero_bits
+          assign radicand_bits = 4'd0;
+        end
+      end
+
+      tfm_weight_root_step #(
+        .WIDTH(WIDTH)
+      ) u_step (
+        .radicand_bits (radicand_bits),
+        .remainder     (remainder_in),
+        .root          (root_in),
+        .remainder_next(remainder_next),
+        .digit         (digit)
+      );
+
+      always_ff @(posedge core_clk) begin
+        if (valid[k+1]) begin
+          root_out <= {root_in, digit};
+        end
+      end
+
+      if (k < ROOT_STAGES) begin : g_remainder
+        logic [WIDTH+1:0] remainder;
+
+        always_ff @(posedge core_clk) begin
+          if (valid[k+1]) begin
+            remainder <= remainder_next;
+          end
+        end
+      end else begin : g_last
+        logic [WIDTH+1:0] unused_remainder;
+
+        assign unused_remainder = remainder_next;
+      end
+
+      // radicand bits still to come
+      if (k < 4) begin : g_radicand
+        logic [15-4*k:0] radicand_in;
+        logic [15-4*k:0] radicand;
+
+        if (k == 1) begin : g_from_complement
+          assign radicand_in = complement[11:0];
+        end else begin : g_from_stage
+          assign radicand_in = g_root[k-1].g_radicand.radicand[15-4*k:0];
+        end
+
+        always_ff @(posedge core_clk) begin
+          if (valid[k+1]) begin
+            radicand <= radicand_in;
+          end
+        end
+      end
+    end
+  endgenerate
+
+  // A * w taken as A * 65,536 - A * r, so that no stage is spent on w = 65,536 - r
+  logic signed [23:0] amplitude_last;
+  logic        [16:0] root_final;
+  logic signed [33:0] product_low;
+  logic signed [32:0] product_high;
+  logic signed [40:0] rounded_low;
+  logic        [30:0] partial;
+  logic        [30:0] product_high_part;
+  logic               unused_product_bits;
+  logic        [9:0]  unused_rounded_bits;
+
+  assign amplitude_last = amplitude[LATENCY-1];
+  assign root_final = g_root[ROOT_STAGES].root_out;
+  assign product_low = amplitude_last * $signed({1'b0, root_final[8:0]});
+  assign product_high = amplitude_last * $signed({1'b0, root_final[16:9]});
+  assign rounded_low = (41'(amplitude_last) <<< 16) + 41'sd32768 - 41'(product_low);
+  assign unused_product_bits = ^product_high[32:31];
+  assign unused_rounded_bits = {rounded_low[40], rounded_low[8:0]};
+
+  always_ff @(posedge core_clk) begin
+    if (valid[LATENCY-1]) begin
+      partial <= rounded_low[39:9];
+      product_high_part <= product_high[30:0];
+    end
+  end
+
+  // bits 8:0 of the sum take no part in the result, so the last subtraction starts at bit 9
+  logic [30:0] sum;
+  logic [6:0]  unused_sum_bits;
+
+  assign sum = partial - product_high_part;
+  assign {out_amplitude, unused_sum_bits} = sum;
+  assign out_valid = valid[LATENCY];
+
+  // the sign sum of a voxel lies between -144 and +144
+  always_ff @(posedge core_clk) begin
+    if (core_rst_sync_n && in_valid) begin
+      assert ($signed(in_sign_sum) >= -9'sd144 && $signed(in_sign_sum) <= 9'sd144);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/tfm_regs.sv b/rtl/tfm_regs.sv
--- a/rtl/tfm_regs.sv
+++ b/rtl/tfm_regs.sv
@@ -34,7 +34,7 @@
   input  logic [15:0] gather_errors
 );
 
-  localparam logic [31:0] IDENTITY = 32'h48544D01;
+  localparam logic [31:0] IDENTITY = 32'h48544D02;
 
   // word addresses
   localparam logic [9:0] WORD_ID = 10'h000;
diff -ruN a/rtl/tfm_voxel_drain.sv b/rtl/tfm_voxel_drain.sv
--- a/rtl/tfm_voxel_drain.sv
+++ b/rtl/tfm_voxel_drain.sv
@@ -21,18 +21,21 @@
 
   localparam int DEPTH = 4;
 
-  // packet state
+  // packet state, two reads a voxel
   logic       active;
   logic       half;
-  logic [6:0] read_count;
+  logic [7:0] read_count;
   logic [2:0] outstanding;
   logic       grant;
+  logic       voxel_grant;
   logic       pop;
   logic       sent_last;
 
-  assign drain_read_valid = active && !read_count[6] && outstanding != 3'(DEPTH);
-  assign drain_read_address = {half, read_count[5:0], 1'b0};
+  // word 0 takes the voxel's place in the buffer, so word 1 never waits for one
+  assign drain_read_valid = active && !read_count[7] && (read_count[0] || outstanding != 3'(DEPTH));
+  assign drain_read_address = {half, read_count[6:0]};
   assign grant = drain_read_valid && drain_read_ready;
+  assign voxel_grant = grant && !read_count[0];
   assign sent_last = voxel_tvalid && voxel_tready && voxel_tlast;
 
   always_ff @(posedge core_clk) begin
@@ -45,34 +48,87 @@
     if (!core_rst_sync_n) begin
       active <= 1'b0;
       half <= 1'b0;
-      read_count <= 7'd0;
+      read_count <= 8'd0;
     end else if (drain_start) begin
       active <= 1'b1;
       half <= drain_half;
-      read_count <= 7'd0;
+      read_count <= 8'd0;
     end else begin
       if (sent_last) begin
         active <= 1'b0;
       end
       if (grant) begin
-        read_count <= read_count + 7'd1;
+        read_count <= read_count + 8'd1;
       end
     end
   end
 
-  // reads granted and words not yet in the output register
+  // voxels granted and not yet in the output register, the weight pipeline included
   always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
     if (!core_rst_sync_n) begin
       outstanding <= 3'd0;
-    end else if (grant && !pop) begin
+    end else if (voxel_grant && !pop) begin
       outstanding <= outstanding + 3'd1;
-    end else if (pop && !grant) begin
+    end else if (pop && !voxel_grant) begin
       outstanding <= outstanding - 3'd1;
     end
   end
 
-  // word buffer, sized so that no granted read can find it full
-  logic [DEPTH-1:0][31:0] buffer;
+  // word pairs, word 0 the sum A and word 1 the sign sum S
+  logic        sign_word;
+  logic [31:0] amplitude_word;
+  logic [23:0] amplitude;
+  logic        pair_valid;
+  logic [7:0]  unused_amplitude_bits;
+  logic [22:0] unused_sign_bits;
+
+  assign pair_valid = drain_data_valid && sign_word;
+  assign unused_amplitude_bits = amplitude_word[31:24];
+  assign unused_sign_bits = drain_data[31:9];
+
+  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
+    if (!core_rst_sync_n) begin
+      sign_word <= 1'b0;
+    end else if (drain_data_valid) begin
+      sign_word <= !sign_word;
+    end
+  end
+
+  assign amplitude_word = drain_data;
+
+  always_ff @(posedge core_clk) begin
+    if (drain_data_valid && !sign_word) begin
+      amplitude <= amplitude_word[23:0];
+    end
+  end
+
+  // the sum never exceeds 144 x 32,768 in magnitude and so takes 24 bits, and S is sign-extended
+  always_ff @(posedge core_clk) begin
+    if (core_rst_sync_n && drain_data_valid) begin
+      if (sign_word) begin
+        assert (drain_data[31:9] == {23{drain_data[8]}});
+      end else begin
+        assert (drain_data[31:23] == {9{drain_data[23]}});
+      end
+    end
+  end
+
+  // coherence weight
+  logic        weight_valid;
+  logic [23:0] weighted;
+
+  tfm_coherence_weight u_weight (
+    .core_clk       (core_clk),
+    .core_rst_sync_n(core_rst_sync_n),
+    .in_valid       (pair_valid),
+    .in_amplitude   (amplitude),
+    .in_sign_sum    (drain_data[8:0]),
+    .out_valid      (weight_valid),
+    .out_amplitude  (weighted)
+  );
+
+  // word buffer, one place for every voxel counted in outstanding, so no voxel finds it full
+  logic [DEPTH-1:0][23:0] buffer;
   logic [1:0]             write_pointer;
   logic [1:0]             read_pointer;
   logic [2:0]             count;
@@ -85,30 +141,37 @@
       read_pointer <= 2'd0;
       count <= 3'd0;
     end else begin
-      if (drain_data_valid) begin
+      if (weight_valid) begin
         write_pointer <= write_pointer + 2'd1;
       end
       if (pop) begin
         read_pointer <= read_pointer + 2'd1;
       end
-      if (drain_data_valid && !pop) begin
+      if (weight_valid && !pop) begin
         count <= count + 3'd1;
-      end else if (pop && !drain_data_valid) begin
+      end else if (pop && !weight_valid) begin
         count <= count - 3'd1;
       end
     end
   end
 
   always_ff @(posedge core_clk) begin
-    if (drain_data_valid) begin
-      buffer[write_pointer] <= drain_data;
+    if (weight_valid) begin
+      buffer[write_pointer] <= weighted;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst_sync_n) begin
+      assert (!(weight_valid && count == 3'(DEPTH)));
+      assert (!(drain_start && sign_word));
     end
   end
 
   // output word
   logic [31:0] output_word;
 
-  assign output_word = buffer[read_pointer];
+  assign output_word = {{8{buffer[read_pointer][23]}}, buffer[read_pointer]};
 
   // output register
   logic [5:0] beat;
diff -ruN a/rtl/tfm_weight_root_step.sv b/rtl/tfm_weight_root_step.sv
--- a/rtl/tfm_weight_root_step.sv
+++ b/rtl/tfm_weight_root_step.sv
@@ -0,0 +1,43 @@
+module tfm_weight_root_step #(
+  parameter int WIDTH = 1
+) (
+  input  logic [3:0]       radicand_bits,
+  input  logic [WIDTH-1:0] remainder,
+  input  logic [WIDTH-1:0] root,
+  output logic [WIDTH+1:0] remainder_next,
+  output logic [1:0]       digit
+);
+
+  // first bit
+  logic [WIDTH+1:0] partial_first;
+  logic [WIDTH+1:0] trial_first;
+  logic [WIDTH+1:0] difference_first;
+  logic             fits_first;
+  logic [WIDTH+1:0] remainder_first;
+
+  assign partial_first = {remainder, radicand_bits[3:2]};
+  assign trial_first = {root, 2'b01};
+  assign difference_first = partial_first - trial_first;
+  assign fits_first = partial_first >= trial_first;
+  assign remainder_first = fits_first ? difference_first : partial_first;
+
+  // second bit
+  logic [WIDTH+3:0] partial_second;
+  logic [WIDTH+3:0] trial_second;
+  logic [WIDTH+3:0] difference_second;
+  logic             fits_second;
+  logic [WIDTH+3:0] remainder_second;
+  logic [1:0]       unused_remainder_bits;
+
+  assign partial_second = {remainder_first, radicand_bits[1:0]};
+  assign trial_second = {1'b0, root, fits_first, 2'b01};
+  assign difference_second = partial_second - trial_second;
+  assign fits_second = partial_second >= trial_second;
+  assign remainder_second = fits_second ? difference_second : partial_second;
+
+  // the remainder never exceeds twice the root, so its top two bits are zero
+  assign {unused_remainder_bits, remainder_next} = remainder_second;
+
+  assign digit = {fits_first, fits_second};
+
+endmodule
--- a/design.json
+++ b/design.json
@@ -7,6 +7,7 @@
     "rtl/tfm_adder_tree.sv",
     "rtl/tfm_cdc.sv",
     "rtl/tfm_clock_gate.sv",
+    "rtl/tfm_coherence_weight.sv",
     "rtl/tfm_delay_fetch.sv",
     "rtl/tfm_gather_load.sv",
     "rtl/tfm_isqrt_step2.sv",
@@ -19,7 +20,8 @@
     "rtl/tfm_sram_512x32.sv",
     "rtl/tfm_sync.sv",
     "rtl/tfm_time_writer.sv",
-    "rtl/tfm_voxel_drain.sv"
+    "rtl/tfm_voxel_drain.sv",
+    "rtl/tfm_weight_root_step.sv"
   ],
   "inc": [],
   "clocks": [
