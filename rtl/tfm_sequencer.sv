module tfm_sequencer
  import tfm_pkg::*;
#(
  parameter int SOLVER_LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  // only the volume fields are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  tfm_config_t             config_core,
  /* verilator lint_on UNUSEDSIGNAL */

  // run handshake
  input  logic                    run_req_seen,
  output logic                    run_ack,
  output logic                    run_fin,
  output logic                    config_take,
  output logic                    solver_clear,
  output logic [31:0]             oow_count,
  output logic [15:0]             gather_errors,

  // solver jobs
  output logic                    job_valid,
  input  logic                    job_ready,
  output logic                    job_receive,
  output logic                    job_half,
  output logic [2:0]              job_group,
  output logic [15:0]             job_tile_x,
  output logic [15:0]             job_tile_y,
  output logic [15:0]             job_tile_z,
  input  logic [SOLVER_LANES-1:0] lane_busy,
  input  logic                    issue_busy,
  input  logic                    writer_busy,
  input  logic [1:0]              delay_half_ready,
  input  logic [1:0]              tx_half_ready,

  // gather loading
  output logic                    load_start,
  output logic                    volume_sync,
  input  logic                    load_done,
  input  logic                    load_idle,
  output logic                    load_abort,
  input  logic                    gather_error,

  // accumulation
  output logic                    acc_start,
  output logic [1:0]              acc_transmit,
  output logic                    acc_delay_half,
  output logic                    acc_tx_half,
  output logic                    acc_psum_half,
  output logic                    acc_first,
  output logic                    acc_bank_ready,
  input  logic                    fetch_ending,
  input  logic [2:0]              oow_increment,
  input  logic                    acc_done,

  // voxel drain
  output logic                    drain_start,
  output logic                    drain_half,
  input  logic                    drain_done,
  input  logic                    drain_idle
);

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    RUN      = 2'd1,
    ABORTING = 2'd2,
    FIN      = 2'd3
  } core_state_t;

  core_state_t state;
  logic        initialize;
  logic        proceed;

  // new work is started only in RUN with the request still up, so nothing
  // starts in the cycle that enters ABORTING
  assign proceed = state == RUN && run_req_seen;

  // table halves
  logic [1:0] tx_free;
  logic [1:0] tx_ready;
  logic [1:0] delay_free;
  logic [1:0] delay_ready;
  logic [1:0] psum_full;
  logic [1:0] tx_available;
  logic [1:0] delay_available;
  logic [1:0] tx_present;
  logic [1:0] delay_present;

  // solver job order
  logic        jobs_pending;
  logic        job_take;
  logic        solver_parity;
  logic [7:0]  solver_x;
  logic [7:0]  solver_y;
  logic [7:0]  solver_z;
  logic        solver_last_x;
  logic        solver_last_y;
  logic        solver_last_z;
  logic [15:0] tile_step_x;
  logic [15:0] tile_step_y;
  logic [15:0] tile_step_z;

  // the job on offer is withdrawn when the run is aborted
  assign job_valid = proceed && jobs_pending && (job_receive ? delay_available[job_half] : tx_available[job_half]);
  assign job_take = job_valid && job_ready;

  assign solver_last_x = solver_x == config_core.tiles_x_m1;
  assign solver_last_y = solver_y == config_core.tiles_y_m1;
  assign solver_last_z = solver_z == config_core.tiles_z_m1;

  assign tile_step_x = {config_core.voxel_step_x[13:0], 2'b00};
  assign tile_step_y = {config_core.voxel_step_y[13:0], 2'b00};
  assign tile_step_z = {config_core.voxel_step_z[13:0], 2'b00};

  // gather order
  logic        gather_loading;
  logic        gather_waiting;
  logic        gather_accumulating;
  logic [2:0]  acc_group;
  logic        acc_parity;
  logic [7:0]  acc_x;
  logic [7:0]  acc_y;
  logic [7:0]  acc_z;
  logic        acc_last_tile;
  logic        acc_ok;
  logic        acc_finish;
  logic        group_end;
  logic        tile_end;
  logic        volume_accumulated;

  assign acc_delay_half = acc_group[0];
  assign acc_tx_half = acc_parity;
  assign acc_psum_half = acc_parity;
  assign acc_first = acc_group == 3'd0 && acc_transmit == 2'd0;

  assign acc_last_tile = acc_x == config_core.tiles_x_m1
                         && acc_y == config_core.tiles_y_m1
                         && acc_z == config_core.tiles_z_m1;

  // an accumulation may start while its gather is still loading, and the
  // delay fetch holds the first lane request until the banks are ready
  assign acc_ok = proceed && gather_waiting && !gather_accumulating
                  && delay_present[acc_group[0]]
                  && tx_present[acc_parity]
                  && (!acc_first || !psum_full[acc_parity]);

  assign acc_finish = acc_done && gather_accumulating;
  assign group_end = acc_finish && acc_transmit == 2'd3;
  assign tile_end = group_end && acc_group == 3'd5;

  // the next load starts two cycles before the last lane request, because
  // the loader writes nothing in the two cycles after a start
  assign acc_start = acc_ok;
  assign acc_bank_ready = !gather_loading || load_done;
  assign volume_sync = initialize && proceed;
  assign load_start = volume_sync
                      || (fetch_ending && gather_accumulating && proceed
                          && !(acc_transmit == 2'd3 && acc_group == 3'd5 && acc_last_tile));

  // a half freed or marked ready in this cycle counts at once, because
  // every cycle lost at a hand-over lengthens the tile period
  assign delay_available = delay_free | ({1'b0, group_end} << acc_group[0]);
  assign tx_available = tx_free | ({1'b0, tile_end} << acc_parity);
  assign delay_present = delay_ready | delay_half_ready;
  assign tx_present = tx_ready | tx_half_ready;

  // drain order
  logic drain_busy;
  logic drain_ok;
  logic drain_finish;

  assign drain_ok = proceed && psum_full[drain_half] && !drain_busy && drain_idle;
  assign drain_finish = drain_done && drain_busy;

  // abort clean point
  logic recent_start;
  logic quiet;
  logic quiet_before;
  logic volume_finished;

  assign quiet = load_idle && drain_idle && !drain_busy && !gather_accumulating
                 && !issue_busy && !(|lane_busy) && !writer_busy && !recent_start;

  assign volume_finished = volume_accumulated && psum_full == 2'b00 && !drain_busy && drain_idle;

  // run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      run_ack <= 1'b0;
      run_fin <= 1'b0;
      config_take <= 1'b0;
      solver_clear <= 1'b0;
      initialize <= 1'b0;
      load_abort <= 1'b0;
    end else begin
      config_take <= 1'b0;
      solver_clear <= 1'b0;
      initialize <= config_take;
      case (state)
        IDLE: begin
          if (run_req_seen) begin
            state <= RUN;
            run_ack <= 1'b1;
            config_take <= 1'b1;
            solver_clear <= 1'b1;
          end
        end
        RUN: begin
          // the ray issue has no abort of its own, so the clear drops the
          // job it is issuing and the lanes only finish the rays they hold
          if (!run_req_seen) begin
            state <= ABORTING;
            load_abort <= 1'b1;
            solver_clear <= 1'b1;
          end else if (volume_finished) begin
            state <= FIN;
            run_fin <= 1'b1;
          end
        end
        ABORTING: begin
          if (quiet && quiet_before) begin
            state <= IDLE;
            run_ack <= 1'b0;
            load_abort <= 1'b0;
          end
        end
        FIN: begin
          if (!run_req_seen) begin
            state <= IDLE;
            run_ack <= 1'b0;
            run_fin <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // a unit may raise its busy flag a cycle after it takes a start, so the
  // clean point needs two quiet cycles and no start in the cycle before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_start <= 1'b0;
      quiet_before <= 1'b0;
    end else begin
      recent_start <= load_start || acc_start || drain_start || job_take;
      quiet_before <= quiet;
    end
  end

  // solver jobs, TX(n) then RX(n, 0..5)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jobs_pending <= 1'b0;
      job_receive <= 1'b0;
      job_half <= 1'b0;
      job_group <= '0;
      job_tile_x <= '0;
      job_tile_y <= '0;
      job_tile_z <= '0;
      solver_parity <= 1'b0;
      solver_x <= '0;
      solver_y <= '0;
      solver_z <= '0;
    end else if (initialize && proceed) begin
      jobs_pending <= 1'b1;
      job_receive <= 1'b0;
      job_half <= 1'b0;
      job_group <= '0;
      job_tile_x <= config_core.volume_origin_x;
      job_tile_y <= config_core.volume_origin_y;
      job_tile_z <= config_core.volume_origin_z;
      solver_parity <= 1'b0;
      solver_x <= '0;
      solver_y <= '0;
      solver_z <= '0;
    end else if (!proceed) begin
      jobs_pending <= 1'b0;
    end else if (job_take) begin
      if (!job_receive) begin
        job_receive <= 1'b1;
        job_group <= '0;
        job_half <= 1'b0;
      end else if (job_group != 3'd5) begin
        job_group <= job_group + 3'd1;
        job_half <= !job_half;
      end else begin
        job_receive <= 1'b0;
        job_group <= '0;
        job_half <= !solver_parity;
        solver_parity <= !solver_parity;
        if (solver_last_x && solver_last_y && solver_last_z) begin
          jobs_pending <= 1'b0;
        end
        if (!solver_last_x) begin
          solver_x <= solver_x + 8'd1;
          job_tile_x <= job_tile_x + tile_step_x;
        end else begin
          solver_x <= '0;
          job_tile_x <= config_core.volume_origin_x;
          if (!solver_last_y) begin
            solver_y <= solver_y + 8'd1;
            job_tile_y <= job_tile_y + tile_step_y;
          end else begin
            solver_y <= '0;
            job_tile_y <= config_core.volume_origin_y;
            solver_z <= solver_z + 8'd1;
            job_tile_z <= job_tile_z + tile_step_z;
          end
        end
      end
    end
  end

  // gathers q = 4 g + t: load, then accumulate, then the next load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_loading <= 1'b0;
      gather_waiting <= 1'b0;
      gather_accumulating <= 1'b0;
      acc_group <= '0;
      acc_transmit <= '0;
      acc_parity <= 1'b0;
      acc_x <= '0;
      acc_y <= '0;
      acc_z <= '0;
      volume_accumulated <= 1'b0;
    end else if (state == IDLE) begin
      gather_loading <= 1'b0;
      gather_waiting <= 1'b0;
      gather_accumulating <= 1'b0;
      volume_accumulated <= 1'b0;
      acc_group <= '0;
      acc_transmit <= '0;
      acc_parity <= 1'b0;
      acc_x <= '0;
      acc_y <= '0;
      acc_z <= '0;
    end else begin
      if (!proceed) begin
        gather_loading <= 1'b0;
      end else if (load_start) begin
        gather_loading <= 1'b1;
      end else if (load_done) begin
        gather_loading <= 1'b0;
      end

      if (!proceed) begin
        gather_waiting <= 1'b0;
      end else if (load_start) begin
        gather_waiting <= 1'b1;
      end else if (acc_ok) begin
        gather_waiting <= 1'b0;
      end

      if (acc_ok) begin
        gather_accumulating <= 1'b1;
      end else if (acc_finish) begin
        gather_accumulating <= 1'b0;
      end

      if (acc_finish) begin
        acc_transmit <= acc_transmit + 2'd1;
        if (group_end) begin
          acc_group <= acc_group == 3'd5 ? 3'd0 : acc_group + 3'd1;
        end
        if (tile_end) begin
          acc_parity <= !acc_parity;
          if (acc_x != config_core.tiles_x_m1) begin
            acc_x <= acc_x + 8'd1;
          end else begin
            acc_x <= '0;
            if (acc_y != config_core.tiles_y_m1) begin
              acc_y <= acc_y + 8'd1;
            end else begin
              acc_y <= '0;
              acc_z <= acc_z + 8'd1;
            end
          end
        end
        if (tile_end && acc_last_tile) begin
          volume_accumulated <= 1'b1;
        end
      end
    end
  end

  // table and partial-sum halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_free <= 2'b11;
      tx_ready <= 2'b00;
      delay_free <= 2'b11;
      delay_ready <= 2'b00;
      psum_full <= 2'b00;
    end else if (config_take) begin
      tx_free <= 2'b11;
      tx_ready <= 2'b00;
      delay_free <= 2'b11;
      delay_ready <= 2'b00;
      psum_full <= 2'b00;
    end else begin
      delay_ready <= delay_ready | delay_half_ready;
      tx_ready <= tx_ready | tx_half_ready;

      if (group_end) begin
        delay_free[acc_group[0]] <= 1'b1;
        delay_ready[acc_group[0]] <= 1'b0;
      end
      if (tile_end) begin
        tx_free[acc_parity] <= 1'b1;
        tx_ready[acc_parity] <= 1'b0;
        psum_full[acc_parity] <= 1'b1;
      end
      // a job may take a half in the cycle that frees it, so the take is
      // written last and wins
      if (job_take && job_receive) begin
        delay_free[job_half] <= 1'b0;
      end
      if (job_take && !job_receive) begin
        tx_free[job_half] <= 1'b0;
      end
      if (drain_finish) begin
        psum_full[drain_half] <= 1'b0;
      end
    end
  end

  // voxel drain, one packet a tile in tile order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_start <= 1'b0;
      drain_busy <= 1'b0;
      drain_half <= 1'b0;
    end else if (config_take) begin
      drain_start <= 1'b0;
      drain_busy <= 1'b0;
      drain_half <= 1'b0;
    end else begin
      drain_start <= drain_ok;
      if (drain_ok) begin
        drain_busy <= 1'b1;
      end else if (drain_finish) begin
        drain_busy <= 1'b0;
        drain_half <= !drain_half;
      end
    end
  end

  // run counters, zero at the take and held in FIN
  logic [32:0] oow_sum;
  logic [16:0] gather_errors_sum;

  assign oow_sum = {1'b0, oow_count} + {30'd0, oow_increment};
  assign gather_errors_sum = {1'b0, gather_errors} + {16'd0, gather_error};

  // the counters have no reset: a core reset just after run_fin rises can
  // meet a fabric that has not seen the reset yet and copies them, so they
  // keep the finished run's values until the next take
  always_ff @(posedge clk) begin
    if (config_take) begin
      oow_count <= '0;
      gather_errors <= '0;
    end else if (state == RUN) begin
      oow_count <= oow_sum[32] ? 32'hFFFF_FFFF : oow_sum[31:0];
      gather_errors <= gather_errors_sum[16] ? 16'hFFFF : gather_errors_sum[15:0];
    end
  end

  // one load and one accumulation at a time, each gather loaded before the
  // accumulation that follows it starts
  always_ff @(posedge clk) begin
    assert (!(load_start && gather_loading));
    assert (!(load_start && gather_waiting));
    assert (!(acc_start && gather_accumulating));
  end

endmodule
