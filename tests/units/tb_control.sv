`timescale 1ns/1ps

module tb_control
  import tfm_pkg::*;
#(
  parameter int SOLVER_LANES = 2
);

  localparam int TX_ISSUE_CYCLES = 256 * 14 / SOLVER_LANES;
  localparam int RX_ISSUE_CYCLES = 384 * 14 / SOLVER_LANES;
  localparam int DRAIN_CYCLES = 70;

  // unit model timing, by default the ideal load (512 cycles) and
  // accumulation (192 cycles). a table half is marked ready tail + 1 cycles
  // after its last ray is issued. an accumulation can start while its gather
  // is still loading, so that lag is hidden and the solver alone sets the
  // period at two lanes. at three lanes the loads and accumulations set it:
  // a load takes load + 1 cycles, and the next one starts six cycles before
  // acc_done, acc + 1 cycles after the load_done before it.
  int solver_tail_cycles = 1;
  int load_cycles = 511;
  int acc_cycles = 191;
  int tile_period;
  int jitter = 0;

  initial begin
    void'($value$plusargs("tail=%d", solver_tail_cycles));
    void'($value$plusargs("load=%d", load_cycles));
    void'($value$plusargs("acc=%d", acc_cycles));
    void'($value$plusargs("jitter=%d", jitter));
    tile_period = TX_ISSUE_CYCLES + 6 * RX_ISSUE_CYCLES;
    if (24 * (load_cycles + acc_cycles - 4) > tile_period) begin
      tile_period = 24 * (load_cycles + acc_cycles - 4);
    end
    void'($value$plusargs("period=%d", tile_period));
  end

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] OOW_COUNT = 12'h014;
  localparam logic [11:0] GATHER_ERRORS = 12'h018;
  localparam logic [11:0] PROBE_ORIGIN_X = 12'h040;
  localparam logic [11:0] TX_ELEMENTS = 12'h064;
  localparam logic [11:0] STEEL_SLOWNESS = 12'h070;
  localparam logic [11:0] VOLUME_ORIGIN_X = 12'h080;
  localparam logic [11:0] VOLUME_ORIGIN_Y = 12'h084;
  localparam logic [11:0] VOLUME_ORIGIN_Z = 12'h088;
  localparam logic [11:0] VOXEL_STEP_X = 12'h08C;
  localparam logic [11:0] VOXEL_STEP_Y = 12'h090;
  localparam logic [11:0] VOXEL_STEP_Z = 12'h094;
  localparam logic [11:0] TILE_COUNT = 12'h098;
  localparam logic [11:0] WINDOW_START = 12'h09C;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #6.25 core_clk = ~core_clk;
  always #10 fabric_clk = ~fabric_clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // ahb-lite bus
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  // control under test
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

  tfm_regs u_regs (
    .clk             (fabric_clk),
    .rst_n           (fabric_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hready          (hreadyout),
    .htrans          (htrans),
    .hburst          (3'd0),
    .hprot           (4'd0),
    .hmastlock       (1'b0),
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
    .config_core     (config_core)
  );

  tfm_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (core_rst_sync_n)
  );

  // sequencer and unit models
  logic        job_valid;
  logic        job_ready;
  logic        job_receive;
  logic        job_half;
  logic [2:0]  job_group;
  logic [15:0] job_tile_x;
  logic [15:0] job_tile_y;
  logic [15:0] job_tile_z;
  logic        issue_busy;
  logic        writer_busy;
  logic [1:0]  delay_half_ready;
  logic [1:0]  tx_half_ready;
  logic        load_start;
  logic        volume_sync;
  logic        load_done;
  logic        load_idle;
  logic        load_abort;
  logic        gather_error;
  logic        acc_start;
  logic [1:0]  acc_transmit;
  logic        acc_delay_half;
  logic        acc_tx_half;
  logic        acc_psum_half;
  logic        acc_first;
  logic        acc_bank_ready;
  logic        fetch_ending;
  logic [2:0]  oow_increment;
  logic        acc_done;
  logic        drain_start;
  logic        drain_half;
  logic        drain_done;
  logic        drain_idle;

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
    .lane_busy        ({SOLVER_LANES{1'b0}}),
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

  // solver model: issue time of a job at full lane rate, then a tail
  int   issue_left;
  int   tail_left;
  logic issue_receive;
  logic issue_half;
  logic tail_receive;
  logic tail_half;

  assign issue_busy = issue_left > 0;
  assign job_ready = issue_left <= 1;
  assign writer_busy = tail_left > 0;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      issue_left <= 0;
      tail_left <= 0;
      issue_receive <= 1'b0;
      issue_half <= 1'b0;
      tail_receive <= 1'b0;
      tail_half <= 1'b0;
      delay_half_ready <= 2'b00;
      tx_half_ready <= 2'b00;
    end else begin
      delay_half_ready <= 2'b00;
      tx_half_ready <= 2'b00;
      if (issue_left > 0) begin
        issue_left <= issue_left - 1;
      end
      if (tail_left > 0) begin
        tail_left <= tail_left - 1;
      end
      if (tail_left == 1) begin
        if (tail_receive) begin
          delay_half_ready[tail_half] <= 1'b1;
        end else begin
          tx_half_ready[tail_half] <= 1'b1;
        end
      end
      if (job_valid && job_ready) begin
        issue_left <= job_receive ? RX_ISSUE_CYCLES : TX_ISSUE_CYCLES;
      end
      if (issue_left == 1) begin
        tail_left <= solver_tail_cycles + $urandom_range(0, jitter);
        tail_receive <= issue_receive;
        tail_half <= issue_half;
      end
      if (job_valid && job_ready) begin
        issue_receive <= job_receive;
        issue_half <= job_half;
      end
    end
  end

  // gather loader model
  int   load_left;
  logic load_discard;

  assign load_idle = load_left == 0;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      load_left <= 0;
      load_done <= 1'b0;
      gather_error <= 1'b0;
      load_discard <= 1'b0;
    end else begin
      load_done <= 1'b0;
      gather_error <= 1'b0;
      if (load_start) begin
        load_left <= load_cycles + $urandom_range(0, jitter);
        load_discard <= 1'b0;
      end else if (load_abort && load_left > 40 && !load_discard) begin
        load_left <= 40;
        load_discard <= 1'b1;
      end else if (load_left > 0) begin
        load_left <= load_left - 1;
        if (load_left == 1 && !load_discard) begin
          load_done <= 1'b1;
          gather_error <= 1'b1;
        end
      end
    end
  end

  // accumulation model: one outside contribution a cycle. it waits for the
  // banks after its start, and fetch_ending comes six cycles before acc_done
  int acc_left;
  logic acc_waiting;

  assign fetch_ending = acc_left == 6;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      acc_left <= 0;
      acc_waiting <= 1'b0;
      acc_done <= 1'b0;
      oow_increment <= '0;
    end else begin
      acc_done <= 1'b0;
      oow_increment <= '0;
      if (acc_start) begin
        acc_waiting <= 1'b1;
      end else if (acc_waiting) begin
        if (acc_bank_ready) begin
          acc_waiting <= 1'b0;
          acc_left <= acc_cycles + $urandom_range(0, jitter);
          if (load_left != 0 && !load_discard && !load_abort) begin
            fail("accumulation released while its gather is loading");
          end
        end
      end else if (acc_left > 0) begin
        acc_left <= acc_left - 1;
        oow_increment <= 3'd1;
        if (acc_left == 1) begin
          acc_done <= 1'b1;
        end
      end
    end
  end

  // outside contributions given in the current run
  int oow_given;

  always @(posedge core_clk) begin
    if (config_take) begin
      oow_given = 0;
    end else if (u_sequencer.state == 2'd1) begin
      oow_given += int'(oow_increment);
    end
  end

  // drain model
  int drain_left;
  longint drain_times[$];

  assign drain_idle = drain_left == 0;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      drain_left <= 0;
      drain_done <= 1'b0;
    end else begin
      drain_done <= 1'b0;
      if (drain_start) begin
        drain_left <= DRAIN_CYCLES;
      end else if (drain_left > 0) begin
        drain_left <= drain_left - 1;
        if (drain_left == 1) begin
          drain_done <= 1'b1;
        end
      end
    end
  end

  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge core_clk) begin
    if (drain_done) begin
      drain_times.push_back(core_cycle);
    end
  end

  // no control output is unknown out of reset, in a four-state simulator
  always @(negedge core_clk) begin
    if (core_rst_sync_n && $isunknown({run_ack, run_fin, config_take, solver_clear, job_valid, load_start,
                                       volume_sync, load_abort, acc_start, drain_start, drain_half})) begin
      fail("unknown core control output");
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_rst_n && $isunknown({hreadyout, hresp, irq, run_req, run_ack_seen, run_fin_seen,
                                    core_reset_seen, hrdata, u_regs.oow_register,
                                    u_regs.gather_errors_register})) begin
      fail("unknown fabric control output");
    end
  end

  // table halves: a job takes a half only after every accumulation of the
  // previous job on it, and an accumulation reads a half only once it is ready
  int  delay_jobs[2];
  int  delay_marked[2];
  int  delay_done[2];
  int  tx_jobs[2];
  int  tx_marked[2];
  int  tx_done[2];
  int  running_gather;
  logic running_delay_half;
  logic running_tx_half;

  always @(posedge core_clk) begin
    if (config_take) begin
      delay_jobs = '{0, 0};
      delay_marked = '{0, 0};
      delay_done = '{0, 0};
      tx_jobs = '{0, 0};
      tx_marked = '{0, 0};
      tx_done = '{0, 0};
      running_gather = 0;
    end
    for (int half = 0; half < 2; half++) begin
      if (delay_half_ready[half]) begin
        delay_marked[half]++;
      end
      if (tx_half_ready[half]) begin
        tx_marked[half]++;
      end
    end
    if (acc_done) begin
      running_gather++;
      if (running_gather % 4 == 0) begin
        delay_done[running_delay_half]++;
      end
      if (running_gather % 24 == 0) begin
        tx_done[running_tx_half]++;
      end
    end
    if (job_valid && job_ready) begin
      if (job_receive) begin
        if (delay_jobs[job_half] != delay_done[job_half]) begin
          fail($sformatf("delay half %0d taken before its last group was accumulated", job_half));
        end
        delay_jobs[job_half]++;
      end else begin
        if (tx_jobs[job_half] != tx_done[job_half]) begin
          fail($sformatf("transmit half %0d taken before its last tile was accumulated", job_half));
        end
        tx_jobs[job_half]++;
      end
    end
    if (acc_start) begin
      if (delay_marked[acc_delay_half] != delay_done[acc_delay_half] + 1) begin
        fail($sformatf("delay half %0d read while not ready", acc_delay_half));
      end
      if (tx_marked[acc_tx_half] != tx_done[acc_tx_half] + 1) begin
        fail($sformatf("transmit half %0d read while not ready", acc_tx_half));
      end
      running_delay_half = acc_delay_half;
      running_tx_half = acc_tx_half;
    end
  end

  // order checks on the sequencer's outputs
  int         jobs_taken;
  int         accumulations;
  int         expected_job;
  int         expected_gather;
  int         solver_tile;
  int         acc_tile;

  always @(posedge core_clk) begin
    if (config_take) begin
      jobs_taken = 0;
      accumulations = 0;
      expected_job = 0;
      expected_gather = 0;
      solver_tile = 0;
      acc_tile = 0;
    end
    if (job_valid && job_ready) begin
      if (job_receive != (expected_job != 0)) begin
        fail($sformatf("job %0d kind", jobs_taken));
      end
      if (job_receive && job_group != 3'(expected_job - 1)) begin
        fail($sformatf("job %0d group %0d", jobs_taken, job_group));
      end
      if (job_receive ? job_half != job_group[0] : job_half != 1'(solver_tile)) begin
        fail($sformatf("job %0d half", jobs_taken));
      end
      jobs_taken++;
      expected_job = (expected_job + 1) % 7;
      if (expected_job == 0) begin
        solver_tile++;
      end
    end
    if (acc_start) begin
      if (acc_transmit != 2'(expected_gather % 4)) begin
        fail("acc_transmit out of order");
      end
      if (acc_delay_half != 1'((expected_gather / 4) % 2)) begin
        fail("acc_delay_half out of order");
      end
      if (acc_tx_half != 1'(acc_tile) || acc_psum_half != 1'(acc_tile)) begin
        fail("acc tile half out of order");
      end
      if (acc_first != (expected_gather == 0)) begin
        fail("acc_first");
      end
      if (acc_waiting || acc_left != 0) begin
        fail("acc_start during accumulation");
      end
      accumulations++;
      expected_gather = (expected_gather + 1) % 24;
      if (expected_gather == 0) begin
        acc_tile++;
      end
    end
    if (load_start && (acc_waiting || acc_left != 0) && !fetch_ending) begin
      fail("load_start during accumulation, not with fetch_ending");
    end
  end

  // run state model, from the interface specification's run state table.
  // A CONTROL write acts at the edge that ends its data phase, and START is
  // refused on the state after the edge that ends its wait state.
  localparam logic [2:0] MODEL_WAIT_IDLE = 3'd0;
  localparam logic [2:0] MODEL_IDLE = 3'd1;
  localparam logic [2:0] MODEL_REQ = 3'd2;
  localparam logic [2:0] MODEL_RUN = 3'd3;
  localparam logic [2:0] MODEL_DONE_WAIT = 3'd4;
  localparam logic [2:0] MODEL_ABORT_WAIT = 3'd5;

  logic [2:0]  model_state = MODEL_WAIT_IDLE;
  logic        model_abort_held = 1'b0;
  logic        phase_active = 1'b0;
  logic        phase_control = 1'b0;
  logic        phase_refused = 1'b0;
  logic        phase_error = 1'b0;
  logic        phase_start = 1'b0;
  logic        phase_abort = 1'b0;
  logic [2:0]  phase_address_state;
  int          phase_cycle = 0;
  int          control_writes = 0;
  int          late_idle_starts = 0;

  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    logic [2:0] next_state;
    logic       start_now;
    logic       abort_now;
    logic       done;
    if (!fabric_rst_n) begin
      model_state = MODEL_WAIT_IDLE;
      model_abort_held = 1'b0;
      phase_active = 1'b0;
    end else begin
      start_now = 1'b0;
      abort_now = 1'b0;
      done = 1'b0;

      // response of the transfer in its data phase
      if (phase_active) begin
        if (phase_control && phase_cycle == 0) begin
          if (hreadyout || hresp) begin
            fail($sformatf("CONTROL write without its wait state: hreadyout %0b hresp %0b", hreadyout, hresp));
          end
          phase_start = hwdata[0] && !hwdata[1];
          phase_abort = hwdata[1];
        end else if (!phase_error) begin
          if (!hreadyout && hresp) begin
            phase_error = 1'b1;
            if (phase_control && !phase_refused) begin
              fail($sformatf("CONTROL write of %0b%0b answered ERROR", phase_abort, phase_start));
            end
          end else if (hreadyout && !hresp) begin
            done = 1'b1;
            if (phase_refused) begin
              fail("START answered OKAY where it must be refused");
            end
            start_now = phase_control && phase_start;
            abort_now = phase_control && phase_abort;
          end else begin
            fail($sformatf("response with hreadyout %0b hresp %0b", hreadyout, hresp));
            done = 1'b1;
          end
        end else begin
          if (!hreadyout || !hresp) begin
            fail($sformatf("second ERROR cycle with hreadyout %0b hresp %0b", hreadyout, hresp));
          end
          done = 1'b1;
        end
        phase_cycle++;
      end

      // run state
      next_state = model_state;
      case (model_state)
        MODEL_WAIT_IDLE, MODEL_DONE_WAIT, MODEL_ABORT_WAIT: begin
          if (!run_ack_seen || core_reset_seen) begin
            next_state = MODEL_IDLE;
          end
        end
        MODEL_IDLE: begin
          if (start_now) begin
            next_state = MODEL_REQ;
          end
        end
        MODEL_REQ: begin
          if (core_reset_seen) begin
            next_state = MODEL_IDLE;
          end else if (run_ack_seen) begin
            next_state = MODEL_RUN;
          end
        end
        MODEL_RUN: begin
          if (core_reset_seen) begin
            next_state = MODEL_IDLE;
          end else if (abort_now || model_abort_held) begin
            next_state = MODEL_ABORT_WAIT;
          end else if (run_fin_seen) begin
            next_state = MODEL_DONE_WAIT;
          end
        end
        default: begin
          fail("model state");
        end
      endcase
      if (start_now && model_state != MODEL_IDLE) begin
        fail($sformatf("START answered OKAY in state %0d", model_state));
      end
      model_abort_held = (model_abort_held || (model_state == MODEL_REQ && abort_now))
                         && (next_state == MODEL_REQ || next_state == MODEL_RUN);

      // the START decision at the end of the wait state
      if (phase_active && phase_control && phase_cycle == 1) begin
        phase_refused = phase_start && (next_state != MODEL_IDLE || core_reset_seen);
        if (phase_start && !phase_refused && phase_address_state != MODEL_IDLE) begin
          late_idle_starts++;
        end
      end
      model_state = next_state;

      // new address phase
      if (done) begin
        phase_active = 1'b0;
      end
      if (hreadyout && hsel && htrans[1]) begin
        phase_active = 1'b1;
        phase_control = hwrite && haddr == CONTROL && hsize == 3'b010;
        phase_refused = 1'b0;
        phase_error = 1'b0;
        phase_start = 1'b0;
        phase_abort = 1'b0;
        phase_address_state = next_state;
        phase_cycle = 0;
        if (phase_control) begin
          control_writes++;
        end
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_rst_n && u_regs.state != model_state) begin
      fail($sformatf("run state %0d, model %0d", u_regs.state, model_state));
    end
  end

  // ahb-lite driver, one transfer at a time or a write followed at once by
  // a read
  logic last_error;
  logic [31:0] last_read;

  task automatic data_phase(output logic error);
    error = 1'b0;
    forever begin
      @(negedge fabric_clk);
      if (hresp && !hreadyout) begin
        error = 1'b1;
      end
      if (hreadyout) begin
        if (error && !hresp) begin
          fail("second error cycle without hresp");
        end
        if (hresp && !error) begin
          fail("hresp with hreadyout high in the first cycle");
        end
        last_read = hrdata;
        @(posedge fabric_clk);
        break;
      end
    end
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size = 3'b010);
    @(posedge fabric_clk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(posedge fabric_clk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'hDEAD_BEEF;
    data_phase(last_error);
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic error);
    transfer(1'b1, address, data);
    if ($test$plusargs("trace")) begin
      $display("%0t write 0x%03h 0x%08h error %0b", $time, address, data, last_error);
    end
    if (last_error != error) begin
      fail($sformatf("write 0x%03h: error %0b, expected %0b", address, last_error, error));
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    transfer(1'b0, address, 32'd0);
    if ($test$plusargs("trace")) begin
      $display("%0t read 0x%03h 0x%08h", $time, address, last_read);
    end
    if (last_error) begin
      fail($sformatf("read 0x%03h: error", address));
    end else if ((last_read & mask) != (expected & mask)) begin
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, last_read, expected));
    end
  endtask

  task automatic write_then_read(input logic [11:0] write_address, input logic [31:0] data,
                                 input logic [11:0] read_address, input logic [31:0] expected);
    logic error;
    int waits;
    @(posedge fabric_clk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = write_address;
    hwrite = 1'b1;
    @(posedge fabric_clk);
    #1;
    haddr = read_address;
    hwrite = 1'b0;
    hwdata = data;
    waits = 0;
    forever begin
      @(negedge fabric_clk);
      if (hresp) begin
        fail("write of a write-then-read pair not OKAY");
        break;
      end
      if (hreadyout) begin
        break;
      end
      waits++;
      @(posedge fabric_clk);
    end
    if (waits != int'(write_address == CONTROL)) begin
      fail($sformatf("write of 0x%03h took %0d wait states", write_address, waits));
    end
    @(posedge fabric_clk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    data_phase(error);
    if (error || last_read != expected) begin
      fail($sformatf("read after write 0x%03h: 0x%08h, expected 0x%08h", read_address, last_read, expected));
    end
  endtask

  task automatic wait_status(input logic [31:0] expected, input int limit);
    int polls;
    polls = 0;
    forever begin
      transfer(1'b0, STATUS, 32'd0);
      if ($test$plusargs("trace") && polls < 3) begin
        $display("%0t poll 0x%08h", $time, last_read);
      end
      if (last_read == expected) begin
        break;
      end
      polls++;
      if (polls > limit) begin
        fail($sformatf("STATUS 0x%08h, waited for 0x%08h", last_read, expected));
        break;
      end
    end
  endtask

  task automatic configure(input int tiles_x, input int tiles_y, input int tiles_z);
    write_check(VOLUME_ORIGIN_X, 32'h0000_FFF0, 1'b0);
    write_check(VOLUME_ORIGIN_Y, 32'h0000_0100, 1'b0);
    write_check(VOLUME_ORIGIN_Z, 32'h0000_0020, 1'b0);
    write_check(VOXEL_STEP_X, 32'h0000_0003, 1'b0);
    write_check(VOXEL_STEP_Y, 32'h0000_FFFE, 1'b0);
    write_check(VOXEL_STEP_Z, 32'h0000_0005, 1'b0);
    write_check(TILE_COUNT, {8'd0, 8'(tiles_z - 1), 8'(tiles_y - 1), 8'(tiles_x - 1)}, 1'b0);
  endtask

  // job positions seen by the solver, in job order
  logic [15:0] expected_x;
  logic [15:0] expected_y;
  logic [15:0] expected_z;
  int          tile_x;
  int          tile_y;
  int          tile_z;

  always @(posedge core_clk) begin
    if (config_take) begin
      tile_x = 0;
      tile_y = 0;
      tile_z = 0;
    end
    if (job_valid && job_ready && !job_receive) begin
      expected_x = 16'hFFF0 + 16'(4 * 3 * tile_x);
      expected_y = 16'h0100 - 16'(4 * 2 * tile_y);
      expected_z = 16'h0020 + 16'(4 * 5 * tile_z);
      if (job_tile_x != expected_x || job_tile_y != expected_y || job_tile_z != expected_z) begin
        fail($sformatf("tile (%0d, %0d, %0d) at 0x%04h 0x%04h 0x%04h", tile_x, tile_y, tile_z,
                       job_tile_x, job_tile_y, job_tile_z));
      end
    end
  end

  task automatic step_tile(input int tiles_x, input int tiles_y);
    tile_x++;
    if (tile_x == tiles_x) begin
      tile_x = 0;
      tile_y++;
      if (tile_y == tiles_y) begin
        tile_y = 0;
        tile_z++;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (job_valid && job_ready && job_receive && job_group == 3'd5) begin
      step_tile(2, 2);
    end
  end

  initial begin
    longint period;
    int tiles;
    int finished_oow;

    // resets, core released first
    #200;
    core_rst_n = 1'b1;
    #100;
    @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b1;

    // first cycles after the fabric reset
    read_check(STATUS, 32'h9);
    wait_status(32'h0, 2);
    read_check(ID, 32'h48544D01);

    // map and errors
    write_check(PROBE_ORIGIN_X, 32'hABCD_1234, 1'b0);
    read_check(PROBE_ORIGIN_X, 32'h0000_1234);
    write_check(TX_ELEMENTS, 32'hFFFF_FFFF, 1'b0);
    read_check(TX_ELEMENTS, 32'h3F3F_3F3F);
    write_check(WINDOW_START, 32'hFFFF_FFFF, 1'b0);
    read_check(WINDOW_START, 32'h0000_03FF);
    write_check(TILE_COUNT, 32'hFFFF_FFFF, 1'b0);
    read_check(TILE_COUNT, 32'h00FF_FFFF);
    write_then_read(STEEL_SLOWNESS, 32'h0000_4321, STEEL_SLOWNESS, 32'h0000_4321);
    write_check(ID, 32'h0, 1'b1);
    write_check(STATUS, 32'h0, 1'b1);
    write_check(OOW_COUNT, 32'h0, 1'b1);
    write_check(GATHER_ERRORS, 32'h0, 1'b1);
    write_check(12'h01C, 32'h0, 1'b1);
    write_check(12'h074, 32'h0, 1'b1);
    write_check(12'hFFC, 32'h0, 1'b1);
    transfer(1'b0, 12'h0A0, 32'd0);
    if (!last_error) begin
      fail("read of an unmapped address");
    end
    transfer(1'b0, 12'h002, 32'd0);
    if (!last_error) begin
      fail("misaligned read");
    end
    transfer(1'b0, ID, 32'd0, 3'b001);
    if (!last_error) begin
      fail("halfword read");
    end
    read_check(CONTROL, 32'h0);
    read_check(IRQ_STATUS, 32'h0);
    write_check(IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
    read_check(IRQ_ENABLE, 32'h7);
    write_check(CONTROL, 32'h2, 1'b0);
    read_check(STATUS, 32'h0);

    // run of 2 x 2 x 1 tiles, with locked configuration
    configure(2, 2, 1);
    write_then_read(CONTROL, 32'h1, STATUS, 32'h1);
    write_check(PROBE_ORIGIN_X, 32'h0, 1'b1);
    write_check(CONTROL, 32'h1, 1'b1);
    wait_status(32'hB, 20);
    if (config_core.volume_origin_x != 16'hFFF0 || config_core.tiles_x_m1 != 8'd1
        || config_core.probe_origin_x != 16'h1234) begin
      fail("configuration copy");
    end
    write_check(VOXEL_STEP_X, 32'h0, 1'b1);
    write_check(CONTROL, 32'h1, 1'b1);
    while (!run_fin_seen) begin
      @(posedge fabric_clk);
    end
    read_check(STATUS, 32'h9, 32'h3);
    wait_status(32'h0, 20);
    read_check(IRQ_STATUS, 32'h1);
    if (!irq) begin
      fail("irq after DONE");
    end
    read_check(OOW_COUNT, oow_given);
    read_check(GATHER_ERRORS, 4 * 24);
    if (drain_times.size() != 4) begin
      fail($sformatf("%0d packets", drain_times.size()));
    end
    write_then_read(IRQ_STATUS, 32'h1, IRQ_STATUS, 32'h0);
    @(posedge fabric_clk);
    @(posedge fabric_clk);
    if (irq) begin
      fail("irq after clearing DONE");
    end

    // steady tile period of a longer run
    drain_times.delete();
    configure(2, 2, 2);
    write_check(CONTROL, 32'h1, 1'b0);
    wait_status(32'hB, 20);
    wait_status(32'h0, 200000);
    tiles = drain_times.size();
    if (tiles != 8) begin
      fail($sformatf("%0d packets of 8", tiles));
    end
    for (int tile = 2; tile < tiles; tile++) begin
      period = drain_times[tile] - drain_times[tile - 1];
      $display("tile %0d period %0d cycles", tile, period);
      if (jitter == 0 && period != tile_period) begin
        fail($sformatf("tile period %0d, expected %0d", period, tile_period));
      end
    end
    finished_oow = oow_given;
    read_check(OOW_COUNT, finished_oow);
    write_check(IRQ_STATUS, 32'h7, 1'b0);

    // abort in RUN, counters left as they were
    configure(2, 2, 1);
    write_check(CONTROL, 32'h1, 1'b0);
    wait_status(32'hB, 20);
    repeat (700) @(posedge fabric_clk);
    write_check(CONTROL, 32'h3, 1'b0);
    wait_status(32'h0, 20000);
    read_check(IRQ_STATUS, 32'h2);
    read_check(OOW_COUNT, finished_oow);
    if (run_ack) begin
      fail("core still acknowledges after the abort");
    end
    write_check(IRQ_STATUS, 32'h7, 1'b0);

    // abort written in REQ acts in RUN
    write_check(CONTROL, 32'h1, 1'b0);
    write_check(CONTROL, 32'h2, 1'b0);
    wait_status(32'h0, 20000);
    read_check(IRQ_STATUS, 32'h2);
    write_check(IRQ_STATUS, 32'h7, 1'b0);

    // core reset in RUN gives LOST and refuses START while seen
    write_check(CONTROL, 32'h1, 1'b0);
    wait_status(32'hB, 20);
    repeat (100) @(posedge fabric_clk);
    core_rst_n = 1'b0;
    repeat (3) @(posedge fabric_clk);
    read_check(STATUS, 32'h4);
    read_check(IRQ_STATUS, 32'h4);
    write_check(CONTROL, 32'h1, 1'b1);
    #160;
    core_rst_n = 1'b1;
    wait_status(32'h0, 20);
    write_check(IRQ_STATUS, 32'h7, 1'b0);

    // fabric reset in RUN: the core aborts, WAIT_IDLE refuses START
    write_check(CONTROL, 32'h1, 1'b0);
    wait_status(32'hB, 20);
    repeat (1000) @(posedge fabric_clk);
    @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b0;
    #160;
    @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b1;
    write_check(PROBE_ORIGIN_X, 32'h55, 1'b0);
    read_check(STATUS, 32'h9);
    write_check(CONTROL, 32'h1, 1'b1);
    wait_status(32'h0, 20000);
    read_check(IRQ_STATUS, 32'h0);
    read_check(PROBE_ORIGIN_X, 32'h55);

    // START in each cycle around the end of ABORT_WAIT
    configure(1, 1, 1);
    for (int delay = 0; delay < 8; delay++) begin
      write_check(CONTROL, 32'h1, 1'b0);
      wait_status(32'hB, 20);
      write_check(CONTROL, 32'h2, 1'b0);
      @(negedge run_ack);
      repeat (delay) @(posedge fabric_clk);
      transfer(1'b1, CONTROL, 32'h1);
      if (!last_error) begin
        wait_status(32'hB, 20);
        write_check(CONTROL, 32'h2, 1'b0);
      end
      wait_status(32'h0, 20000);
      write_check(IRQ_STATUS, 32'h7, 1'b0);
    end
    if (late_idle_starts == 0) begin
      fail("no START met ABORT_WAIT in its address phase and IDLE at the end of its wait state");
    end

    // a fresh run after all that
    drain_times.delete();
    configure(1, 1, 1);
    write_check(CONTROL, 32'h1, 1'b0);
    wait_status(32'h0, 100000);
    read_check(IRQ_STATUS, 32'h1);
    if (drain_times.size() != 1) begin
      fail("single tile run");
    end

    $display("%0d CONTROL writes, %0d STARTs taken on IDLE reached in the wait state", control_writes,
             late_idle_starts);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_control, %0d errors", errors);
    end
    $display("PASS tb_control");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_control, timeout");
  end

endmodule
