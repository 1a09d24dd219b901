module config_lemma
  import tfm_pkg::*;
#(
  // the facts of mutant 15's copy, taken at the falling edge
  parameter bit FALLING = 1'b0
) (
  input logic        core_clk,
  input logic        core_rst_sync_n,
  input logic        core_rst_n,
  input logic        fabric_clk,
  input logic        fabric_rst_n,
  input logic        run_req,
  input tfm_config_t config_fabric,
  input logic        load_done,
  input logic        load_idle,
  input logic        gather_error,
  input logic        fetch_ending,
  input logic [2:0]  oow_increment,
  input logic        acc_done,
  input logic        drain_done,
  input logic        drain_idle,
  input logic [1:0]  delay_half_ready,
  input logic [1:0]  tx_half_ready,
  input logic [2:0]  lane_busy,
  input logic        issue_busy,
  input logic        writer_busy,
  input logic        job_ready
);

  logic        run_req_seen;
  logic        run_ack;
  logic        run_fin;
  logic        config_take;
  tfm_config_t config_core;

  tfm_cdc cdc (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .run_req         (run_req),
    .run_ack_seen    (),
    .run_fin_seen    (),
    .core_reset_seen (),
    .config_fabric   (config_fabric),
    .run_req_seen    (run_req_seen),
    .run_ack         (run_ack),
    .run_fin         (run_fin),
    .config_take     (config_take),
    .config_core     (config_core)
  );

  tfm_sequencer #(
    .SOLVER_LANES (3)
  ) sequencer (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .config_core      (config_core),
    .run_req_seen     (run_req_seen),
    .run_ack          (run_ack),
    .run_fin          (run_fin),
    .config_take      (config_take),
    .solver_clear     (),
    .oow_count        (),
    .gather_errors    (),
    .job_valid        (),
    .job_ready        (job_ready),
    .job_receive      (),
    .job_half         (),
    .job_group        (),
    .job_tile_x       (),
    .job_tile_y       (),
    .job_tile_z       (),
    .lane_busy        (lane_busy),
    .issue_busy       (issue_busy),
    .writer_busy      (writer_busy),
    .delay_half_ready (delay_half_ready),
    .tx_half_ready    (tx_half_ready),
    .load_start       (),
    .volume_sync      (),
    .load_done        (load_done),
    .load_idle        (load_idle),
    .load_abort       (),
    .gather_error     (gather_error),
    .acc_start        (),
    .acc_transmit     (),
    .acc_delay_half   (),
    .acc_tx_half      (),
    .acc_psum_half    (),
    .acc_first        (),
    .acc_bank_ready   (),
    .fetch_ending     (fetch_ending),
    .oow_increment    (oow_increment),
    .acc_done         (acc_done),
    .drain_start      (),
    .drain_half       (),
    .drain_done       (drain_done),
    .drain_idle       (drain_idle)
  );

  // the values of the step before, one step of the proof being any change of
  // an input
  logic        first;
  logic [1:0]  spare;
  logic        clock_before;
  logic        take_before;
  logic        reset_before;
  tfm_config_t config_before;
  logic [5:0]  fabric_spare;
  tfm_config_t fabric_before;
  logic        enable;
  logic        falling;
  logic        rising;

  step_delay delay (
    .d ({1'b0, 2'b00, core_clk, config_take, !core_rst_sync_n, config_core}),
    .q ({first, spare, clock_before, take_before, reset_before, config_before})
  );

  step_delay fabric_delay (
    .d ({6'd0, config_fabric}),
    .q ({fabric_spare, fabric_before})
  );

  assign enable = cdc.u_config_gate.u_cell.enable;
  assign falling = !core_clk && clock_before;
  assign rising = core_clk && !clock_before;

  always_comb begin
    if (first) begin
      assume (!core_rst_sync_n);
    end else begin
      // with the gate's clock inverted the copy is taken at the falling edge,
      // from the configuration of the step before that edge
      if (config_core != config_before) begin
        if (FALLING) begin
          copy_changes: assert ((falling && take_before && config_core == fabric_before)
                                || !core_rst_sync_n || reset_before);
        end else begin
          copy_rises: assert ((rising && take_before) || !core_rst_sync_n || reset_before);
        end
      end

      // the take is a register on core_clk, and the gate's latch is open
      // while the clock is low
      if (!rising && core_rst_sync_n && !reset_before) begin
        take_changes: assert (config_take == take_before);
      end
      if (!FALLING && !core_clk) begin
        assert (enable == config_take);
      end
    end
  end

endmodule
