--- a/design.json	2026-12-24 11:08:57.121131865 +0000
+++ b/design.json	2026-12-24 11:09:06.168813758 +0000
@@ -7,6 +7,7 @@
     "rtl/tfm_adder_tree.sv",
     "rtl/tfm_cdc.sv",
     "rtl/tfm_clock_gate.sv",
+    "rtl/tfm_coherence_weight.sv",
     "rtl/tfm_delay_fetch.sv",
     "rtl/tfm_gather_load.sv",
     "rtl/tfm_id_strap.sv",
@@ -20,7 +21,8 @@
     "rtl/tfm_sram_512x32.sv",
     "rtl/tfm_sync.sv",
     "rtl/tfm_time_writer.sv",
-    "rtl/tfm_voxel_drain.sv"
+    "rtl/tfm_voxel_drain.sv",
+    "rtl/tfm_weight_root_step.sv"
   ],
   "inc": [],
   "clocks": [
--- a/rtl/tfm_adder_tree.sv	2026-12-24 11:08:57.120720026 +0000
+++ b/rtl/tfm_adder_tree.sv	2026-12-24 11:09:06.167795795 +0000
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
--- a/rtl/tfm_coherence_weight.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/tfm_coherence_weight.sv	2026-12-24 11:09:06.168028851 +0000
@@ -0,0 +1,195 @@
+module tfm_coherence_weight (
+  input  logic        core_clk,
+  input  logic        core_rst_sync_n,
+
+  input  logic        in_valid,
+  output logic        in_ready,
+  input  logic [23:0] in_amplitude,
+  input  logic [8:0]  in_sign_sum,
+
+  output logic        out_valid,
+  input  logic        out_ready,
+  output logic [23:0] out_amplitude,
+  output logic        idle
+);
+
+  // steps after the cycle that takes a voxel, one-hot
+  localparam int CONSTANT_LOW = 0;
+  localparam int CONSTANT_HIGH = 1;
+  localparam int CONSTANT_SUM = 2;
+  localparam int ROOT_FIRST = 3;
+  localparam int ROOT_LAST = 10;
+  localparam int PRODUCT_LOW = 11;
+  localparam int PRODUCT_HIGH = 12;
+  localparam int PRODUCT_SUM = 13;
+  localparam int RESULT = 14;
+
+  // 2^29 + 8,191: (BASE - q * 25,891) >> 13 is 65,536 - ((q * 25,891) >> 13)
+  localparam logic signed [40:0] CONSTANT_BASE = 41'sd536879103;
+  localparam logic signed [23:0] SCALE = 24'sd25891;
+
+  // step control
+  logic [RESULT:0] stage;
+  logic            busy;
+  logic            open;
+  logic            take;
+  logic            give;
+  logic            root_step;
+
+  assign busy = |stage;
+  assign open = !busy || stage[RESULT];
+  assign out_valid = stage[RESULT];
+  assign give = out_valid && out_ready;
+  assign in_ready = !busy || give;
+  assign take = in_valid && in_ready;
+  assign idle = !busy;
+  assign root_step = |stage[ROOT_LAST:ROOT_FIRST];
+
+  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
+    if (!core_rst_sync_n) begin
+      stage <= '0;
+    end else if (take) begin
+      stage <= (RESULT + 1)'(1);
+    end else if (give) begin
+      stage <= '0;
+    end else if (busy && !stage[RESULT]) begin
+      stage <= stage << 1;
+    end
+  end
+
+  // shared multiplier, its product registered
+  // while the unit is open it squares the offered sign sum, so that a voxel taken finds its
+  // square in the product register one cycle later
+  logic        [8:0]  magnitude;
+  logic signed [23:0] amplitude;
+  logic        [16:0] root;
+  logic signed [23:0] factor_wide;
+  logic        [8:0]  factor_narrow;
+  logic signed [33:0] product;
+
+  assign magnitude = in_sign_sum[8] ? 9'd0 - in_sign_sum : in_sign_sum;
+
+  always_comb begin
+    if (stage[CONSTANT_LOW]) begin
+      factor_wide = SCALE;
+      factor_narrow = product[8:0];
+    end else if (stage[CONSTANT_HIGH]) begin
+      factor_wide = SCALE;
+      factor_narrow = {1'b0, root[16:9]};
+    end else if (stage[PRODUCT_LOW]) begin
+      factor_wide = amplitude;
+      factor_narrow = root[8:0];
+    end else if (stage[PRODUCT_HIGH]) begin
+      factor_wide = amplitude;
+      factor_narrow = {1'b0, root[16:9]};
+    end else begin
+      factor_wide = 24'(magnitude[7:0]);
+      factor_narrow = {1'b0, magnitude[7:0]};
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    product <= factor_wide * $signed({1'b0, factor_narrow});
+    if (open) begin
+      amplitude <= in_amplitude;
+    end
+  end
+
+  // accumulator: the low part of a product from its base, then the high part weighted 512
+  logic signed [40:0] acc;
+  logic signed [40:0] base;
+  logic signed [40:0] subtrahend;
+
+  always_comb begin
+    if (stage[CONSTANT_HIGH]) begin
+      base = CONSTANT_BASE;
+    end else if (stage[PRODUCT_HIGH]) begin
+      base = {amplitude[23], amplitude, 16'h8000};
+    end else begin
+      base = acc;
+    end
+  end
+
+  assign subtrahend = stage[CONSTANT_SUM] || stage[PRODUCT_SUM] ? 41'(product) <<< 9 : 41'(product);
+
+  always_ff @(posedge core_clk) begin
+    if (stage[CONSTANT_HIGH] || stage[CONSTANT_SUM] || stage[PRODUCT_HIGH] || stage[PRODUCT_SUM]) begin
+      acc <= base - subtrahend;
+    end
+  end
+
+  // square root of u * 65,536, u = acc[29:13], two bits a step
+  // the top bit pair holds u[16] alone and leaves no remainder, so u[16] is the first partial root
+  logic [3:0]  radicand_bits;
+  logic [14:0] root_in;
+  logic [14:0] remainder;
+  logic [14:0] remainder_in;
+  logic [16:0] remainder_next;
+  logic [1:0]  digit;
+
+  always_comb begin
+    radicand_bits = 4'd0;
+    if (stage[ROOT_FIRST]) begin
+      radicand_bits = acc[28:25];
+    end
+    if (stage[ROOT_FIRST + 1]) begin
+      radicand_bits = acc[24:21];
+    end
+    if (stage[ROOT_FIRST + 2]) begin
+      radicand_bits = acc[20:17];
+    end
+    if (stage[ROOT_FIRST + 3]) begin
+      radicand_bits = acc[16:13];
+    end
+  end
+
+  assign root_in = stage[ROOT_FIRST] ? {14'd0, acc[29]} : root[14:0];
+  assign remainder_in = stage[ROOT_FIRST] ? 15'd0 : remainder;
+
+  tfm_weight_root_step #(
+    .WIDTH(15)
+  ) u_root_step (
+    .radicand_bits (radicand_bits),
+    .remainder     (remainder_in),
+    .root          (root_in),
+    .remainder_next(remainder_next),
+    .digit         (digit)
+  );
+
+  // the root register holds q = |S| * |S| until the root steps begin
+  always_ff @(posedge core_clk) begin
+    if (stage[CONSTANT_LOW]) begin
+      root <= {2'b00, product[14:0]};
+    end else if (root_step) begin
+      root <= {root_in, digit};
+      remainder <= remainder_next[14:0];
+    end
+  end
+
+  // result
+  logic [2:0] unused_bits;
+
+  assign out_amplitude = acc[39:16];
+  assign unused_bits = {magnitude[8], remainder_next[16:15]};
+
+  // ranges
+  always_ff @(posedge core_clk) begin
+    if (core_rst_sync_n) begin
+      if (take) begin
+        assert ($signed(in_sign_sum) >= -9'sd144 && $signed(in_sign_sum) <= 9'sd144);
+      end
+      assert ($onehot0(stage));
+      assert (!(take && busy && !stage[RESULT]));
+      if (stage[ROOT_FIRST]) begin
+        assert (acc[40:30] == '0 && acc[29:13] <= 17'd65536);
+      end
+      if (root_step && !stage[ROOT_LAST]) begin
+        assert (remainder_next[16:15] == 2'b00);
+      end
+      if (out_valid) begin
+        assert (acc[40] == acc[39]);
+      end
+    end
+  end
+
+endmodule
--- a/rtl/tfm_regs.sv	2026-12-24 11:08:57.120935742 +0000
+++ b/rtl/tfm_regs.sv	2026-12-24 11:09:08.115059595 +0000
@@ -35,9 +35,10 @@
 );
 
   // ID: bits 31:8 name the block; bits 7:0 are the revision field, bits 7:4
-  // the metal step and 3:0 the revision, each bit from a tie cell of its own
+  // the change step and 3:0 the revision, each bit from a tie cell of its own;
+  // step 1 of cw is the gather-error interrupt taken into its RTL
   localparam logic [23:0] BLOCK_ID = 24'h48544D;
-  localparam logic [7:0] REVISION_FIELD = 8'h01;
+  localparam logic [7:0] REVISION_FIELD = 8'h12;
 
   logic [7:0] revision_field;
 
@@ -88,10 +89,10 @@
   run_state_t  state_next;
   logic        abort_held;
 
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_status_next;
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_enable_next;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_status_next;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_enable_next;
   logic [31:0] oow_register;
   logic [31:0] oow_register_next;
   logic [15:0] gather_errors_register;
@@ -196,6 +197,7 @@
   logic done_event;
   logic aborted_event;
   logic lost_event;
+  logic gather_error_event;
 
   always_comb begin
     state_next = state;
@@ -240,6 +242,8 @@
   assign done_event = state == DONE_WAIT && state_next == IDLE;
   assign aborted_event = state == ABORT_WAIT && state_next == IDLE;
   assign lost_event = (state == REQ || state == RUN) && core_reset_seen;
+  // set with the copy of the counters, from the copied value
+  assign gather_error_event = state == RUN && state_next == DONE_WAIT && gather_errors != 16'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -257,15 +261,15 @@
   always_comb begin
     irq_status_next = irq_status;
     if (write_pending && write_word == WORD_IRQ_STATUS) begin
-      irq_status_next = irq_status & ~hwdata[2:0];
+      irq_status_next = irq_status & ~hwdata[3:0];
     end
-    irq_status_next = irq_status_next | {lost_event, aborted_event, done_event};
+    irq_status_next = irq_status_next | {gather_error_event, lost_event, aborted_event, done_event};
   end
 
   always_comb begin
     irq_enable_next = irq_enable;
     if (write_pending && write_word == WORD_IRQ_ENABLE) begin
-      irq_enable_next = hwdata[2:0];
+      irq_enable_next = hwdata[3:0];
     end
   end
 
@@ -358,8 +362,8 @@
     case (word)
       WORD_ID: read_value = {BLOCK_ID, revision_field};
       WORD_STATUS: read_value[3:0] = {run_ack_seen, core_reset_seen, state_next == RUN, state_next != IDLE};
-      WORD_IRQ_STATUS: read_value[2:0] = irq_status_next;
-      WORD_IRQ_ENABLE: read_value[2:0] = irq_enable_next;
+      WORD_IRQ_STATUS: read_value[3:0] = irq_status_next;
+      WORD_IRQ_ENABLE: read_value[3:0] = irq_enable_next;
       WORD_OOW_COUNT: read_value = oow_register_next;
       WORD_GATHER_ERRORS: read_value[15:0] = gather_errors_register_next;
       WORD_PROBE_ORIGIN_X: read_value[15:0] = config_next.probe_origin_x;
--- a/rtl/tfm_voxel_drain.sv	2026-12-24 11:08:57.121107427 +0000
+++ b/rtl/tfm_voxel_drain.sv	2026-12-24 11:09:06.168554902 +0000
@@ -19,20 +19,21 @@
   output logic        voxel_tlast
 );
 
-  localparam int DEPTH = 4;
-
-  // packet state
+  // packet state, two reads a voxel
   logic       active;
   logic       half;
-  logic [6:0] read_count;
-  logic [2:0] outstanding;
+  logic [7:0] read_count;
+  logic       claimed;
   logic       grant;
-  logic       pop;
+  logic       voxel_grant;
   logic       sent_last;
 
-  assign drain_read_valid = active && !read_count[6] && outstanding != 3'(DEPTH);
-  assign drain_read_address = {half, read_count[5:0], 1'b0};
+  // a voxel's word 0 is read only after the unit has taken the pair before, so the pair
+  // register is never written while full
+  assign drain_read_valid = active && !read_count[7] && (read_count[0] || !claimed);
+  assign drain_read_address = {half, read_count[6:0]};
   assign grant = drain_read_valid && drain_read_ready;
+  assign voxel_grant = grant && !read_count[0];
   assign sent_last = voxel_tvalid && voxel_tready && voxel_tlast;
 
   always_ff @(posedge core_clk) begin
@@ -45,72 +46,101 @@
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
-  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
-    if (!core_rst_sync_n) begin
-      outstanding <= 3'd0;
-    end else if (grant && !pop) begin
-      outstanding <= outstanding + 3'd1;
-    end else if (pop && !grant) begin
-      outstanding <= outstanding - 3'd1;
-    end
-  end
-
-  // word buffer, sized so that no granted read can find it full
-  logic [DEPTH-1:0][31:0] buffer;
-  logic [1:0]             write_pointer;
-  logic [1:0]             read_pointer;
-  logic [2:0]             count;
-
-  assign pop = count != 3'd0 && (!voxel_tvalid || voxel_tready);
+  // pair register, word 0 the sum A and word 1 the sign sum S
+  logic        sign_word;
+  logic [23:0] amplitude;
+  logic [8:0]  sign_sum;
+  logic        pair_valid;
+  logic        pair_taken;
+  logic        weight_ready;
+  logic [7:0]  unused_amplitude_bits;
+  logic [22:0] unused_sign_bits;
+
+  assign pair_taken = pair_valid && weight_ready;
+  assign unused_amplitude_bits = drain_data[31:24];
+  assign unused_sign_bits = drain_data[31:9];
 
   always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
     if (!core_rst_sync_n) begin
-      write_pointer <= 2'd0;
-      read_pointer <= 2'd0;
-      count <= 3'd0;
+      sign_word <= 1'b0;
+      pair_valid <= 1'b0;
+      claimed <= 1'b0;
     end else begin
       if (drain_data_valid) begin
-        write_pointer <= write_pointer + 2'd1;
+        sign_word <= !sign_word;
       end
-      if (pop) begin
-        read_pointer <= read_pointer + 2'd1;
+      if (drain_data_valid && sign_word) begin
+        pair_valid <= 1'b1;
+      end else if (pair_taken) begin
+        pair_valid <= 1'b0;
       end
-      if (drain_data_valid && !pop) begin
-        count <= count + 3'd1;
-      end else if (pop && !drain_data_valid) begin
-        count <= count - 3'd1;
+      if (voxel_grant) begin
+        claimed <= 1'b1;
+      end else if (pair_taken) begin
+        claimed <= 1'b0;
       end
     end
   end
 
   always_ff @(posedge core_clk) begin
-    if (drain_data_valid) begin
-      buffer[write_pointer] <= drain_data;
+    if (drain_data_valid && !sign_word) begin
+      amplitude <= drain_data[23:0];
+    end
+    if (drain_data_valid && sign_word) begin
+      sign_sum <= drain_data[8:0];
     end
   end
 
-  // output word
-  logic [31:0] output_word;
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
 
-  assign output_word = buffer[read_pointer];
+  // coherence weight
+  logic        weight_valid;
+  logic        weight_idle;
+  logic [23:0] weighted;
+  logic        output_free;
+  logic        load;
+
+  assign output_free = !voxel_tvalid || voxel_tready;
+  assign load = weight_valid && output_free;
+
+  tfm_coherence_weight u_weight (
+    .core_clk       (core_clk),
+    .core_rst_sync_n(core_rst_sync_n),
+    .in_valid       (pair_valid),
+    .in_ready       (weight_ready),
+    .in_amplitude   (amplitude),
+    .in_sign_sum    (sign_sum),
+    .out_valid      (weight_valid),
+    .out_ready      (output_free),
+    .out_amplitude  (weighted),
+    .idle           (weight_idle)
+  );
 
-  // output register
+  // output register, tlast on the 64th result of the packet
   logic [5:0] beat;
 
   always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
@@ -119,9 +149,9 @@
       voxel_tdata <= 32'd0;
       voxel_tlast <= 1'b0;
       beat <= 6'd0;
-    end else if (pop) begin
+    end else if (load) begin
       voxel_tvalid <= 1'b1;
-      voxel_tdata <= output_word;
+      voxel_tdata <= {{8{weighted[23]}}, weighted};
       voxel_tlast <= beat == 6'd63;
       beat <= beat + 6'd1;
     end else if (voxel_tready) begin
@@ -129,6 +159,16 @@
     end
   end
 
+  always_ff @(posedge core_clk) begin
+    if (core_rst_sync_n) begin
+      assert (!(drain_data_valid && sign_word && pair_valid));
+      assert (!(drain_start && (sign_word || pair_valid || claimed || !weight_idle || beat != 6'd0)));
+      if (load && beat == 6'd63) begin
+        assert (read_count == 8'd128 && !pair_valid && !claimed);
+      end
+    end
+  end
+
   assign drain_idle = !active;
 
   always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
--- a/rtl/tfm_weight_root_step.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/tfm_weight_root_step.sv	2026-12-24 11:09:06.168669783 +0000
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
