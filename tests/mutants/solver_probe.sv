// the signals come from the instance named original in the module around
// this one
module solver_probe
  import tfm_pkg::*;
  import ray_class_pkg::*;
#(
  parameter int LANES = 3
) (
  input logic clk
);

  logic [LANES-1:0][3:0][3:0] lane_held;

  // what the lane proof shows of each lane, at its ports
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_count count (
      .clk        (clk),
      .rst_n      (original.rst_n),
      .ray_valid  (original.ray_valid[lane]),
      .ray_ready  (original.ray_ready[lane]),
      .ray_tag    (original.ray.tag),
      .time_valid (original.time_valid[lane]),
      .time_ready (original.time_ready[lane]),
      .time_tag   (original.time_tag[lane]),
      .held       (lane_held[lane])
    );

    always_comb begin
      for (int c = 0; c < 4; c++) begin
        assume (!(original.time_valid[lane] && ray_class(original.time_tag[lane])[c]) || lane_held[lane][c] != 0);
        assume (original.lane_busy[lane] || lane_held[lane][c] == 0);
      end
      assume (32'(lane_held[lane][0]) + 32'(lane_held[lane][1]) + 32'(lane_held[lane][2])
              + 32'(lane_held[lane][3]) <= 9);
    end
  end

  solver_facts #(
    .LANES (LANES)
  ) facts (
    .config_core         (original.u_sequencer.config_core),
    .state               (original.u_sequencer.state),
    .config_take         (original.u_sequencer.config_take),
    .initialize          (original.u_sequencer.initialize),
    .solver_clear        (original.u_sequencer.solver_clear),
    .run_req_seen        (original.u_sequencer.run_req_seen),
    .jobs_pending        (original.u_sequencer.jobs_pending),
    .job_receive         (original.u_sequencer.job_receive),
    .job_half            (original.u_sequencer.job_half),
    .job_group           (original.u_sequencer.job_group),
    .solver_parity       (original.u_sequencer.solver_parity),
    .solver_x            (original.u_sequencer.solver_x),
    .solver_y            (original.u_sequencer.solver_y),
    .solver_z            (original.u_sequencer.solver_z),
    .acc_group           (original.u_sequencer.acc_group),
    .acc_parity          (original.u_sequencer.acc_parity),
    .acc_x               (original.u_sequencer.acc_x),
    .acc_y               (original.u_sequencer.acc_y),
    .acc_z               (original.u_sequencer.acc_z),
    .gather_accumulating (original.u_sequencer.gather_accumulating),
    .volume_accumulated  (original.u_sequencer.volume_accumulated),
    .delay_free          (original.u_sequencer.delay_free),
    .delay_ready         (original.u_sequencer.delay_ready),
    .tx_free             (original.u_sequencer.tx_free),
    .tx_ready            (original.u_sequencer.tx_ready),
    .tx_available        (original.u_sequencer.tx_available),
    .job_active          (original.u_ray_issue.job_active),
    .job_kind_receive    (original.u_ray_issue.job_kind_receive),
    .job_table_half      (original.u_ray_issue.job_table_half),
    .voxel               (original.u_ray_issue.voxel),
    .element_count       (original.u_ray_issue.element_count),
    .stage_valid         (original.u_ray_issue.stage_valid),
    .stage_tag           ({original.u_ray_issue.ray.tag, original.u_ray_issue.tag_stage4,
                           original.u_ray_issue.tag_stage3, original.u_ray_issue.tag_stage2,
                           original.u_ray_issue.tag_stage1}),
    .lane_held           (lane_held),
    .delay_count         (original.u_time_writer.delay_count),
    .tx_count            (original.u_time_writer.tx_count),
    .delay_half_ready    (original.u_time_writer.delay_half_ready),
    .tx_half_ready       (original.u_time_writer.tx_half_ready)
  );

endmodule
