module lane_lemma
  import tfm_pkg::*;
  import ray_class_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [15:0] velocity_ratio,
  input logic [15:0] wedge_slowness,
  input logic [15:0] steel_slowness,
  input logic        ray_valid,
  input tfm_ray_t    ray,
  input logic        time_ready
);

  logic           ray_ready;
  logic           time_valid;
  tfm_tag_t       time_tag;
  logic           lane_busy;
  logic [3:0][3:0] held;

  tfm_solver_lane lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .velocity_ratio (velocity_ratio),
    .wedge_slowness (wedge_slowness),
    .steel_slowness (steel_slowness),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready),
    .ray            (ray),
    .time_valid     (time_valid),
    .time_ready     (time_ready),
    .time_value     (),
    .time_tag       (time_tag),
    .lane_busy      (lane_busy)
  );

  lane_count count (
    .clk        (clk),
    .rst_n      (rst_n),
    .ray_valid  (ray_valid),
    .ray_ready  (ray_ready),
    .ray_tag    (ray.tag),
    .time_valid (time_valid),
    .time_ready (time_ready),
    .time_tag   (time_tag),
    .held       (held)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // the positions that hold a ray: slots 1 to 6, the time unit's input
  // register, the time unit and the output register
  logic [8:0]           valid;
  tfm_tag_t [8:0]       tag;
  logic [3:0][3:0]      present;

  always_comb begin
    for (int k = 1; k <= 6; k++) begin
      valid[k-1] = lane.slot_valid[k];
      tag[k-1] = lane.slot_ray[k].tag;
    end
    valid[6] = lane.input_full;
    tag[6] = lane.input_tag;
    valid[7] = lane.unit_busy;
    tag[7] = lane.unit_tag;
    valid[8] = lane.time_valid;
    tag[8] = lane.time_tag;
    for (int c = 0; c < 4; c++) begin
      present[c] = '0;
      for (int k = 0; k < 9; k++) begin
        present[c] = present[c] + 4'(valid[k] && ray_class(tag[k])[c]);
      end
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    for (int c = 0; c < 4; c++) begin
      assert (held[c] == present[c]);
      assert (!(time_valid && ray_class(time_tag)[c]) || held[c] != 0);
      assert (lane_busy || held[c] == 0);
    end
    assert (32'(held[0]) + 32'(held[1]) + 32'(held[2]) + 32'(held[3]) <= 9);
  end

endmodule
