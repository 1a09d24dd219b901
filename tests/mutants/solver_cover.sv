module solver_cover
  import tfm_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input tfm_config_t config_core,
  input logic        run_req_seen,
  input logic        load_done,
  input logic        load_idle,
  input logic        gather_error,
  input logic        fetch_ending,
  input logic [2:0]  oow_increment,
  input logic        acc_done,
  input logic        drain_done,
  input logic        drain_idle
);

  localparam int LANES = 3;

  solver_scope #(
    .LANES (LANES)
  ) original (
    .clk,
    .rst_n,
    .config_core,
    .run_req_seen,
    .load_done,
    .load_idle,
    .gather_error,
    .fetch_ending,
    .oow_increment,
    .acc_done,
    .drain_done,
    .drain_idle
  );

  solver_environment environment (
    .clk         (clk),
    .rst_n       (rst_n),
    .config_core (config_core),
    .config_take (original.config_take)
  );

  solver_probe #(
    .LANES (LANES)
  ) probe (
    .clk (clk)
  );

  // the assumptions leave room for real work: a transmit job taken, and its
  // first one-way time written after 14 passes through a lane; a receive job
  // comes only after the 256 rays of the first transmit job, beyond the depth
  always_comb begin
    cover (original.u_sequencer.job_take && !original.u_sequencer.job_receive);
    cover (original.tx_p0_enable);
  end

endmodule
