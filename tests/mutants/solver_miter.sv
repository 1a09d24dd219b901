module solver_miter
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

  // what the mutant may change, and how
  `include "claims.svh"

endmodule
