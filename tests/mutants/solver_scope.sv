module solver_scope
  import tfm_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  // from the units outside the scope
  input  tfm_config_t config_core,
  input  logic        run_req_seen,
  input  logic        load_done,
  input  logic        load_idle,
  input  logic        gather_error,
  input  logic        fetch_ending,
  input  logic [2:0]  oow_increment,
  input  logic        acc_done,
  input  logic        drain_done,
  input  logic        drain_idle,

  // to the units outside the scope
  output logic        run_ack,
  output logic        run_fin,
  output logic        config_take,
  output logic [31:0] oow_count,
  output logic [15:0] gather_errors,
  output logic        load_start,
  output logic        volume_sync,
  output logic        load_abort,
  output logic        acc_start,
  output logic [1:0]  acc_transmit,
  output logic        acc_delay_half,
  output logic        acc_tx_half,
  output logic        acc_psum_half,
  output logic        acc_first,
  output logic        acc_bank_ready,
  output logic        drain_start,
  output logic        drain_half,
  output logic        delay_p0_enable,
  output logic        delay_p0_write,
  output logic [3:0]  delay_p0_mask,
  output logic [8:0]  delay_p0_address,
  output logic [31:0] delay_p0_wdata,
  output logic        tx_p0_enable,
  output logic        tx_p0_write,
  output logic [3:0]  tx_p0_mask,
  output logic [7:0]  tx_p0_address,
  output logic [31:0] tx_p0_wdata
);

  logic                   solver_clear;
  logic                   job_valid;
  logic                   job_ready;
  logic                   job_receive;
  logic                   job_half;
  logic [2:0]             job_group;
  logic [15:0]            job_tile_x;
  logic [15:0]            job_tile_y;
  logic [15:0]            job_tile_z;
  logic [LANES-1:0]       ray_valid;
  logic [LANES-1:0]       ray_ready;
  tfm_ray_t               ray;
  logic [LANES-1:0]       time_valid;
  logic [LANES-1:0]       time_ready;
  logic [LANES-1:0][15:0] time_value;
  tfm_tag_t [LANES-1:0]   time_tag;
  logic [LANES-1:0]       lane_busy;
  logic                   issue_busy;
  logic                   writer_busy;
  logic [1:0]             delay_half_ready;
  logic [1:0]             tx_half_ready;

  tfm_sequencer #(
    .SOLVER_LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .config_core      (config_core),
    .run_req_seen     (run_req_seen),
    .run_ack          (run_ack),
    .run_fin          (run_fin),
    .config_take      (config_take),
    .solver_clear     (solver_clear),
    .oow_count        (oow_count),
    .gather_errors    (gather_errors),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_receive      (job_receive),
    .job_half         (job_half),
    .job_group        (job_group),
    .job_tile_x       (job_tile_x),
    .job_tile_y       (job_tile_y),
    .job_tile_z       (job_tile_z),
    .lane_busy        (lane_busy),
    .issue_busy       (issue_busy),
    .writer_busy      (writer_busy),
    .delay_half_ready (delay_half_ready),
    .tx_half_ready    (tx_half_ready),
    .load_start       (load_start),
    .volume_sync      (volume_sync),
    .load_done        (load_done),
    .load_idle        (load_idle),
    .load_abort       (load_abort),
    .gather_error     (gather_error),
    .acc_start        (acc_start),
    .acc_transmit     (acc_transmit),
    .acc_delay_half   (acc_delay_half),
    .acc_tx_half      (acc_tx_half),
    .acc_psum_half    (acc_psum_half),
    .acc_first        (acc_first),
    .acc_bank_ready   (acc_bank_ready),
    .fetch_ending     (fetch_ending),
    .oow_increment    (oow_increment),
    .acc_done         (acc_done),
    .drain_start      (drain_start),
    .drain_half       (drain_half),
    .drain_done       (drain_done),
    .drain_idle       (drain_idle)
  );

  tfm_ray_issue #(
    .LANES (LANES)
  ) u_ray_issue (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_config  (config_core),
    .solver_clear (solver_clear),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_receive  (job_receive),
    .job_half     (job_half),
    .job_group    (job_group),
    .job_tile_x   (job_tile_x),
    .job_tile_y   (job_tile_y),
    .job_tile_z   (job_tile_z),
    .ray_valid    (ray_valid),
    .ray_ready    (ray_ready),
    .ray          (ray),
    .issue_busy   (issue_busy)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tfm_solver_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .velocity_ratio (config_core.velocity_ratio),
      .wedge_slowness (config_core.wedge_slowness),
      .steel_slowness (config_core.steel_slowness),
      .ray_valid      (ray_valid[lane]),
      .ray_ready      (ray_ready[lane]),
      .ray            (ray),
      .time_valid     (time_valid[lane]),
      .time_ready     (time_ready[lane]),
      .time_value     (time_value[lane]),
      .time_tag       (time_tag[lane]),
      .lane_busy      (lane_busy[lane])
    );
  end

  tfm_time_writer #(
    .LANES (LANES)
  ) u_time_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .solver_clear     (solver_clear),
    .time_valid       (time_valid),
    .time_ready       (time_ready),
    .time_value       (time_value),
    .time_tag         (time_tag),
    .delay_half_ready (delay_half_ready),
    .tx_half_ready    (tx_half_ready),
    .writer_busy      (writer_busy),
    .delay_p0_enable  (delay_p0_enable),
    .delay_p0_write   (delay_p0_write),
    .delay_p0_mask    (delay_p0_mask),
    .delay_p0_address (delay_p0_address),
    .delay_p0_wdata   (delay_p0_wdata),
    .tx_p0_enable     (tx_p0_enable),
    .tx_p0_write      (tx_p0_write),
    .tx_p0_mask       (tx_p0_mask),
    .tx_p0_address    (tx_p0_address),
    .tx_p0_wdata      (tx_p0_wdata)
  );

endmodule
