module miter_101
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
  localparam logic [1:0] RUN = 2'd1;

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

  solver_scope_mutant #(
    .LANES (LANES)
  ) mutant (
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

  `include "equal.svh"

  // the mutant holds the clear through ABORTING and FIN, and the time
  // writer's counts stay at zero while the original's count the rays that the
  // lanes still finish; both are cleared at the next start
  logic running;

  assign running = original.u_sequencer.state == RUN && !original.u_sequencer.config_take;

  always_comb begin
    if (original.u_sequencer.state == RUN) begin
      assert (mutant.u_sequencer.solver_clear == original.u_sequencer.solver_clear);
    end
    for (int half = 0; half < 2; half++) begin
      assert (mutant.u_time_writer.delay_count[half] <= original.u_time_writer.delay_count[half]);
      assert (mutant.u_time_writer.tx_count[half] <= original.u_time_writer.tx_count[half]);
      if (running) begin
        assert (mutant.u_time_writer.delay_count[half] == original.u_time_writer.delay_count[half]);
        assert (mutant.u_time_writer.tx_count[half] == original.u_time_writer.tx_count[half]);
      end
    end
  end

endmodule
