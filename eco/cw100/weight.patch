diff -ruN a/rtl/tfm_coherence_weight.sv b/rtl/tfm_coherence_weight.sv
--- a/rtl/tfm_coherence_weight.sv	2026-12-25 04:10:47.075555665 +0000
+++ b/rtl/tfm_coherence_weight.sv	2026-12-25 04:41:08.025079065 +0000
@@ -14,17 +14,17 @@
 );
 
   // steps after the cycle that takes a voxel, one-hot
-  localparam int CONSTANT_LOW = 0;
-  localparam int CONSTANT_HIGH = 1;
-  localparam int CONSTANT_SUM = 2;
-  localparam int ROOT_FIRST = 3;
-  localparam int ROOT_LAST = 10;
-  localparam int PRODUCT_LOW = 11;
-  localparam int PRODUCT_HIGH = 12;
-  localparam int PRODUCT_SUM = 13;
-  localparam int RESULT = 14;
+  localparam int SCALE_MOVE = 1;
+  localparam int COMPLEMENT = 3;
+  localparam int ROOT_FIRST = 4;
+  localparam int HIGH_FACTOR = 8;
+  localparam int HIGH_SUM = 10;
+  localparam int ROOT_LAST = 11;
+  localparam int LOW_FACTOR = 12;
+  localparam int LOW_SUM = 14;
+  localparam int RESULT = 18;
 
-  // 2^29 + 8,191: (BASE - q * 25,891) >> 13 is 65,536 - ((q * 25,891) >> 13)
+  // 2^29 + 8,191: (BASE - S * S * 25,891) >> 13 is 65,536 - ((S * S * 25,891) >> 13)
   localparam logic signed [40:0] CONSTANT_BASE = 41'sd536879103;
   localparam logic signed [23:0] SCALE = 24'sd25891;
 
@@ -57,120 +57,161 @@
     end
   end
 
-  // shared multiplier, its product registered
-  // while the unit is open it squares the offered sign sum, so that a voxel taken finds its
-  // square in the product register one cycle later
-  logic        [8:0]  magnitude;
+  // shared multiplier, its factors and its product registered
+  // The multiplier runs every cycle from its two factor registers, so that no step decode sits in
+  // front of it. The narrow factor is held as its four radix-4 Booth digits and a top bit, so that
+  // the digit decode sits in front of the register and not in the multiply. While the unit is
+  // open the factors follow the offered voxel, and a voxel taken finds 25,891 * |S| in the
+  // product register one cycle later.
+  function automatic logic [12:0] booth_code(input logic [7:0] value);
+    logic [8:0] padded;
+    logic [2:0] bits;
+    padded = {value, 1'b0};
+    for (int k = 0; k < 4; k++) begin
+      bits = padded[2 * k +: 3];
+      booth_code[3 * k +: 3] = {bits[2], bits == 3'b100 || bits == 3'b011, bits[1] ^ bits[0]};
+    end
+    booth_code[12] = value[7];
+  endfunction
+
   logic signed [23:0] amplitude;
-  logic        [16:0] root;
+  logic        [7:0]  magnitude;
+  logic        [7:0]  magnitude_in;
   logic signed [23:0] factor_wide;
-  logic        [8:0]  factor_narrow;
-  logic signed [33:0] product;
+  logic        [12:0] factor_code;
+  logic signed [31:0] product;
+  logic        [16:0] root;
+  logic        [1:0]  digit;
 
-  assign magnitude = in_sign_sum[8] ? 9'd0 - in_sign_sum : in_sign_sum;
+  assign magnitude_in = 8'(in_sign_sum[8] ? 9'd0 - in_sign_sum : in_sign_sum);
 
