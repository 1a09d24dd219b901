module accumulation_scope
  import tfm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  tfm_config_t      config_core,

  // from the sequencer
  input  logic             acc_start,
  input  logic [1:0]       acc_transmit,
  input  logic             acc_delay_half,
  input  logic             acc_tx_half,
  input  logic             acc_psum_half,
  input  logic             acc_first,
  input  logic             acc_bank_ready,

  // to the sequencer
  output logic             fetch_ending,
  output logic [2:0]       oow_increment,
  output logic             acc_done,

  // from the units and macros outside the scope
  input  logic [31:0]      delay_p1_rdata,
  input  logic [31:0]      tx_p1_rdata,
  input  logic [5:0]       sample_valid,
  input  logic [5:0][15:0] sample,
  input  logic             drain_read_valid,
  input  logic [7:0]       drain_read_address,
  input  logic [31:0]      psum_p1_rdata,

  // to the units and macros outside the scope
  output logic             delay_p1_enable,
  output logic [8:0]       delay_p1_address,
  output logic             tx_p1_enable,
  output logic [7:0]       tx_p1_address,
  output logic             lane_valid,
  output logic [5:0][8:0]  lane_address,
  output logic [5:0][6:0]  lane_fraction,
  output logic [5:0]       lane_inside,
  output logic [5:0]       lane_voxel,
  output logic             lane_first,
  output logic             lane_last,
  output logic             lane_half,
  output logic             drain_read_ready,
  output logic             drain_data_valid,
  output logic [31:0]      drain_data,
  output logic             psum_p0_enable,
  output logic             psum_p0_write,
  output logic [3:0]       psum_p0_mask,
  output logic [7:0]       psum_p0_address,
  output logic [31:0]      psum_p0_wdata,
  output logic             psum_p1_enable,
  output logic [7:0]       psum_p1_address
);

  tfm_delay_fetch u_delay_fetch (
    .core_clk         (clk),
    .core_rst_sync_n  (rst_n),
    .config_core      (config_core),
    .acc_start        (acc_start),
    .acc_transmit     (acc_transmit),
    .acc_delay_half   (acc_delay_half),
    .acc_tx_half      (acc_tx_half),
    .acc_psum_half    (acc_psum_half),
    .acc_first        (acc_first),
    .bank_ready       (acc_bank_ready),
    .delay_p1_enable  (delay_p1_enable),
    .delay_p1_address (delay_p1_address),
    .delay_p1_rdata   (delay_p1_rdata),
    .tx_p1_enable     (tx_p1_enable),
    .tx_p1_address    (tx_p1_address),
    .tx_p1_rdata      (tx_p1_rdata),
    .lane_valid       (lane_valid),
    .lane_address     (lane_address),
    .lane_fraction    (lane_fraction),
    .lane_inside      (lane_inside),
    .voxel            (lane_voxel),
    .first            (lane_first),
    .last             (lane_last),
    .half             (lane_half),
    .oow_increment    (oow_increment),
    .fetch_ending     (fetch_ending)
  );

  tfm_adder_tree u_adder_tree (
    .core_clk           (clk),
    .core_rst_sync_n    (rst_n),
    .lane_valid         (lane_valid),
    .voxel              (lane_voxel),
    .first              (lane_first),
    .last               (lane_last),
    .half               (lane_half),
    .sample_valid       (sample_valid),
    .sample             (sample),
    .acc_done           (acc_done),
    .drain_read_valid   (drain_read_valid),
    .drain_read_ready   (drain_read_ready),
    .drain_read_address (drain_read_address),
    .drain_data_valid   (drain_data_valid),
    .drain_data         (drain_data),
    .psum_p0_enable     (psum_p0_enable),
    .psum_p0_write      (psum_p0_write),
    .psum_p0_mask       (psum_p0_mask),
    .psum_p0_address    (psum_p0_address),
    .psum_p0_wdata      (psum_p0_wdata),
    .psum_p1_enable     (psum_p1_enable),
    .psum_p1_address    (psum_p1_address),
    .psum_p1_rdata      (psum_p1_rdata)
  );

endmodule
