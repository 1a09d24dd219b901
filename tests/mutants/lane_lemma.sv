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

  logic [3:0][3:0] present;

  lane_present positions (
    .slot_valid (lane.slot_valid),
    .slot_tag   ({lane.slot_ray[6].tag, lane.slot_ray[5].tag, lane.slot_ray[4].tag,
                  lane.slot_ray[3].tag, lane.slot_ray[2].tag, lane.slot_ray[1].tag}),
    .input_full (lane.input_full),
    .input_tag  (lane.input_tag),
    .unit_busy  (lane.unit_busy),
    .unit_tag   (lane.unit_tag),
    .time_valid (lane.time_valid),
    .time_tag   (lane.time_tag),
    .present    (present)
  );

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