-  always_comb begin
-    if (stage[CONSTANT_LOW]) begin
-      factor_wide = SCALE;
-      factor_narrow = product[8:0];
-    end else if (stage[CONSTANT_HIGH]) begin
-      factor_wide = SCALE;
-      factor_narrow = {1'b0, root[16:9]};
-    end else if (stage[PRODUCT_LOW]) begin
-      factor_wide = amplitude;
-      factor_narrow = root[8:0];
-    end else if (stage[PRODUCT_HIGH]) begin
-      factor_wide = amplitude;
-      factor_narrow = {1'b0, root[16:9]};
-    end else begin
-      factor_wide = 24'(magnitude[7:0]);
-      factor_narrow = {1'b0, magnitude[7:0]};
+  // S = 0 gives u = 65,536, the only case with r[16] set, and a weight of 0; the amplitude is
+  // cleared for it, so that the root steps can start from a partial root of 0 and the final
+  // product can leave out r[16]
+  always_ff @(posedge core_clk) begin
+    if (open) begin
+      amplitude <= in_sign_sum == 9'd0 ? 24'sd0 : in_amplitude;
+      magnitude <= magnitude_in;
     end
   end
 
   always_ff @(posedge core_clk) begin
-    product <= factor_wide * $signed({1'b0, factor_narrow});
     if (open) begin
-      amplitude <= in_amplitude;
+      factor_wide <= SCALE;
+    end else if (stage[SCALE_MOVE]) begin
+      factor_wide <= product[23:0];
+    end else begin
+      factor_wide <= amplitude;
+    end
+
+    if (open) begin
+      factor_code <= booth_code(magnitude_in);
+    end else if (stage[HIGH_FACTOR] || stage[LOW_FACTOR]) begin
+      factor_code <= booth_code(root[7:0]);
+    end else begin
+      factor_code <= booth_code(magnitude);
+    end
+  end
+
+  // digit k of the code is {negative, two, one}; a negative digit is the complement of its
+  // multiple plus a one at bit 2k
+  logic signed [31:0] partial [5];
+  logic        [24:0] multiple [4];
+  logic        [31:0] correction;
+
+  always_comb begin
+    correction = '0;
+    for (int k = 0; k < 4; k++) begin
+      multiple[k] = ({25{factor_code[3 * k]}} & {factor_wide[23], factor_wide})
+                  | ({25{factor_code[3 * k + 1]}} & {factor_wide, 1'b0});
+      partial[k] = 32'($signed(multiple[k] ^ {25{factor_code[3 * k + 2]}})) <<< (2 * k);
+      correction[2 * k] = factor_code[3 * k + 2];
     end
+    partial[4] = 32'($signed({24{factor_code[12]}} & factor_wide)) <<< 8;
   end
 
-  // accumulator: the low part of a product from its base, then the high part weighted 512
+  always_ff @(posedge core_clk) begin
+    product <= partial[0] + partial[1] + partial[2] + partial[3] + partial[4] + $signed(correction);
+  end
+
+  // accumulator, written every cycle: base - subtrahend, or acc - 0 to hold
+  // each select is a register of its own, set in the cycle of its step, and the selects are
+  // one-hot, so both inputs are plain and-or terms
+  logic               base_constant;
+  logic               base_amplitude;
+  logic               base_hold;
+  logic               subtract_plain;
+  logic               subtract_high;
   logic signed [40:0] acc;
   logic signed [40:0] base;
   logic signed [40:0] subtrahend;
 
-  always_comb begin
-    if (stage[CONSTANT_HIGH]) begin
-      base = CONSTANT_BASE;
-    end else if (stage[PRODUCT_HIGH]) begin
-      base = {amplitude[23], amplitude, 16'h8000};
+  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
+    if (!core_rst_sync_n) begin
+      base_constant <= 1'b0;
+      base_amplitude <= 1'b0;
+      base_hold <= 1'b1;
+      subtract_plain <= 1'b0;
+      subtract_high <= 1'b0;
     end else begin
-      base = acc;
+      base_constant <= stage[COMPLEMENT - 1];
+      base_amplitude <= stage[HIGH_SUM - 1];
+      base_hold <= !(stage[COMPLEMENT - 1] || stage[HIGH_SUM - 1]);
+      subtract_plain <= stage[COMPLEMENT - 1] || stage[LOW_SUM - 1];
+      subtract_high <= stage[HIGH_SUM - 1];
     end
   end
 
-  assign subtrahend = stage[CONSTANT_SUM] || stage[PRODUCT_SUM] ? 41'(product) <<< 9 : 41'(product);
+  assign base = ({41{base_constant}} & CONSTANT_BASE)
+              | ({41{base_amplitude}} & {amplitude[23], amplitude, 16'h8000})
+              | ({41{base_hold}} & acc);
+  assign subtrahend = ({41{subtract_high}} & (41'(product) <<< 8))
+                    | ({41{subtract_plain}} & 41'(product));
 
   always_ff @(posedge core_clk) begin
-    if (stage[CONSTANT_HIGH] || stage[CONSTANT_SUM] || stage[PRODUCT_HIGH] || stage[PRODUCT_SUM]) begin
-      acc <= base - subtrahend;
-    end
+    acc <= base - subtrahend;
   end
 
   // square root of u * 65,536, u = acc[29:13], two bits a step
-  // the top bit pair holds u[16] alone and leaves no remainder, so u[16] is the first partial root
+  // Root and remainder are written in every cycle, because only the root steps read them. Both
+  // are cleared in the cycle before step 1, which then starts from a remainder of 0 and the
+  // partial root u[16], which is 0 whenever the amplitude is not cleared.
   logic [3:0]  radicand_bits;
-  logic [14:0] root_in;
   logic [14:0] remainder;
-  logic [14:0] remainder_in;
   logic [16:0] remainder_next;
-  logic [1:0]  digit;
 
-  always_comb begin
-    radicand_bits = 4'd0;
-    if (stage[ROOT_FIRST]) begin
-      radicand_bits = acc[28:25];
-    end
-    if (stage[ROOT_FIRST + 1]) begin
-      radicand_bits = acc[24:21];
-    end
-    if (stage[ROOT_FIRST + 2]) begin
-      radicand_bits = acc[20:17];
-    end
-    if (stage[ROOT_FIRST + 3]) begin
-      radicand_bits = acc[16:13];
-    end
-  end
-
-  assign root_in = stage[ROOT_FIRST] ? {14'd0, acc[29]} : root[14:0];
-  assign remainder_in = stage[ROOT_FIRST] ? 15'd0 : remainder;
+  assign radicand_bits = ({4{stage[ROOT_FIRST]}} & acc[28:25])
+                       | ({4{stage[ROOT_FIRST + 1]}} & acc[24:21])
+                       | ({4{stage[ROOT_FIRST + 2]}} & acc[20:17])
+                       | ({4{stage[ROOT_FIRST + 3]}} & acc[16:13]);
 
   tfm_weight_root_step #(
     .WIDTH(15)
   ) u_root_step (
     .radicand_bits (radicand_bits),
-    .remainder     (remainder_in),
-    .root          (root_in),
+    .remainder     (remainder),
+    .root          (root[14:0]),
     .remainder_next(remainder_next),
     .digit         (digit)
   );
 
-  // the root register holds q = |S| * |S| until the root steps begin
+  // root step 4 leaves r[16:8] in the root register and step 8 leaves r, from which the high
+  // factor r[15:8] and the low factor r[7:0] are taken
   always_ff @(posedge core_clk) begin
-    if (stage[CONSTANT_LOW]) begin
-      root <= {2'b00, product[14:0]};
-    end else if (root_step) begin
-      root <= {root_in, digit};
+    if (stage[COMPLEMENT]) begin
+      root <= '0;
+      remainder <= '0;
+    end else begin
+      root <= {root[14:0], digit};
       remainder <= remainder_next[14:0];
     end
   end
 
   // result
-  logic [2:0] unused_bits;
+  logic [3:0] unused_bits;
 
   assign out_amplitude = acc[39:16];
-  assign unused_bits = {magnitude[8], remainder_next[16:15]};
+  assign unused_bits = {root[16:15], remainder_next[16:15]};
 
   // ranges
   always_ff @(posedge core_clk) begin
@@ -180,9 +221,16 @@
       end
       assert ($onehot0(stage));
       assert (!(take && busy && !stage[RESULT]));
+      if (stage[SCALE_MOVE]) begin
+        assert (product[31:23] == '0);
+      end
       if (stage[ROOT_FIRST]) begin
         assert (acc[40:30] == '0 && acc[29:13] <= 17'd65536);
+        assert (!acc[29] || amplitude == '0);
       end
+      assert (base_constant == stage[COMPLEMENT] && base_amplitude == stage[HIGH_SUM]);
+      assert (base_hold == !(stage[COMPLEMENT] || stage[HIGH_SUM]));
+      assert (subtract_plain == (stage[COMPLEMENT] || stage[LOW_SUM]) && subtract_high == stage[HIGH_SUM]);
       if (root_step && !stage[ROOT_LAST]) begin
         assert (remainder_next[16:15] == 2'b00);
       end
diff -ruN a/rtl/tfm_weight_root_step.sv b/rtl/tfm_weight_root_step.sv
--- a/rtl/tfm_weight_root_step.sv	2026-12-25 04:10:47.075605381 +0000
+++ b/rtl/tfm_weight_root_step.sv	2026-12-25 04:32:59.643368738 +0000
@@ -8,35 +8,44 @@
   output logic [1:0]       digit
 );
 
-  // first bit
-  logic [WIDTH+1:0] partial_first;
-  logic [WIDTH+1:0] trial_first;
-  logic [WIDTH+1:0] difference_first;
-  logic             fits_first;
-  logic [WIDTH+1:0] remainder_first;
-
-  assign partial_first = {remainder, radicand_bits[3:2]};
-  assign trial_first = {root, 2'b01};
-  assign difference_first = partial_first - trial_first;
-  assign fits_first = partial_first >= trial_first;
-  assign remainder_first = fits_first ? difference_first : partial_first;
-
-  // second bit
-  logic [WIDTH+3:0] partial_second;
-  logic [WIDTH+3:0] trial_second;
-  logic [WIDTH+3:0] difference_second;
-  logic             fits_second;
-  logic [WIDTH+3:0] remainder_second;
-  logic [1:0]       unused_remainder_bits;
-
-  assign partial_second = {remainder_first, radicand_bits[1:0]};
-  assign trial_second = {1'b0, root, fits_first, 2'b01};
-  assign difference_second = partial_second - trial_second;
-  assign fits_second = partial_second >= trial_second;
-  assign remainder_second = fits_second ? difference_second : partial_second;
+  // The three trial subtractions of digits 1, 2 and 3 start together from the inputs, instead
+  // of the second bit waiting for the first. With the partial root p, digit d leaves
+  // partial - (8 p d + d * d).
+  localparam int WIDE = WIDTH + 6;
+
+  logic [WIDE-1:0] partial;
+  logic [WIDE-1:0] root_wide;
+  logic [WIDE-1:0] difference_one;
+  logic [WIDE-1:0] difference_two;
+  logic [WIDE-1:0] difference_three;
+  logic            fits_one;
+  logic            fits_first;
+  logic            fits_second;
+  logic [WIDE-1:0] remainder_wide;
+  logic [3:0]      unused_remainder_bits;
+
+  assign partial = WIDE'({remainder, radicand_bits});
+  assign root_wide = WIDE'(root);
+
+  assign difference_one = partial - ((root_wide << 3) + WIDE'(1));
+  assign difference_two = partial - ((root_wide << 4) + WIDE'(4));
+  assign difference_three = partial - (root_wide << 4) - (root_wide << 3) - WIDE'(9);
+
+  assign fits_one = !difference_one[WIDE-1];
+  assign fits_first = !difference_two[WIDE-1];
+  assign fits_second = fits_first ? !difference_three[WIDE-1] : fits_one;
+
+  always_comb begin
+    case ({fits_first, fits_second})
+      2'b11: remainder_wide = difference_three;
+      2'b10: remainder_wide = difference_two;
+      2'b01: remainder_wide = difference_one;
+      default: remainder_wide = partial;
+    endcase
+  end
 
-  // the remainder never exceeds twice the root, so its top two bits are zero
-  assign {unused_remainder_bits, remainder_next} = remainder_second;
+  // the remainder never exceeds twice the root, so its top bits are zero
+  assign {unused_remainder_bits, remainder_next} = remainder_wide;
 
   assign digit = {fits_first, fits_second};
 
