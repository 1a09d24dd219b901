module tfm_cdc
  import tfm_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // fabric side
  input  logic        run_req,
  output logic        run_ack_seen,
  output logic        run_fin_seen,
  output logic        core_reset_seen,
  input  tfm_config_t config_fabric,

  // core side
  output logic        run_req_seen,
  input  logic        run_ack,
  input  logic        run_fin,
  input  logic        config_take,
  output tfm_config_t config_core
);

  // fabric side synchronizers
  tfm_sync #(
    .RESET_VALUE (1'b1)
  ) u_run_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (run_ack),
    .q     (run_ack_seen)
  );

  tfm_sync #(
    .RESET_VALUE (1'b0)
  ) u_run_fin_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (run_fin),
    .q     (run_fin_seen)
  );

  // the raw port goes straight into the first stage, and the sense is
  // turned after the last one
  logic core_out_of_reset;

  tfm_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_rst_n),
    .q     (core_out_of_reset)
  );

  assign core_reset_seen = !core_out_of_reset;

  // core side synchronizer
  tfm_sync #(
    .RESET_VALUE (1'b0)
  ) u_run_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (run_req),
    .q     (run_req_seen)
  );

  // configuration copy
  logic config_clk;

  tfm_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_take),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // config_fabric is held from the START write until the run state leaves
  // REQ, so it is stable here for the whole take
  always_ff @(posedge config_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      config_core <= '0;
    end else begin
      config_core <= config_fabric;
    end
  end

endmodule
