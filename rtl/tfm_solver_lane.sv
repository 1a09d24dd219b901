module tfm_solver_lane
  import tfm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] velocity_ratio,
  input  logic [15:0] wedge_slowness,
  input  logic [15:0] steel_slowness,
  input  logic        ray_valid,
  output logic        ray_ready,
  input  tfm_ray_t    ray,
  output logic        time_valid,
  input  logic        time_ready,
  output logic [15:0] time_value,
  output tfm_tag_t    time_tag,
  output logic        lane_busy
);

  localparam int STAGES = 6;
  localparam logic [3:0] LAST_PASS = 4'd12;

  // ring state, index k holds the register after loop stage k
  logic [STAGES:1]      slot_valid;
  logic [STAGES:1][3:0] slot_pass;
  logic [STAGES:1][15:0] slot_s;
  tfm_ray_t             slot_ray [STAGES:1];

  // stage 1: s squared, split on the low and high byte of s
  logic [23:0] s_square_low;
  logic [23:0] s_square_high;

  always_ff @(posedge clk) begin
    s_square_low <= slot_s[6] * slot_s[6][7:0];
    s_square_high <= slot_s[6] * slot_s[6][15:8];
  end

  // stage 2: S2 and T2, with (t * t) >> 16 taken as 65536 - 2 s + S2
  logic [32:0] s_square;
  logic [32:0] t_square;
  logic [15:0] s2;
  logic [15:0] t2;

  assign s_square = {9'd0, s_square_low} + {1'b0, s_square_high, 8'd0};
  assign t_square = {1'b1, 32'd0} - {slot_s[1], 17'd0} + {9'd0, s_square_low} + {1'b0, s_square_high, 8'd0};

  always_ff @(posedge clk) begin
    s2 <= s_square[31:16];
    t2 <= t_square[31:16];
  end

  // stage 3: the second multiply, split on the byte of D2n or K
  logic [23:0] sd_low;
  logic [23:0] sd_high;
  logic [23:0] td_low;
  logic [23:0] td_high;
  logic [23:0] tk_low;
  logic [23:0] tk_high;
  logic [15:0] s2_stage3;

  always_ff @(posedge clk) begin
    sd_low <= s2 * slot_ray[2].d2n[7:0];
    sd_high <= s2 * slot_ray[2].d2n[15:8];
    td_low <= t2 * slot_ray[2].d2n[7:0];
    td_high <= t2 * slot_ray[2].d2n[15:8];
    tk_low <= t2 * velocity_ratio[7:0];
    tk_high <= t2 * velocity_ratio[15:8];
    s2_stage3 <= s2;
  end

  // stage 4: SD, TD, TK, then A and B
  logic [31:0] sd_full;
  logic [31:0] td_full;
  logic [31:0] tk_full;
  logic [16:0] a_stage4;
  logic [16:0] b_stage4;
  logic [15:0] tk_stage4;
  logic [15:0] s2_stage4;

  assign sd_full = {8'd0, sd_low} + {sd_high, 8'd0};
  assign td_full = {8'd0, td_low} + {td_high, 8'd0};
  assign tk_full = {8'd0, tk_low} + {tk_high, 8'd0};

  always_ff @(posedge clk) begin
    a_stage4 <= {1'b0, td_full[31:16]} + {1'b0, slot_ray[3].p2n};
    b_stage4 <= {1'b0, sd_full[31:16]} + {1'b0, slot_ray[3].h2n};
    tk_stage4 <= tk_full[31:16];
    s2_stage4 <= s2_stage3;
  end

  // stage 5: the third multiply, split on the byte of S2 or TK
  logic [24:0] left_low;
  logic [24:0] left_high;
  logic [24:0] right_low;
  logic [24:0] right_high;
  logic [16:0] a_stage5;
  logic [16:0] b_stage5;

  always_ff @(posedge clk) begin
    left_low <= a_stage4 * s2_stage4[7:0];
    left_high <= a_stage4 * s2_stage4[15:8];
    right_low <= b_stage4 * tk_stage4[7:0];
    right_high <= b_stage4 * tk_stage4[15:8];
    a_stage5 <= a_stage4;
    b_stage5 <= b_stage4;
  end

  // stage 6: compare, bisection step, load and hand-over
  logic [32:0] left_full;
  logic [32:0] right_full;
  logic        below;
  logic [15:0] trial_bit;
  logic [15:0] next_bit;
  logic [15:0] s_step;
  logic        handover;
  logic        handover_taken;
  logic        load;
  logic        input_free;

  assign left_full = {8'd0, left_low} + {left_high, 8'd0};
  assign right_full = {8'd0, right_low} + {right_high, 8'd0};
  assign below = left_full < right_full;

  // pass p decides bit 15 - p and sets the next lower bit as the new trial
  assign trial_bit = 16'h8000 >> slot_pass[5];
  assign next_bit = 16'h4000 >> slot_pass[5];
  assign s_step = (below ? slot_s[5] : (slot_s[5] & ~trial_bit)) | next_bit;

  // a slot that hands over is not loaded in the same pass, so a ray holds its
  // slot for 14 passes; a refused hand-over repeats the last evaluation
  assign handover = slot_valid[5] && slot_pass[5] == LAST_PASS;
  assign handover_taken = handover && input_free;
  assign load = !slot_valid[5] && ray_valid;
  assign ray_ready = !slot_valid[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid[6] <= 1'b0;
      slot_pass[6] <= 4'd0;
    end else if (load) begin
      slot_valid[6] <= 1'b1;
      slot_pass[6] <= 4'd0;
    end else begin
      slot_valid[6] <= slot_valid[5] && !handover_taken;
      slot_pass[6] <= (slot_valid[5] && slot_pass[5] != LAST_PASS) ? slot_pass[5] + 4'd1 : slot_pass[5];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot_s[6] <= 16'h8000;
      slot_ray[6] <= ray;
    end else begin
      slot_s[6] <= (slot_valid[5] && slot_pass[5] != LAST_PASS) ? s_step : slot_s[5];
      slot_ray[6] <= slot_ray[5];
    end
  end

  // ring stages 1 to 5 carry the slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid[5:1] <= '0;
      slot_pass[5:1] <= '0;
    end else begin
      slot_valid[5:1] <= {slot_valid[4:1], slot_valid[6]};
      slot_pass[5:1] <= {slot_pass[4:1], slot_pass[6]};
    end
  end

  always_ff @(posedge clk) begin
    slot_s[5:1] <= {slot_s[4:1], slot_s[6]};
    slot_ray[1] <= slot_ray[6];
    slot_ray[2] <= slot_ray[1];
    slot_ray[3] <= slot_ray[2];
    slot_ray[4] <= slot_ray[3];
    slot_ray[5] <= slot_ray[4];
  end

  // time unit input register
  logic        input_full;
  logic [16:0] input_a;
  logic [16:0] input_b;
  logic [3:0]  input_hs;
  tfm_tag_t    input_tag;
  logic        unit_busy;
  logic        unit_take;

  assign unit_take = input_full && !unit_busy;
  assign input_free = !input_full || unit_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_full <= 1'b0;
    end else begin
      input_full <= handover_taken || (input_full && !unit_take);
    end
  end

  always_ff @(posedge clk) begin
    if (handover_taken) begin
      input_a <= a_stage5;
      input_b <= b_stage5;
      input_hs <= slot_ray[5].hs;
      input_tag <= slot_ray[5].tag;
    end
  end

  // time unit: two square roots, two bits a cycle, with the scaling
  // accumulated from the root digits as they appear
  logic [3:0]  unit_step;
  logic [3:0]  unit_hs;
  tfm_tag_t    unit_tag;
  logic        digit_valid;
  logic        unit_finish;
  logic        output_free;
  logic [1:0]  wedge_digit;
  logic [1:0]  steel_digit;
  logic [31:0] wedge_product;
  logic [31:0] steel_product;
  logic [1:0]  wedge_digit_next;
  logic [1:0]  steel_digit_next;
  logic [17:0] wedge_radicand;
  logic [17:0] steel_radicand;
  logic [16:0] wedge_remainder;
  logic [16:0] steel_remainder;
  logic [13:0] wedge_root;
  logic [13:0] steel_root;
  logic [16:0] wedge_remainder_next;
  logic [16:0] steel_remainder_next;

  tfm_isqrt_step2 u_wedge_root (
    .radicand_bits (wedge_radicand[17:14]),
    .remainder     (wedge_remainder),
    .root          (wedge_root),
    .remainder_next(wedge_remainder_next),
    .digit         (wedge_digit_next)
  );

  tfm_isqrt_step2 u_steel_root (
    .radicand_bits (steel_radicand[17:14]),
    .remainder     (steel_remainder),
    .root          (steel_root),
    .remainder_next(steel_remainder_next),
    .digit         (steel_digit_next)
  );

  assign output_free = !time_valid || time_ready;
  assign unit_finish = unit_busy && unit_step == 4'd9 && output_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_busy <= 1'b0;
      unit_step <= 4'd0;
      digit_valid <= 1'b0;
    end else if (unit_take) begin
      unit_busy <= 1'b1;
      unit_step <= 4'd0;
      digit_valid <= 1'b0;
    end else if (unit_busy) begin
      unit_busy <= !unit_finish;
      unit_step <= (unit_step == 4'd9) ? unit_step : unit_step + 4'd1;
      digit_valid <= unit_step < 4'd8;
    end
  end

  // the radicand is {A or B, 14 zeros}, so 18 bits are held and zeros shift in
  always_ff @(posedge clk) begin
    if (unit_take) begin
      wedge_radicand <= {1'b0, input_b};
      steel_radicand <= {1'b0, input_a};
      wedge_remainder <= '0;
      steel_remainder <= '0;
      wedge_root <= '0;
      steel_root <= '0;
      unit_hs <= input_hs;
      unit_tag <= input_tag;
    end else if (unit_busy && unit_step < 4'd8) begin
      wedge_radicand <= {wedge_radicand[13:0], 4'd0};
      steel_radicand <= {steel_radicand[13:0], 4'd0};
      wedge_remainder <= wedge_remainder_next;
      steel_remainder <= steel_remainder_next;
      wedge_root <= {wedge_root[11:0], wedge_digit_next};
      steel_root <= {steel_root[11:0], steel_digit_next};
    end
  end

  always_ff @(posedge clk) begin
    wedge_digit <= wedge_digit_next;
    steel_digit <= steel_digit_next;
  end

  always_ff @(posedge clk) begin
    if (unit_take) begin
      wedge_product <= '0;
      steel_product <= '0;
    end else if (unit_busy && digit_valid) begin
      wedge_product <= {wedge_product[29:0], 2'd0} + (wedge_digit[1] ? {15'd0, wedge_slowness, 1'b0} : 32'd0) + (wedge_digit[0] ? {16'd0, wedge_slowness} : 32'd0);
      steel_product <= {steel_product[29:0], 2'd0} + (steel_digit[1] ? {15'd0, steel_slowness, 1'b0} : 32'd0) + (steel_digit[0] ? {16'd0, steel_slowness} : 32'd0);
    end
  end

  // scaling and saturation
  logic [40:0] wedge_scaled;
  logic [40:0] steel_scaled;
  logic [25:0] time_sum;

  assign wedge_scaled = {9'd0, wedge_product} << unit_hs;
  assign steel_scaled = {9'd0, steel_product} << unit_hs;
  assign time_sum = {1'b0, wedge_scaled[40:16]} + {1'b0, steel_scaled[40:16]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_valid <= 1'b0;
    end else begin
      time_valid <= unit_finish || (time_valid && !time_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (unit_finish) begin
      time_value <= (time_sum >= 26'h000ffff) ? 16'hffff : time_sum[15:0];
      time_tag <= unit_tag;
    end
  end

  assign lane_busy = |slot_valid || input_full || unit_busy || time_valid;

endmodule
