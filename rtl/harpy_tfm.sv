module harpy_tfm
  import tfm_pkg::*;
#(
  parameter int SOLVER_LANES = 3
) (
  input  logic                   core_clk,
  // the fabric samples the core reset as data to learn that the core is in
  // reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,

  // gather stream
  input  logic                   gather_tvalid,
  output logic                   gather_tready,
  input  logic [95:0]            gather_tdata,
  input  logic                   gather_tlast,
  input  logic                   gather_tuser,

  // voxel stream
  output logic                   voxel_tvalid,
  input  logic                   voxel_tready,
  output logic [31:0]            voxel_tdata,
  output logic                   voxel_tlast,

  // ahb-lite slave
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [2:0]             hburst,
  input  logic [3:0]             hprot,
  input  logic                   hmastlock,
  input  logic                   hready,
  input  logic [31:0]            hwdata,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic                   irq,

  // test
  input  logic                   scan_mode,
  input  logic                   scan_en,
  // the chains are stitched by the flow, which connects scan_in
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // register file and crossings
  tfm_config_t config_fabric;
  tfm_config_t config_core;
  logic        run_req;
  logic        run_req_seen;
  logic        run_ack;
  logic        run_ack_seen;
  logic        run_fin;
  logic        run_fin_seen;
  logic        core_reset_seen;
  logic        config_take;
  logic        solver_clear;
  logic [31:0] oow_count;
  logic [15:0] gather_errors;
  logic        core_rst_sync_n;

  // solver
  logic                               job_valid;
  logic                               job_ready;
  logic                               job_receive;
  logic                               job_half;
  logic [2:0]                         job_group;
  logic [15:0]                        job_tile_x;
  logic [15:0]                        job_tile_y;
  logic [15:0]                        job_tile_z;
  logic [SOLVER_LANES-1:0]            ray_valid;
  logic [SOLVER_LANES-1:0]            ray_ready;
  tfm_ray_t                           ray;
  logic [SOLVER_LANES-1:0]            time_valid;
  logic [SOLVER_LANES-1:0]            time_ready;
  logic [SOLVER_LANES-1:0][15:0]      time_value;
  tfm_tag_t [SOLVER_LANES-1:0]        time_tag;
  logic [SOLVER_LANES-1:0]            lane_busy;
  logic                               issue_busy;
  logic                               writer_busy;
  logic [1:0]                         delay_half_ready;
  logic [1:0]                         tx_half_ready;

  // gathers and accumulation
  logic             load_start;
  logic             volume_sync;
  logic             load_done;
  logic             load_idle;
  logic             load_abort;
  logic             gather_error;
  logic             bank_we;
  logic [8:0]       bank_address;
  logic             bank_sample_valid;
  logic [5:0][15:0] bank_sample;
  logic             acc_start;
  logic [1:0]       acc_transmit;
  logic             acc_delay_half;
  logic             acc_tx_half;
  logic             acc_psum_half;
  logic             acc_first;
  logic             acc_bank_ready;
  logic             fetch_ending;
  logic             lane_valid;
  logic [5:0][8:0]  lane_address;
  logic [5:0][6:0]  lane_fraction;
  logic [5:0]       lane_inside;
  logic [5:0]       lane_voxel;
  logic             lane_first;
  logic             lane_last;
  logic             lane_half;
  logic [5:0]       sample_valid;
  logic [5:0][15:0] sample;
  logic [2:0]       oow_increment;
  logic             acc_done;

  // drain
  logic        drain_start;
  logic        drain_half;
  logic        drain_done;
  logic        drain_idle;
  logic        drain_read_valid;
  logic        drain_read_ready;
  logic [7:0]  drain_read_address;
  logic        drain_data_valid;
  logic [31:0] drain_data;

  // memory ports
  logic [5:0]       bank_p0_enable;
  logic [5:0]       bank_p0_write;
  logic [5:0][3:0]  bank_p0_mask;
  logic [5:0][8:0]  bank_p0_address;
  logic [5:0][31:0] bank_p0_wdata;
  logic [5:0][31:0] bank_p0_rdata;
  logic             delay_p0_enable;
  logic             delay_p0_write;
  logic [3:0]       delay_p0_mask;
  logic [8:0]       delay_p0_address;
  logic [31:0]      delay_p0_wdata;
  logic             delay_p1_enable;
  logic [8:0]       delay_p1_address;
  logic [31:0]      delay_p1_rdata;
  logic             tx_p0_enable;
  logic             tx_p0_write;
  logic [3:0]       tx_p0_mask;
  logic [7:0]       tx_p0_address;
  logic [31:0]      tx_p0_wdata;
  logic             tx_p1_enable;
  logic [7:0]       tx_p1_address;
  logic [31:0]      tx_p1_rdata;
  logic             psum_p0_enable;
  logic             psum_p0_write;
  logic [3:0]       psum_p0_mask;
  logic [7:0]       psum_p0_address;
  logic [31:0]      psum_p0_wdata;
  logic             psum_p1_enable;
  logic [7:0]       psum_p1_address;
  logic [31:0]      psum_p1_rdata;

  // read ports that no unit reads
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0][31:0] bank_p1_rdata;
  logic [31:0]      delay_p0_rdata;
  logic [31:0]      tx_p0_rdata;
  logic [31:0]      psum_p0_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  tfm_regs u_regs (
    .clk             (fabric_clk),
    .rst_n           (fabric_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hready          (hready),
    .htrans          (htrans),
    .hburst          (hburst),
    .hprot           (hprot),
    .hmastlock       (hmastlock),
    .hwdata          (hwdata),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .config_fabric   (config_fabric),
    .run_req         (run_req),
    .run_ack_seen    (run_ack_seen),
    .run_fin_seen    (run_fin_seen),
    .core_reset_seen (core_reset_seen),
    .oow_count       (oow_count),
    .gather_errors   (gather_errors)
  );

  tfm_cdc u_cdc (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .run_req         (run_req),
    .run_ack_seen    (run_ack_seen),
    .run_fin_seen    (run_fin_seen),
    .core_reset_seen (core_reset_seen),
    .config_fabric   (config_fabric),
    .run_req_seen    (run_req_seen),
    .run_ack         (run_ack),
    .run_fin         (run_fin),
    .config_take     (config_take),
    .config_core     (config_core)
  );

  tfm_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  tfm_sequencer #(
    .SOLVER_LANES (SOLVER_LANES)
  ) u_sequencer (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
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

  // solver
  tfm_ray_issue #(
    .LANES (SOLVER_LANES)
  ) u_ray_issue (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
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

  for (genvar lane = 0; lane < SOLVER_LANES; lane++) begin : g_lane
    tfm_solver_lane u_lane (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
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
    .LANES (SOLVER_LANES)
  ) u_time_writer (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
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

  // gathers and accumulation
  tfm_gather_load u_gather_load (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .gather_tvalid   (gather_tvalid),
    .gather_tready   (gather_tready),
    .gather_tdata    (gather_tdata),
    .gather_tlast    (gather_tlast),
    .gather_tuser    (gather_tuser),
    .load_start      (load_start),
    .volume_sync     (volume_sync),
    .load_abort      (load_abort),
    .load_done       (load_done),
    .load_idle       (load_idle),
    .gather_error    (gather_error),
    .bank_we         (bank_we),
    .bank_address    (bank_address),
    .bank_sample_valid (bank_sample_valid),
    .bank_sample     (bank_sample)
  );

  tfm_delay_fetch u_delay_fetch (
    .core_clk         (core_clk),
    .core_rst_sync_n  (core_rst_sync_n),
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

  tfm_accum_lane u_accum_0 (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .bank_we         (bank_we),
    .bank_address    (bank_address),
    .bank_sample_valid (bank_sample_valid),
    .bank_sample     (bank_sample[0]),
    .lane_valid      (lane_valid),
    .lane_address    (lane_address[0]),
    .lane_fraction   (lane_fraction[0]),
    .lane_inside     (lane_inside[0]),
    .sample_valid    (sample_valid[0]),
    .sample          (sample[0]),
    .bank_p0_enable  (bank_p0_enable[0]),
    .bank_p0_write   (bank_p0_write[0]),
    .bank_p0_mask    (bank_p0_mask[0]),
    .bank_p0_address (bank_p0_address[0]),
    .bank_p0_wdata   (bank_p0_wdata[0]),
    .bank_p0_rdata   (bank_p0_rdata[0])
  );

  tfm_accum_lane u_accum_1 (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .bank_we         (bank_we),
    .bank_address    (bank_address),
    .bank_sample_valid (bank_sample_valid),
    .bank_sample     (bank_sample[1]),
    .lane_valid      (lane_valid),
    .lane_address    (lane_address[1]),
    .lane_fraction   (lane_fraction[1]),
    .lane_inside     (lane_inside[1]),
    .sample_valid    (sample_valid[1]),
    .sample          (sample[1]),
    .bank_p0_enable  (bank_p0_enable[1]),
    .bank_p0_write   (bank_p0_write[1]),
    .bank_p0_mask    (bank_p0_mask[1]),
    .bank_p0_address (bank_p0_address[1]),
    .bank_p0_wdata   (bank_p0_wdata[1]),
    .bank_p0_rdata   (bank_p0_rdata[1])
  );

  tfm_accum_lane u_accum_2 (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .bank_we         (bank_we),
    .bank_address    (bank_address),
    .bank_sample_valid (bank_sample_valid),
    .bank_sample     (bank_sample[2]),
    .lane_valid      (lane_valid),
    .lane_address    (lane_address[2]),
    .lane_fraction   (lane_fraction[2]),
    .lane_inside     (lane_inside[2]),
    .sample_valid    (sample_valid[2]),
    .sample          (sample[2]),
    .bank_p0_enable  (bank_p0_enable[2]),
    .bank_p0_write   (bank_p0_write[2]),
    .bank_p0_mask    (bank_p0_mask[2]),
    .bank_p0_address (bank_p0_address[2]),
    .bank_p0_wdata   (bank_p0_wdata[2]),
    .bank_p0_rdata   (bank_p0_rdata[2])
  );

  tfm_accum_lane u_accum_3 (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .bank_we         (bank_we),
    .bank_address    (bank_address),
    .bank_sample_valid (bank_sample_valid),
    .bank_sample     (bank_sample[3]),
    .lane_valid      (lane_valid),
    .lane_address    (lane_address[3]),
    .lane_fraction   (lane_fraction[3]),
    .lane_inside     (lane_inside[3]),
    .sample_valid    (sample_valid[3]),
    .sample          (sample[3]),
    .bank_p0_enable  (bank_p0_enable[3]),
    .bank_p0_write   (bank_p0_write[3]),
    .bank_p0_mask    (bank_p0_mask[3]),
    .bank_p0_address (bank_p0_address[3]),
    .bank_p0_wdata   (bank_p0_wdata[3]),
    .bank_p0_rdata   (bank_p0_rdata[3])
  );

  tfm_accum_lane u_accum_4 (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .bank_we         (bank_we),
    .bank_address    (bank_address),
    .bank_sample_valid (bank_sample_valid),
    .bank_sample     (bank_sample[4]),
    .lane_valid      (lane_valid),
    .lane_address    (lane_address[4]),
    .lane_fraction   (lane_fraction[4]),
    .lane_inside     (lane_inside[4]),
    .sample_valid    (sample_valid[4]),
    .sample          (sample[4]),
    .bank_p0_enable  (bank_p0_enable[4]),
    .bank_p0_write   (bank_p0_write[4]),
    .bank_p0_mask    (bank_p0_mask[4]),
    .bank_p0_address (bank_p0_address[4]),
    .bank_p0_wdata   (bank_p0_wdata[4]),
    .bank_p0_rdata   (bank_p0_rdata[4])
  );

  tfm_accum_lane u_accum_5 (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .bank_we         (bank_we),
    .bank_address    (bank_address),
    .bank_sample_valid (bank_sample_valid),
    .bank_sample     (bank_sample[5]),
    .lane_valid      (lane_valid),
    .lane_address    (lane_address[5]),
    .lane_fraction   (lane_fraction[5]),
    .lane_inside     (lane_inside[5]),
    .sample_valid    (sample_valid[5]),
    .sample          (sample[5]),
    .bank_p0_enable  (bank_p0_enable[5]),
    .bank_p0_write   (bank_p0_write[5]),
    .bank_p0_mask    (bank_p0_mask[5]),
    .bank_p0_address (bank_p0_address[5]),
    .bank_p0_wdata   (bank_p0_wdata[5]),
    .bank_p0_rdata   (bank_p0_rdata[5])
  );

  tfm_adder_tree u_adder_tree (
    .core_clk           (core_clk),
    .core_rst_sync_n    (core_rst_sync_n),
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

  tfm_voxel_drain u_voxel_drain (
    .core_clk           (core_clk),
    .core_rst_sync_n    (core_rst_sync_n),
    .drain_start        (drain_start),
    .drain_half         (drain_half),
    .drain_done         (drain_done),
    .drain_idle         (drain_idle),
    .drain_read_valid   (drain_read_valid),
    .drain_read_ready   (drain_read_ready),
    .drain_read_address (drain_read_address),
    .drain_data_valid   (drain_data_valid),
    .drain_data         (drain_data),
    .voxel_tvalid       (voxel_tvalid),
    .voxel_tready       (voxel_tready),
    .voxel_tdata        (voxel_tdata),
    .voxel_tlast        (voxel_tlast)
  );

  // memories, gather banks with port 1 unused

  tfm_sram_512x32 u_bank_0 (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .p0_enable  (bank_p0_enable[0]),
    .p0_write   (bank_p0_write[0]),
    .p0_mask    (bank_p0_mask[0]),
    .p0_address (bank_p0_address[0]),
    .p0_wdata   (bank_p0_wdata[0]),
    .p0_rdata   (bank_p0_rdata[0]),
    .p1_enable  (1'b0),
    .p1_address (9'd0),
    .p1_rdata   (bank_p1_rdata[0])
  );

  tfm_sram_512x32 u_bank_1 (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .p0_enable  (bank_p0_enable[1]),
    .p0_write   (bank_p0_write[1]),
    .p0_mask    (bank_p0_mask[1]),
    .p0_address (bank_p0_address[1]),
    .p0_wdata   (bank_p0_wdata[1]),
    .p0_rdata   (bank_p0_rdata[1]),
    .p1_enable  (1'b0),
    .p1_address (9'd0),
    .p1_rdata   (bank_p1_rdata[1])
  );

  tfm_sram_512x32 u_bank_2 (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .p0_enable  (bank_p0_enable[2]),
    .p0_write   (bank_p0_write[2]),
    .p0_mask    (bank_p0_mask[2]),
    .p0_address (bank_p0_address[2]),
    .p0_wdata   (bank_p0_wdata[2]),
    .p0_rdata   (bank_p0_rdata[2]),
    .p1_enable  (1'b0),
    .p1_address (9'd0),
    .p1_rdata   (bank_p1_rdata[2])
  );

  tfm_sram_512x32 u_bank_3 (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .p0_enable  (bank_p0_enable[3]),
    .p0_write   (bank_p0_write[3]),
    .p0_mask    (bank_p0_mask[3]),
    .p0_address (bank_p0_address[3]),
    .p0_wdata   (bank_p0_wdata[3]),
    .p0_rdata   (bank_p0_rdata[3]),
    .p1_enable  (1'b0),
    .p1_address (9'd0),
    .p1_rdata   (bank_p1_rdata[3])
  );

  tfm_sram_512x32 u_bank_4 (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .p0_enable  (bank_p0_enable[4]),
    .p0_write   (bank_p0_write[4]),
    .p0_mask    (bank_p0_mask[4]),
    .p0_address (bank_p0_address[4]),
    .p0_wdata   (bank_p0_wdata[4]),
    .p0_rdata   (bank_p0_rdata[4]),
    .p1_enable  (1'b0),
    .p1_address (9'd0),
    .p1_rdata   (bank_p1_rdata[4])
  );

  tfm_sram_512x32 u_bank_5 (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .p0_enable  (bank_p0_enable[5]),
    .p0_write   (bank_p0_write[5]),
    .p0_mask    (bank_p0_mask[5]),
    .p0_address (bank_p0_address[5]),
    .p0_wdata   (bank_p0_wdata[5]),
    .p0_rdata   (bank_p0_rdata[5]),
    .p1_enable  (1'b0),
    .p1_address (9'd0),
    .p1_rdata   (bank_p1_rdata[5])
  );

  tfm_sram_512x32 u_delay_table (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .p0_enable  (delay_p0_enable),
    .p0_write   (delay_p0_write),
    .p0_mask    (delay_p0_mask),
    .p0_address (delay_p0_address),
    .p0_wdata   (delay_p0_wdata),
    .p0_rdata   (delay_p0_rdata),
    .p1_enable  (delay_p1_enable),
    .p1_address (delay_p1_address),
    .p1_rdata   (delay_p1_rdata)
  );

  tfm_sram_256x32 u_tx_table (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .p0_enable  (tx_p0_enable),
    .p0_write   (tx_p0_write),
    .p0_mask    (tx_p0_mask),
    .p0_address (tx_p0_address),
    .p0_wdata   (tx_p0_wdata),
    .p0_rdata   (tx_p0_rdata),
    .p1_enable  (tx_p1_enable),
    .p1_address (tx_p1_address),
    .p1_rdata   (tx_p1_rdata)
  );

  tfm_sram_256x32 u_psum (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .p0_enable  (psum_p0_enable),
    .p0_write   (psum_p0_write),
    .p0_mask    (psum_p0_mask),
    .p0_address (psum_p0_address),
    .p0_wdata   (psum_p0_wdata),
    .p0_rdata   (psum_p0_rdata),
    .p1_enable  (psum_p1_enable),
    .p1_address (psum_p1_address),
    .p1_rdata   (psum_p1_rdata)
  );

`ifndef SYNTHESIS
  // bank hand-over checks. the parities name the gather of the latest load
  // and of the latest accumulation, so a lane request never meets a write of
  // its own gather that is still to come, and a write never meets a lane
  // request of the gather before that is still to come
  logic check_load_parity;
  logic check_acc_parity;
  logic check_writes_due;
  logic check_reads_due;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      check_load_parity <= 1'b0;
      check_acc_parity <= 1'b0;
      check_writes_due <= 1'b0;
      check_reads_due <= 1'b0;
    end else begin
      if (config_take) begin
        check_load_parity <= 1'b0;
        check_acc_parity <= 1'b0;
      end else begin
        check_load_parity <= check_load_parity ^ load_start;
        check_acc_parity <= check_acc_parity ^ acc_start;
      end

      if (load_start) begin
        check_writes_due <= 1'b1;
      end else if (load_done || load_abort) begin
        check_writes_due <= 1'b0;
      end

      if (acc_start) begin
        check_reads_due <= 1'b1;
      end else if (lane_valid && lane_last) begin
        check_reads_due <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      assert (!(bank_we && lane_valid));
      assert (!(lane_valid && check_writes_due && check_load_parity == check_acc_parity));
      assert (!(bank_we && check_reads_due && check_load_parity != check_acc_parity));
    end
  end
`endif

endmodule
