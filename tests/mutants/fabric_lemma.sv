module fabric_lemma
  import tfm_pkg::*;
(
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        fabric_clk,
  input logic        fabric_rst_n,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic        hready,
  input logic [1:0]  htrans,
  input logic [2:0]  hburst,
  input logic [3:0]  hprot,
  input logic        hmastlock,
  input logic [31:0] hwdata,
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

  // fabric rising edges that each reset must span
  localparam int FABRIC_RESET_EDGES = 3;
  localparam int CORE_RESET_EDGES = 4;

  // run states
  localparam logic [2:0] FABRIC_WAIT_IDLE = 3'd0;
  localparam logic [2:0] FABRIC_IDLE = 3'd1;
  localparam logic [2:0] FABRIC_REQ = 3'd2;
  localparam logic [2:0] FABRIC_RUN = 3'd3;
  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_ABORTING = 2'd2;

  logic        core_rst_sync_n;
  logic        core_reset_tree_n;
  logic        hreadyout;
  logic        run_req;
  logic        run_ack_seen;
  logic        run_fin_seen;
  logic        core_reset_seen;
  tfm_config_t config_fabric;
  logic        run_req_seen;
  logic        run_ack;
  logic        run_fin;
  logic        config_take;
  tfm_config_t config_original;
  tfm_config_t config_mutant;
  logic [31:0] oow_count;
  logic [15:0] gather_errors;

  tfm_regs regs (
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
    .hrdata          (),
    .hreadyout       (hreadyout),
    .hresp           (),
    .irq             (),
    .config_fabric   (config_fabric),
    .run_req         (run_req),
    .run_ack_seen    (run_ack_seen),
    .run_fin_seen    (run_fin_seen),
    .core_reset_seen (core_reset_seen),
    .oow_count       (oow_count),
    .gather_errors   (gather_errors)
  );

  tfm_reset_sync core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (core_rst_sync_n)
  );

  tfm_cdc original (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .core_clk        (core_clk),
    .core_rst_sync_n (core_reset_tree_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .run_req         (run_req),
    .run_ack_seen    (run_ack_seen),
    .run_fin_seen    (run_fin_seen),
    .core_reset_seen (core_reset_seen),
    .config_fabric   (config_fabric),
    .run_req_seen    (run_req_seen),
    .run_ack         (run_ack),
    .run_fin         (run_fin),
    .config_take     (config_take),
    .config_core     (config_original)
  );

  tfm_cdc_mutant mutant (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .core_clk        (core_clk),
    .core_rst_sync_n (core_reset_tree_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .run_req         (run_req),
    .run_ack_seen    (),
    .run_fin_seen    (),
    .core_reset_seen (),
    .config_fabric   (config_fabric),
    .run_req_seen    (),
    .run_ack         (run_ack),
    .run_fin         (run_fin),
    .config_take     (config_take),
    .config_core     (config_mutant)
  );

  tfm_sequencer #(
    .SOLVER_LANES (3)
  ) sequencer (
    .clk              (core_clk),
    .rst_n            (core_reset_tree_n),
    .config_core      (config_original),
    .run_req_seen     (run_req_seen),
    .run_ack          (run_ack),
    .run_fin          (run_fin),
    .config_take      (config_take),
    .solver_clear     (),
    .oow_count        (oow_count),
    .gather_errors    (gather_errors),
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

  // values of the step before
  logic       first;
  logic       core_clock_before;
  logic       fabric_clock_before;
  logic       fabric_reset_before;
  logic       core_port_reset_before;
  logic       sync_before;
  logic       take_before;
  logic       ahead_before;
  logic [3:0] fabric_length_before;
  logic [3:0] core_length_before;
  logic       request_before;
  logic [1:0] quiet_before;
  logic [3:0] sampled_before;
  logic [328:0] spare;
  logic       fabric_ahead;
  logic [3:0] fabric_reset_length;
  logic [3:0] core_reset_length;
  logic [3:0] core_reset_sampled;
  logic [1:0] quiet_count;

  step_delay delay (
    .d ({1'b0, core_clk, fabric_clk, !fabric_rst_n, !core_rst_n, core_rst_sync_n, config_take,
         fabric_ahead, fabric_reset_length, core_reset_length, run_req, quiet_count,
         core_reset_sampled, 329'd0}),
    .q ({first, core_clock_before, fabric_clock_before, fabric_reset_before, core_port_reset_before,
         sync_before, take_before, ahead_before, fabric_length_before, core_length_before,
         request_before, quiet_before, sampled_before, spare})
  );

  logic [5:0]  fabric_spare;
  tfm_config_t fabric_before;

  step_delay fabric_delay (
    .d ({6'd0, config_fabric}),
    .q ({fabric_spare, fabric_before})
  );

  // edges
  logic core_rising;
  logic fabric_rising;

  assign core_rising = !first && core_clk && !core_clock_before;
  assign fabric_rising = !first && fabric_clk && !fabric_clock_before;

  // the synchronizer's release reaches the core's flops after the edge that
  // makes it, so they first sample at the edge after
  assign core_reset_tree_n = core_rst_sync_n && sync_before;

  // set by a fabric edge and cleared by the next core edge
  assign fabric_ahead = !first && (fabric_rising || (ahead_before && !core_rising));

  // fabric edges over each reset
  assign fabric_reset_length = first || fabric_rst_n ? 4'd0
                               : fabric_length_before + {3'd0, fabric_rising && fabric_reset_before
                                                         && fabric_length_before != 4'd15};
  assign core_reset_length = first || core_rst_n ? 4'd0
                             : core_length_before + {3'd0, fabric_rising && core_port_reset_before
                                                     && core_length_before != 4'd15};

  // fabric edges that have sampled the core reset low, with the fabric out of
  // reset
  assign core_reset_sampled = first || core_rst_n || !fabric_rst_n ? 4'd0
                              : sampled_before + {3'd0, fabric_rising && core_port_reset_before
                                                  && !fabric_reset_before && sampled_before != 4'd15};

  // core edges that have sampled run_req low since it last was high
  assign quiet_count = first || run_req ? 2'd0
                       : quiet_before + {1'b0, core_rising && !request_before && quiet_before != 2'd3};

  // slave of the data phase
  logic data_selected;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      data_selected <= 1'b0;
    end else if (hready) begin
      data_selected <= hsel;
    end
  end

  // environment
  always_comb begin
    if (first) begin
      assume (!fabric_rst_n && !core_rst_n);
    end else begin
      // at least one core edge between two fabric edges
      if (fabric_rising && ahead_before) begin
        assume (core_rising);
      end

      // fabric reset released between fabric edges
      if (fabric_rst_n && fabric_reset_before) begin
        assume (!fabric_rising && fabric_length_before >= FABRIC_RESET_EDGES);
      end
      if (core_rst_n && core_port_reset_before) begin
        assume (core_length_before >= CORE_RESET_EDGES);
      end
    end

    // the data phase of a transfer to this slave ends when it says so
    if (data_selected) begin
      assume (hready == hreadyout);
    end
  end

  // fabric and core state
  logic locked;
  logic request_next;
  logic configuration_pending;
  logic take_late;
  logic request_first;
  logic acknowledge_first;
  logic core_out_first;

  assign locked = regs.state == FABRIC_REQ || regs.state == FABRIC_RUN;
  assign request_next = regs.state_next == FABRIC_REQ || regs.state_next == FABRIC_RUN;
  assign configuration_pending = regs.write_pending
                                 && ((regs.write_word >= 10'h010 && regs.write_word <= 10'h01C)
                                     || (regs.write_word >= 10'h020 && regs.write_word <= 10'h027));
  assign take_late = config_take && !core_clk && core_reset_tree_n;
  assign request_first = original.u_run_req_sync.stage_1;
  assign acknowledge_first = original.u_run_ack_sync.stage_1;
  assign core_out_first = original.u_core_reset_sync.stage_1;

  always_comb begin
    if (!first) begin
      // the two copies
      if (core_rising && take_before) begin
        copies_equal: assert (config_mutant == config_original || !request_first);
      end
      if (take_late && config_fabric != fabric_before) begin
        configuration_held: assert (!fabric_rst_n);
      end
      if (core_rising && take_before) begin
        written_take: cover (config_original != '0 && config_mutant == config_original && request_first);
        reset_take: cover (config_mutant != config_original);
      end

      // register file
      valid_state: assert (regs.state <= 3'd5);
      request_state: assert (run_req == locked);
      control_wait: assert (!regs.control_wait || (data_selected && !hreadyout));
      configuration_write: assert (!configuration_pending || (!locked && !regs.start_request));
      if (take_late && config_mutant != config_fabric) begin
        request_low: assert (!run_req && (fabric_ahead || !request_next));
      end

      // run_req and its synchronizer
      acknowledge_state: assert (run_ack == (sequencer.state != CORE_IDLE));
      first_stage: assert (!request_first || run_req || quiet_count == 2'd0);
      second_stage: assert (!run_req_seen || run_req || quiet_count <= 2'd1);
      if (run_req_seen && !request_first) begin
        falling_quiet: assert (!run_req && quiet_count != 2'd0);
      end
      if (sequencer.state != CORE_IDLE) begin
        busy_second: assert (run_req_seen || (!run_req && quiet_count >= 2'd2));
      end
      if (sequencer.state == CORE_ABORTING) begin
        aborting_quiet: assert (!run_req && quiet_count >= 2'd2);
      end
      take_quiet: assert (!config_take || run_req || quiet_count <= 2'd2);
      if (fabric_rst_n && !run_req && sequencer.state == CORE_IDLE) begin
        idle_stages: assert (!request_first && !run_req_seen);
      end

      // the take
      if (config_take && core_reset_tree_n && fabric_rst_n) begin
        take_request: assert (regs.state == FABRIC_REQ || (regs.state == FABRIC_WAIT_IDLE && fabric_ahead));
        if (regs.state == FABRIC_REQ) begin
          take_acknowledge: assert (!run_ack_seen && (!acknowledge_first || fabric_ahead));
        end
      end

      // run_ack and its synchronizer
      if (fabric_rst_n) begin
        acknowledge_reset_first: assert (core_out_first || !acknowledge_first);
        acknowledge_reset_second: assert (!core_reset_seen || !run_ack_seen);
      end
      if (fabric_rst_n && !run_req) begin
        acknowledge_falling: assert (run_ack_seen || !acknowledge_first);
        if (run_ack) begin
          acknowledge_seen: assert (acknowledge_first);
        end
      end
      if (fabric_rst_n && regs.state == FABRIC_IDLE) begin
        idle_clear: assert (sequencer.state == CORE_IDLE && !request_first && !run_req_seen
                            && !config_take && !acknowledge_first && !run_ack_seen);
      end
      if (fabric_rst_n && regs.state == FABRIC_REQ) begin
        request_acknowledge: assert (!run_ack_seen || acknowledge_first || !core_rst_n);
        if (sequencer.state == CORE_IDLE) begin
          request_fresh: assert ((!acknowledge_first && !run_ack_seen) || !core_rst_n);
        end
      end
      if (fabric_rst_n && regs.state == FABRIC_RUN) begin
        run_taken: assert (sequencer.state != CORE_IDLE || !core_rst_n);
        if (sequencer.state != CORE_IDLE) begin
          run_acknowledged: assert (acknowledge_first && run_ack_seen);
        end
      end

      // fabric reset
      if (!fabric_rst_n && fabric_reset_length != 4'd0) begin
        reset_quiet: assert ({2'd0, quiet_count}
                             >= (fabric_reset_length > 4'd3 ? 4'd3 : fabric_reset_length) - {3'd0, fabric_ahead});
      end

      // core reset
      reset_stages: assert (core_reset.stage_1 || !core_reset.stage_2);
      reset_counts: assert (core_reset_sampled <= core_reset_length);
      if (fabric_rst_n && !core_rst_n) begin
        reset_first: assert (core_reset_sampled == 4'd0 || !core_out_first);
        reset_second: assert (core_reset_sampled <= 4'd1 || core_reset_seen);
        if (core_reset_sampled < core_reset_length && core_reset_sampled <= 4'd1) begin
          reset_partial: assert (run_ack_seen && regs.state == FABRIC_WAIT_IDLE
                                 && (core_reset_sampled != 4'd0 || acknowledge_first));
        end
        if (locked) begin
          reset_locked: assert (core_reset_sampled == core_reset_length && core_reset_length <= 4'd3);
        end
        if (regs.start_request) begin
          reset_start: assert (core_reset_sampled == core_reset_length && core_reset_sampled <= 4'd2);
        end
      end
      if (fabric_rst_n && ((core_rst_n && !core_out_first) || (core_out_first && core_reset_seen))) begin
        reset_release: assert (!locked && !regs.start_request);
      end
      if (fabric_rst_n && core_rst_n && !core_out_first && !core_reset_seen) begin
        reset_short: assert (run_ack_seen && regs.state == FABRIC_WAIT_IDLE);
      end
    end
  end

endmodule
