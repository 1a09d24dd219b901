module accumulation_lemma
  import tfm_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input tfm_config_t      config_core,
  input logic             run_req_seen,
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

  logic       fetch_ending;
  logic [2:0] oow_increment;
  logic       acc_done;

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

  accumulation_scope original_accumulation (
    .clk,
    .rst_n,
    .config_core,
    .acc_start      (original.acc_start),
    .acc_transmit   (original.acc_transmit),
    .acc_delay_half (original.acc_delay_half),
    .acc_tx_half    (original.acc_tx_half),
    .acc_psum_half  (original.acc_psum_half),
    .acc_first      (original.acc_first),
    .acc_bank_ready (original.acc_bank_ready),
    .fetch_ending,
    .oow_increment,
    .acc_done,
    .delay_p1_rdata,
    .tx_p1_rdata,
    .sample_valid,
    .sample,
    .drain_read_valid,
    .drain_read_address,
    .psum_p1_rdata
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

  accumulation_probe #(
    .DONE_STAGE (`DONE_STAGE)
  ) accumulation ();

endmodule
