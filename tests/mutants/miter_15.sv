`include "fetch_stages.svh"

module miter_15
  import tfm_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input tfm_config_t      config_rising,
  input tfm_config_t      config_falling,
  input logic             run_req,
  input logic             load_done,
  input logic             load_idle,
  input logic             gather_error,
  input logic             drain_done,
  input logic             drain_idle,
  input logic [31:0]      delay_p1_rdata,
  input logic [31:0]      tx_p1_rdata,
  input logic [5:0]       sample_valid,
  input logic [5:0][15:0] sample,
  input logic             drain_read_valid,
  input logic [7:0]       drain_read_address,
  input logic [31:0]      psum_p1_rdata
);

  localparam int LANES = 3;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] FIN = 2'd3;

  // run request synchronizer, shared by both copies
  logic run_req_seen;

  tfm_sync #(
    .RESET_VALUE (1'b0)
  ) run_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_req),
    .q     (run_req_seen)
  );

  // configuration copies
  // the original takes the configuration at the rising edge that ends the
  // take, the mutant at the falling edge inside it, so the mutant's copy is
  // read by the core one cycle earlier and may hold another value
  tfm_config_t copy_original;
  tfm_config_t copy_mutant;
  tfm_config_t config_mutant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_original <= '0;
      copy_mutant <= '0;
    end else begin
      if (original.config_take) begin
        copy_original <= config_rising;
      end
      if (mutant.config_take) begin
        copy_mutant <= config_falling;
      end
    end
  end

  assign config_mutant = mutant.config_take ? config_falling : copy_mutant;

  // the configuration changes inside a take only in a fabric reset, which
  // has cleared run_req by the rising edge that ends the take
  always_comb begin
    if (original.config_take && config_falling != config_rising) begin
      assume (!run_req);
    end
  end

  // original and mutant
  logic       original_fetch_ending;
  logic [2:0] original_oow_increment;
  logic       original_acc_done;
  logic       mutant_fetch_ending;
  logic [2:0] mutant_oow_increment;
  logic       mutant_acc_done;

  solver_scope #(
    .LANES (LANES)
  ) original (
    .clk,
    .rst_n,
    .config_core   (copy_original),
    .run_req_seen,
    .load_done,
    .load_idle,
    .gather_error,
    .fetch_ending  (original_fetch_ending),
    .oow_increment (original_oow_increment),
    .acc_done      (original_acc_done),
    .drain_done,
    .drain_idle
  );

  accumulation_scope original_accumulation (
    .clk,
    .rst_n,
    .config_core    (copy_original),
    .acc_start      (original.acc_start),
    .acc_transmit   (original.acc_transmit),
    .acc_delay_half (original.acc_delay_half),
    .acc_tx_half    (original.acc_tx_half),
    .acc_psum_half  (original.acc_psum_half),
    .acc_first      (original.acc_first),
    .acc_bank_ready (original.acc_bank_ready),
    .fetch_ending   (original_fetch_ending),
    .oow_increment  (original_oow_increment),
    .acc_done       (original_acc_done),
    .delay_p1_rdata,
    .tx_p1_rdata,
    .sample_valid,
    .sample,
    .drain_read_valid,
    .drain_read_address,
    .psum_p1_rdata
  );

  solver_scope #(
    .LANES (LANES)
  ) mutant (
    .clk,
    .rst_n,
    .config_core   (config_mutant),
    .run_req_seen,
    .load_done,
    .load_idle,
    .gather_error,
    .fetch_ending  (mutant_fetch_ending),
    .oow_increment (mutant_oow_increment),
    .acc_done      (mutant_acc_done),
    .drain_done,
    .drain_idle
  );

  accumulation_scope mutant_accumulation (
    .clk,
    .rst_n,
    .config_core    (config_mutant),
    .acc_start      (mutant.acc_start),
    .acc_transmit   (mutant.acc_transmit),
    .acc_delay_half (mutant.acc_delay_half),
    .acc_tx_half    (mutant.acc_tx_half),
    .acc_psum_half  (mutant.acc_psum_half),
    .acc_first      (mutant.acc_first),
    .acc_bank_ready (mutant.acc_bank_ready),
    .fetch_ending   (mutant_fetch_ending),
    .oow_increment  (mutant_oow_increment),
    .acc_done       (mutant_acc_done),
    .delay_p1_rdata,
    .tx_p1_rdata,
    .sample_valid,
    .sample,
    .drain_read_valid,
    .drain_read_address,
    .psum_p1_rdata
  );

  // facts of the original, proved by the lemma jobs
  solver_environment environment (
    .clk         (clk),
    .rst_n       (rst_n),
    .config_core (copy_original),
    .config_take (original.config_take)
  );

  solver_probe #(
    .LANES (LANES)
  ) probe (
    .clk (clk)
  );

  accumulation_probe #(
    .DONE_STAGE (`DONE_STAGE)
  ) accumulation ();

  // a lane holds exactly the rays that it counts (lane job)
  logic [LANES-1:0]       lane_empty;
  logic [LANES-1:0][3:0][3:0] present;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_present positions (
      .slot_valid (original.g_lane[lane].u_lane.slot_valid),
      .slot_tag   ({original.g_lane[lane].u_lane.slot_ray[6].tag, original.g_lane[lane].u_lane.slot_ray[5].tag,
                    original.g_lane[lane].u_lane.slot_ray[4].tag, original.g_lane[lane].u_lane.slot_ray[3].tag,
                    original.g_lane[lane].u_lane.slot_ray[2].tag, original.g_lane[lane].u_lane.slot_ray[1].tag}),
      .input_full (original.g_lane[lane].u_lane.input_full),
      .input_tag  (original.g_lane[lane].u_lane.input_tag),
      .unit_busy  (original.g_lane[lane].u_lane.unit_busy),
      .unit_tag   (original.g_lane[lane].u_lane.unit_tag),
      .time_valid (original.g_lane[lane].u_lane.time_valid),
      .time_tag   (original.g_lane[lane].u_lane.time_tag),
      .present    (present[lane])
    );

    assign lane_empty[lane] = !original.lane_busy[lane];

    always_comb begin
      assume (probe.lane_held[lane] == present[lane]);
    end
  end

  `include "equal.svh"

  // the copies differ in the take, and after it when the fabric reset met
  // the take
  logic diverged;
  logic differ;
  logic solver_empty;
  logic fetch_idle;

  assign diverged = copy_original != copy_mutant;
  assign differ = copy_original != config_mutant;
  assign solver_empty = !original.u_ray_issue.job_active && original.u_ray_issue.stage_valid == '0
                        && lane_empty == '1;
  assign fetch_idle = !(`FETCH_BUSY(original_accumulation.u_delay_fetch));

  always_comb begin
    // a diverged take ends the run two cycles later
    if (diverged && original.u_sequencer.initialize) begin
      assert (!run_req_sync.stage_1);
    end
    if (diverged && original.u_sequencer.state == RUN) begin
      assert (original.config_take || original.u_sequencer.initialize || !run_req_seen);
    end
    assert (!diverged || original.u_sequencer.state != FIN);
    assert (!diverged || !original.u_sequencer.gather_accumulating);

    // nothing reads the configuration while the copies differ
    if (differ) begin
      assert (!original.u_sequencer.job_valid);
      assert (solver_empty);
      assert (fetch_idle);
      assert (!original.u_sequencer.gather_accumulating);
    end

    // the job's tile origin is read only in a run that goes on
    if (original.u_sequencer.jobs_pending && run_req_seen) begin
      assert (mutant.u_sequencer.job_tile_x == original.u_sequencer.job_tile_x);
      assert (mutant.u_sequencer.job_tile_y == original.u_sequencer.job_tile_y);
      assert (mutant.u_sequencer.job_tile_z == original.u_sequencer.job_tile_z);
    end

    // data of the ray issue's stages, where they hold a ray
    if (original.u_ray_issue.stage_valid[1]) begin
      assert (mutant.u_ray_issue.element_x == original.u_ray_issue.element_x);
      assert (mutant.u_ray_issue.element_y == original.u_ray_issue.element_y);
      assert (mutant.u_ray_issue.element_z == original.u_ray_issue.element_z);
      assert (mutant.u_ray_issue.voxel_x == original.u_ray_issue.voxel_x);
      assert (mutant.u_ray_issue.voxel_y == original.u_ray_issue.voxel_y);
      assert (mutant.u_ray_issue.voxel_z == original.u_ray_issue.voxel_z);
    end
    if (original.u_ray_issue.stage_valid[2]) begin
      assert (mutant.u_ray_issue.distance_x == original.u_ray_issue.distance_x);
      assert (mutant.u_ray_issue.distance_y == original.u_ray_issue.distance_y);
      assert (mutant.u_ray_issue.height == original.u_ray_issue.height);
      assert (mutant.u_ray_issue.depth == original.u_ray_issue.depth);
    end
    if (original.u_ray_issue.stage_valid[3]) begin
      assert (mutant.u_ray_issue.square_x_low == original.u_ray_issue.square_x_low);
      assert (mutant.u_ray_issue.square_x_high == original.u_ray_issue.square_x_high);
      assert (mutant.u_ray_issue.square_y_low == original.u_ray_issue.square_y_low);
      assert (mutant.u_ray_issue.square_y_high == original.u_ray_issue.square_y_high);
      assert (mutant.u_ray_issue.square_h_low == original.u_ray_issue.square_h_low);
      assert (mutant.u_ray_issue.square_h_high == original.u_ray_issue.square_h_high);
      assert (mutant.u_ray_issue.square_p_low == original.u_ray_issue.square_p_low);
      assert (mutant.u_ray_issue.square_p_high == original.u_ray_issue.square_p_high);
    end
    if (original.u_ray_issue.stage_valid[4]) begin
      assert (mutant.u_ray_issue.d2 == original.u_ray_issue.d2);
      assert (mutant.u_ray_issue.h2 == original.u_ray_issue.h2);
      assert (mutant.u_ray_issue.p2 == original.u_ray_issue.p2);
    end
    if (original.u_ray_issue.stage_valid[5]) begin
      assert (mutant.u_ray_issue.ray == original.u_ray_issue.ray);
    end
    assert (mutant.u_ray_issue.ray.tag == original.u_ray_issue.ray.tag);
  end

  // products with the velocity ratio, where the slot holds a ray
  for (genvar lane = 0; lane < LANES; lane++) begin : g_ratio
    always_comb begin
      if (original.g_lane[lane].u_lane.slot_valid[3]) begin
        assert (mutant.g_lane[lane].u_lane.tk_low == original.g_lane[lane].u_lane.tk_low);
        assert (mutant.g_lane[lane].u_lane.tk_high == original.g_lane[lane].u_lane.tk_high);
      end
      if (original.g_lane[lane].u_lane.slot_valid[4]) begin
        assert (mutant.g_lane[lane].u_lane.tk_stage4 == original.g_lane[lane].u_lane.tk_stage4);
      end
      if (original.g_lane[lane].u_lane.slot_valid[5]) begin
        assert (mutant.g_lane[lane].u_lane.right_low == original.g_lane[lane].u_lane.right_low);
        assert (mutant.g_lane[lane].u_lane.right_high == original.g_lane[lane].u_lane.right_high);
      end
    end
  end

endmodule
