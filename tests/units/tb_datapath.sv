`timescale 1ns/1ps

module tb_datapath;
  import tfm_pkg::*;

  localparam int WATCHDOG_CYCLES = 200000;
  localparam logic [9:0] WINDOW_START = 10'd3;

  logic core_clk = 1'b0;
  logic core_rst_sync_n = 1'b0;

  always #6.25 core_clk = ~core_clk;

  // stream and control signals
  logic        gather_tvalid;
  logic        gather_tready;
  logic [95:0] gather_tdata;
  logic        gather_tlast;
  logic        gather_tuser;
  logic        voxel_tvalid;
  logic        voxel_tready;
  logic [31:0] voxel_tdata;
  logic        voxel_tlast;

  logic        load_start;
  logic        load_pulse = 1'b0;
  logic        volume_sync = 1'b0;
  logic        load_abort = 1'b0;
  logic        load_done;
  logic        load_idle;
  logic        gather_error;
  logic        acc_start = 1'b0;
  logic [1:0]  acc_transmit = 2'd0;
  logic        acc_delay_half = 1'b0;
  logic        acc_tx_half = 1'b0;
  logic        acc_psum_half = 1'b0;
  logic        acc_first = 1'b0;
  logic        acc_done;
  logic        bank_ready;
  logic        fetch_ending;
  logic        drain_start = 1'b0;
  logic        drain_half = 1'b0;
  logic        drain_done;
  logic        drain_idle;
  logic [2:0]  oow_increment;

  tfm_config_t config_core;

  always_comb begin
    config_core = '0;
    config_core.window_start = WINDOW_START;
  end

  // loader
  logic             bank_we;
  logic [8:0]       bank_address;
  logic             bank_sample_valid;
  logic [5:0][15:0] bank_sample;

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

  // tables, written by the testbench on port 0
  logic        table_write = 1'b0;
  logic        table_select = 1'b0;
  logic [8:0]  table_address = '0;
  logic [31:0] table_wdata = '0;
  logic        delay_p1_enable;
  logic [8:0]  delay_p1_address;
  logic [31:0] delay_p1_rdata;
  logic        tx_p1_enable;
  logic [7:0]  tx_p1_address;
  logic [31:0] tx_p1_rdata;
  logic [31:0] delay_p0_rdata;
  logic [31:0] tx_p0_rdata;

  tfm_sram_512x32 u_delay_table (
    .clk        (core_clk),
    .scan_mode  (1'b0),
    .p0_enable  (table_write && !table_select),
    .p0_write   (1'b1),
    .p0_mask    (4'hf),
    .p0_address (table_address),
    .p0_wdata   (table_wdata),
    .p0_rdata   (delay_p0_rdata),
    .p1_enable  (delay_p1_enable),
    .p1_address (delay_p1_address),
    .p1_rdata   (delay_p1_rdata)
  );

  tfm_sram_256x32 u_tx_table (
    .clk        (core_clk),
    .scan_mode  (1'b0),
    .p0_enable  (table_write && table_select),
    .p0_write   (1'b1),
    .p0_mask    (4'hf),
    .p0_address (table_address[7:0]),
    .p0_wdata   (table_wdata),
    .p0_rdata   (tx_p0_rdata),
    .p1_enable  (tx_p1_enable),
    .p1_address (tx_p1_address),
    .p1_rdata   (tx_p1_rdata)
  );

  // delay fetch
  logic            lane_valid;
  logic [5:0][8:0] lane_address;
  logic [5:0][6:0] lane_fraction;
  logic [5:0]      lane_inside;
  logic [5:0]      tag_voxel;
  logic            tag_first;
  logic            tag_last;
  logic            tag_half;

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
    .bank_ready       (bank_ready),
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
    .voxel            (tag_voxel),
    .first            (tag_first),
    .last             (tag_last),
    .half             (tag_half),
    .oow_increment    (oow_increment),
    .fetch_ending     (fetch_ending)
  );

  // lanes and banks
  logic [5:0]       sample_valid;
  logic [5:0][15:0] sample;

  for (genvar r = 0; r < 6; r++) begin : g_lane
    logic        p0_enable;
    logic        p0_write;
    logic [3:0]  p0_mask;
    logic [8:0]  p0_address;
    logic [31:0] p0_wdata;
    logic [31:0] p0_rdata;
    logic [31:0] p1_rdata;

    tfm_accum_lane u_lane (
      .core_clk        (core_clk),
      .core_rst_sync_n (core_rst_sync_n),
      .bank_we         (bank_we),
      .bank_address    (bank_address),
      .bank_sample_valid (bank_sample_valid),
      .bank_sample       (bank_sample[r]),
      .lane_valid      (lane_valid),
      .lane_address    (lane_address[r]),
      .lane_fraction   (lane_fraction[r]),
      .lane_inside     (lane_inside[r]),
      .sample_valid    (sample_valid[r]),
      .sample          (sample[r]),
      .bank_p0_enable  (p0_enable),
      .bank_p0_write   (p0_write),
      .bank_p0_mask    (p0_mask),
      .bank_p0_address (p0_address),
      .bank_p0_wdata   (p0_wdata),
      .bank_p0_rdata   (p0_rdata)
    );

    tfm_sram_512x32 u_bank (
      .clk        (core_clk),
      .scan_mode  (1'b0),
      .p0_enable  (p0_enable),
      .p0_write   (p0_write),
      .p0_mask    (p0_mask),
      .p0_address (p0_address),
      .p0_wdata   (p0_wdata),
      .p0_rdata   (p0_rdata),
      .p1_enable  (1'b0),
      .p1_address (9'd0),
      .p1_rdata   (p1_rdata)
    );
  end

  // adder tree, partial sums and drain
  logic        drain_read_valid;
  logic        drain_read_ready;
  logic [7:0]  drain_read_address;
  logic        drain_data_valid;
  logic [31:0] drain_data;
  logic        psum_p0_enable;
  logic        psum_p0_write;
  logic [3:0]  psum_p0_mask;
  logic [7:0]  psum_p0_address;
  logic [31:0] psum_p0_wdata;
  logic [31:0] psum_p0_rdata;
  logic        psum_p1_enable;
  logic [7:0]  psum_p1_address;
  logic [31:0] psum_p1_rdata;

  tfm_adder_tree u_adder_tree (
    .core_clk           (core_clk),
    .core_rst_sync_n    (core_rst_sync_n),
    .lane_valid         (lane_valid),
    .voxel              (tag_voxel),
    .first              (tag_first),
    .last               (tag_last),
    .half               (tag_half),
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

  tfm_sram_256x32 u_psum (
    .clk        (core_clk),
    .scan_mode  (1'b0),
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

  // checks and counters
  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int error_pulses = 0;
  int done_pulses = 0;
  int oow_seen = 0;
  int drain_grants_in_rmw = 0;
  int packets = 0;
  int packets_checked = 0;
  int beats_taken = 0;
  int bank_samples = 0;
  int abort_beats = 0;
  logic abort_previous = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("check failed: %s", what);
    end
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $error("watchdog: no end after %0d cycles", WATCHDOG_CYCLES);
      $finish;
    end
    if (core_rst_sync_n) begin
      error_pulses <= error_pulses + int'(gather_error);
      done_pulses <= done_pulses + int'(load_done);
      oow_seen <= oow_seen + int'(oow_increment);
      packets <= packets + int'(drain_done);
      if (drain_read_valid && !drain_read_ready && psum_p1_enable) begin
        drain_grants_in_rmw <= drain_grants_in_rmw + 1;
      end
      beats_taken <= beats_taken + int'(gather_tvalid && gather_tready);
      bank_samples <= bank_samples + int'(bank_sample_valid);

      // beats taken before the edge at which the loader first sees an abort
      abort_previous <= load_abort;
      if (load_abort && !abort_previous) begin
        abort_beats <= beats_taken;
      end
    end
  end

  // load and accumulation hand-over as in the sequencer: a chained load
  // starts with fetch_ending, and the banks are ready once the load is done
  int   chained_loads = 0;
  logic loading = 1'b0;

  assign load_start = load_pulse || (fetch_ending && chained_loads != 0);
  assign bank_ready = !loading || load_done;

  always @(posedge core_clk) begin
    if (fetch_ending && chained_loads != 0) begin
      chained_loads <= chained_loads - 1;
    end
    if (load_start) begin
      loading <= 1'b1;
    end else if (load_done || load_abort) begin
      loading <= 1'b0;
    end
  end

  // hand-over timing
  int last_load_done = 0;
  int last_load_start = 0;
  int last_fetch_ending = 0;
  int first_write_delays[$];
  int first_request_delays[$];
  int load_done_periods[$];
  bit first_write_due = 1'b0;

  always @(posedge core_clk) begin
    if (load_done) begin
      load_done_periods.push_back(cycle - last_load_done);
      last_load_done <= cycle;
    end
    if (load_start) begin
      last_load_start <= cycle;
      first_write_due <= 1'b1;
    end
    if (bank_we && first_write_due) begin
      first_write_delays.push_back(cycle - last_load_start);
      first_write_due <= 1'b0;
    end
    if (lane_valid && tag_voxel == 6'd0) begin
      first_request_delays.push_back(cycle - last_load_done);
    end
    if (fetch_ending) begin
      last_fetch_ending <= cycle;
    end
    if (lane_valid && tag_last) begin
      check(cycle - last_fetch_ending == 2, "last lane request two cycles after fetch_ending");
    end
  end

  // last gather of a volume without its tlast, through the discard to the idle loader
  typedef enum int {
    END_OFF,
    END_LOAD,
    END_DISCARD,
    END_IDLE
  } volume_end_t;

  volume_end_t end_phase = END_OFF;
  int  end_beats = 0;
  int  end_writes = 0;
  bit  end_writes_in_order = 1'b1;
  int  end_done_address = -1;
  int  end_errors = 0;
  int  end_error_cycle = -1;
  int  end_done_cycle = 0;
  int  discard_beats = 0;
  int  discard_stalls = 0;
  int  discard_writes = 0;
  int  discard_dones = 0;
  int  discard_idle = 0;
  int  discard_end_cycle = 0;
  int  run_end_cycle = 0;
  int  settle_beats = 0;
  int  idle_cycles = 0;
  int  idle_ready = 0;
  int  idle_beats = 0;
  int  idle_writes = 0;
  int  idle_dones = 0;

  always @(posedge core_clk) begin
    if (end_phase != END_OFF && gather_error) begin
      end_errors <= end_errors + 1;
      end_error_cycle <= cycle;
    end

    case (end_phase)
      END_LOAD: begin
        end_beats <= end_beats + int'(gather_tvalid && gather_tready);
        if (bank_we) begin
          end_writes <= end_writes + 1;
          if (int'(bank_address) != end_writes) begin
            end_writes_in_order <= 1'b0;
          end
        end
        if (load_done) begin
          end_done_address <= bank_we ? int'(bank_address) : -1;
          end_done_cycle <= cycle;
          end_phase <= END_DISCARD;
        end
      end
      END_DISCARD: begin
        discard_stalls <= discard_stalls + int'(gather_tvalid && !gather_tready);
        discard_writes <= discard_writes + int'(bank_we);
        discard_dones <= discard_dones + int'(load_done);
        discard_idle <= discard_idle + int'(load_idle);
        if (gather_tvalid && gather_tready) begin
          discard_beats <= discard_beats + 1;
          if (gather_tlast) begin
            discard_end_cycle <= cycle;
            end_phase <= END_IDLE;
          end
        end
      end
      END_IDLE: begin
        if (load_idle) begin
          idle_cycles <= idle_cycles + 1;
          idle_ready <= idle_ready + int'(gather_tready);
          idle_beats <= idle_beats + int'(gather_tvalid && gather_tready);
        end else begin
          settle_beats <= settle_beats + int'(gather_tvalid && gather_tready);
        end
        idle_writes <= idle_writes + int'(bank_we);
        idle_dones <= idle_dones + int'(load_done);
      end
      default: begin
      end
    endcase
  end

  // gather source with random gaps
  typedef struct packed {
    logic        last;
    logic        user;
    logic [95:0] data;
  } source_beat_t;

  source_beat_t source[$];
  int gap_percent = 20;

  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      gather_tvalid <= 1'b0;
      gather_tdata <= '0;
      gather_tlast <= 1'b0;
      gather_tuser <= 1'b0;
    end else begin
      if (gather_tvalid && gather_tready) begin
        void'(source.pop_front());
      end
      if (gather_tvalid && !gather_tready) begin
        gather_tvalid <= 1'b1;
      end else if (source.size() != 0 && $urandom_range(99) >= gap_percent) begin
        gather_tvalid <= 1'b1;
        gather_tdata <= source[0].data;
        gather_tlast <= source[0].last;
        gather_tuser <= source[0].user;
      end else begin
        gather_tvalid <= 1'b0;
      end
    end
  end

  // voxel sink with random back-pressure and a stream rule check
  logic [31:0] received[$];
  int          received_last[$];
  int          ready_percent = 70;
  logic        held_valid = 1'b0;
  logic [32:0] held_beat;

  always @(posedge core_clk) begin
    voxel_tready <= $urandom_range(99) < ready_percent;
    if (voxel_tvalid && voxel_tready) begin
      received.push_back(voxel_tdata);
      received_last.push_back(int'(voxel_tlast));
    end
    if (held_valid) begin
      check(voxel_tvalid && {voxel_tlast, voxel_tdata} == held_beat, "voxel beat held until ready");
    end
    held_valid <= voxel_tvalid && !voxel_tready;
    held_beat <= {voxel_tlast, voxel_tdata};
  end

  // reference model
  logic [15:0] rx_time [2][64][6];
  logic [15:0] tx_time [2][64][4];
  logic [15:0] gather_sample [6][512];
  logic [31:0] expected [2][64];
  int          expected_oow = 0;

  function automatic logic [15:0] contribution(input logic [15:0] ttx, input logic [15:0] trx, input int r, output bit outside);
    int position;
    int index;
    int fraction;
    int lower;
    int upper;
    int step;
    position = int'(ttx) + int'(trx) - 128 * int'(WINDOW_START);
    outside = ttx == 16'hffff || trx == 16'hffff || position < 0 || (position >>> 7) > 510;
    if (outside) begin
      return 16'h0000;
    end
    index = position >>> 7;
    fraction = position & 127;
    lower = int'($signed(gather_sample[r][index]));
    upper = int'($signed(gather_sample[r][index+1]));
    step = ((upper - lower) * fraction) >>> 7;
    return 16'(lower + step);
  endfunction

  task automatic model_accumulate(input int transmit, input int delay_half, input int tx_half, input int psum_half, input bit first);
    for (int v = 0; v < 64; v++) begin
      logic [31:0] total;
      bit outside;
      total = 0;
      for (int r = 0; r < 6; r++) begin
        total = total + 32'($signed(contribution(tx_time[tx_half][v][transmit], rx_time[delay_half][v][r], r, outside)));
        expected_oow += int'(outside);
      end
      expected[psum_half][v] = first ? total : expected[psum_half][v] + total;
    end
  endtask

  // random times, with planted cases at the window edges
  function automatic logic [15:0] random_time();
    int pick;
    pick = $urandom_range(99);
    if (pick < 4) begin
      return 16'hffff;
    end
    return 16'($urandom_range(33200));
  endfunction

  task automatic make_tables();
    for (int h = 0; h < 2; h++) begin
      for (int v = 0; v < 64; v++) begin
        for (int r = 0; r < 6; r++) begin
          rx_time[h][v][r] = random_time();
        end
        for (int t = 0; t < 4; t++) begin
          tx_time[h][v][t] = random_time();
        end
      end
    end
    tx_time[0][0][0] = 16'd100;
    rx_time[0][0][0] = 16'(128 * 3 - 100);
    rx_time[0][0][1] = 16'(128 * 3 - 101);
    rx_time[0][0][2] = 16'hfffe;
    rx_time[0][0][3] = 16'(128 * 400 + 64 - 100);
    rx_time[0][0][4] = 16'(128 * 4 + 64 - 100);
    rx_time[0][0][5] = 16'(128 * 5 + 5 - 100);
    tx_time[0][1][0] = 16'd30000;
    rx_time[0][1][0] = 16'(128 * 513 + 127 - 30000);
    rx_time[0][1][1] = 16'(128 * 514 - 30000);
    tx_time[0][2][0] = 16'hffff;
  endtask

  task automatic write_tables();
    for (int h = 0; h < 2; h++) begin
      for (int v = 0; v < 64; v++) begin
        for (int p = 0; p < 3; p++) begin
          @(posedge core_clk);
          table_write <= 1'b1;
          table_select <= 1'b0;
          table_address <= 9'({h, v[5:0], p[1:0]});
          table_wdata <= {rx_time[h][v][2*p+1], rx_time[h][v][2*p]};
        end
        for (int p = 0; p < 2; p++) begin
          @(posedge core_clk);
          table_write <= 1'b1;
          table_select <= 1'b1;
          table_address <= 9'({h, v[5:0], p[0]});
          table_wdata <= {tx_time[h][v][2*p+1], tx_time[h][v][2*p]};
        end
      end
    end
    @(posedge core_clk);
    table_write <= 1'b0;
  endtask

  // gather shapes: 512 is whole, below 512 an early tlast, above it extra beats with no tlast on 511
  task automatic queue_gather(input int beats, input bit user);
    logic [95:0] data;
    for (int n = 0; n < 512; n++) begin
      for (int r = 0; r < 6; r++) begin
        gather_sample[r][n] = (n < beats) ? 16'($urandom) : 16'h0000;
      end
    end
    for (int n = 0; n < beats; n++) begin
      for (int r = 0; r < 6; r++) begin
        data[16*r +: 16] = (n < 512) ? gather_sample[r][n] : 16'($urandom);
      end
      source.push_back('{last: n == beats - 1, user: user && n == 0, data: data});
    end
  endtask

  task automatic queue_junk(input int beats, input int user_beat);
    for (int n = 0; n < beats; n++) begin
      source.push_back('{last: n == beats - 1, user: n == user_beat, data: {3{32'($urandom)}}});
    end
  endtask

  task automatic pulse_load(input bit sync);
    @(posedge core_clk);
    load_pulse <= 1'b1;
    volume_sync <= sync;
    @(posedge core_clk);
    load_pulse <= 1'b0;
    volume_sync <= 1'b0;
  endtask

  task automatic wait_load_done();
    do begin
      @(posedge core_clk);
    end while (!load_done);
  endtask

  // abort held until the loader is idle and for 20 cycles more, which count tready and beats
  task automatic abort_to_idle(output int ready_cycles, output int taken_beats);
    load_abort <= 1'b1;
    do begin
      @(posedge core_clk);
    end while (!load_idle);
    ready_cycles = 0;
    taken_beats = beats_taken;
    repeat (20) begin
      @(posedge core_clk);
      ready_cycles += int'(gather_tready);
    end
    taken_beats = beats_taken - taken_beats;
    load_abort <= 1'b0;
  endtask

  // the volume that the stream offers after an abort, imaged by the next run
  task automatic image_new_volume(input string label);
    queue_gather(512, 1'b1);
    gap_percent = 20;
    pulse_load(1'b1);
    wait_load_done();
    accumulate(0, 0, 0, 0, 1'b1);
    start_drain(0);
    check_packet(0, label);
  endtask

  task automatic accumulate(input int transmit, input int delay_half, input int tx_half, input int psum_half, input bit first);
    @(posedge core_clk);
    acc_start <= 1'b1;
    acc_transmit <= 2'(transmit);
    acc_delay_half <= 1'(delay_half);
    acc_tx_half <= 1'(tx_half);
    acc_psum_half <= 1'(psum_half);
    acc_first <= first;
    @(posedge core_clk);
    acc_start <= 1'b0;
    do begin
      @(posedge core_clk);
    end while (!acc_done);
    model_accumulate(transmit, delay_half, tx_half, psum_half, first);
  endtask

  task automatic start_drain(input int psum_half);
    @(posedge core_clk);
    drain_start <= 1'b1;
    drain_half <= 1'(psum_half);
    @(posedge core_clk);
    drain_start <= 1'b0;
  endtask

  task automatic check_packet(input int psum_half, input string name);
    int mismatches;
    while (packets == packets_checked) begin
      @(posedge core_clk);
    end
    packets_checked++;
    mismatches = 0;
    check(received.size() == 64, {name, ": 64 beats"});
    for (int v = 0; v < 64 && v < received.size(); v++) begin
      if (received[v] != expected[psum_half][v]) begin
        mismatches++;
        if (mismatches < 5) begin
          $display("%s voxel %0d: got %h expected %h", name, v, received[v], expected[psum_half][v]);
        end
      end
      check(received_last[v] == int'(v == 63), {name, ": tlast on voxel 63 only"});
    end
    check(mismatches == 0, {name, ": voxel words"});
    @(posedge core_clk);
    check(drain_idle, {name, ": drain idle after the packet"});
    received.delete();
    received_last.delete();
  endtask

  // four gathers of a tile with the hand-overs overlapped: each load after
  // the first starts two cycles before the last lane request, and each
  // accumulation starts after the acc_done before it and waits for the banks
  task automatic overlapped_tile(input int beats[4], input int half);
    for (int t = 0; t < 4; t++) begin
      queue_gather(beats[t], 1'b0);
      model_accumulate(t, half, half, half, t == 0);
    end
    chained_loads = 3;
    pulse_load(1'b0);
    for (int t = 0; t < 4; t++) begin
      @(posedge core_clk);
      acc_start <= 1'b1;
      acc_transmit <= 2'(t);
      acc_delay_half <= 1'(half);
      acc_tx_half <= 1'(half);
      acc_psum_half <= 1'(half);
      acc_first <= t == 0;
      @(posedge core_clk);
      acc_start <= 1'b0;
      do begin
        @(posedge core_clk);
      end while (!acc_done);
    end
  endtask

  // one gather: load then accumulate, as the sequencer would
  task automatic gather(input int beats, input bit sync, input int transmit, input int half, input bit first);
    queue_gather(beats, sync);
    pulse_load(sync);
    wait_load_done();
    accumulate(transmit, half, half, half, first);
  endtask

  initial begin
    int samples_before;
    int beats_before;
    int ready_cycles;
    int idle_taken;
    int seed;
    int errors_before;
    int done_before;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    make_tables();
    repeat (20) @(posedge core_clk);
    core_rst_sync_n <= 1'b1;
    @(posedge core_clk);
    check(!gather_tready, "tready low while no gather is loaded");
    check(!$isunknown({gather_tready, load_done, load_idle, gather_error, bank_we, lane_valid, oow_increment, sample_valid, acc_done, drain_read_valid, drain_read_ready, drain_data_valid, drain_done, drain_idle, voxel_tvalid}), "control outputs known after reset");
    write_tables();

    // volume start: two gathers without a tuser on beat 0 are skipped
    queue_junk(512, 5);
    queue_junk(40, -1);
    gather(512, 1'b1, 0, 0, 1'b1);
    check(error_pulses == 0, "skipped gathers are not errors");
    gather(300, 1'b0, 1, 0, 1'b0);
    gather(812, 1'b0, 2, 0, 1'b0);
    gather(512, 1'b0, 3, 0, 1'b0);
    check(error_pulses == 2, "early and missing tlast counted");

    // second tile into the other half while the first drains
    gather(512, 1'b0, 0, 1, 1'b1);
    queue_gather(512, 1'b0);
    pulse_load(1'b0);
    wait_load_done();
    ready_percent = 40;
    start_drain(0);
    accumulate(1, 1, 1, 1, 1'b0);
    check_packet(0, "tile 0");
    check(drain_grants_in_rmw != 0, "drain met read-modify-write reads");
    gather(1, 1'b0, 2, 1, 1'b0);
    gather(511, 1'b0, 3, 1, 1'b0);
    check(error_pulses == 4, "four gather errors in all");
    ready_percent = 100;
    start_drain(1);
    check_packet(1, "tile 1");
    check(oow_seen == expected_oow, "outside contributions counted");

    // overlapped hand-overs with a steady stream: 703 cycles a gather
    gap_percent = 0;
    first_write_delays.delete();
    first_request_delays.delete();
    load_done_periods.delete();
    overlapped_tile('{512, 512, 512, 512}, 0);
    start_drain(0);
    check_packet(0, "overlapped tile");
    check(first_write_delays.size() == 4 && first_request_delays.size() == 4 && load_done_periods.size() == 4,
          "overlapped tile: four loads and accumulations");
    for (int t = 1; t < 4 && t < first_write_delays.size() && t < load_done_periods.size(); t++) begin
      check(first_write_delays[t] == 3, $sformatf("chained load %0d: first write %0d cycles after its start", t, first_write_delays[t]));
      check(first_request_delays[t] == 3, $sformatf("gather %0d: first lane request %0d cycles after load_done", t, first_request_delays[t]));
      check(load_done_periods[t] == 703, $sformatf("gather %0d: %0d cycles between load_done pulses", t, load_done_periods[t]));
    end

    // overlapped hand-overs with an early tlast, a missing tlast and a
    // tlast on beat 0, and a stream with gaps
    gap_percent = 20;
    errors_before = error_pulses;
    overlapped_tile('{300, 812, 1, 512}, 1);
    start_drain(1);
    check_packet(1, "overlapped tile with gather errors");
    check(error_pulses == errors_before + 3, "overlapped tile: three gather errors");
    check(source.size() == 0, "overlapped tile: discarded beats consumed");
    check(oow_seen == expected_oow, "outside contributions counted after the overlapped tiles");

    // last gather of a volume with no tlast on beat 511, followed by 100 beats without tlast, and
    // the run ends with its last packet
    errors_before = error_pulses;
    queue_gather(512, 1'b0);
    source[$].last = 1'b0;
    queue_junk(100, -1);
    source[$].last = 1'b0;
    end_phase = END_LOAD;
    pulse_load(1'b0);
    wait_load_done();
    accumulate(0, 0, 0, 0, 1'b1);
    start_drain(0);
    check_packet(0, "end of volume: last tile");
    run_end_cycle = cycle;
    check(end_writes == 511 && end_writes_in_order && end_done_address == 510 && end_beats >= 512,
          $sformatf("end of volume: gather complete at beat 511 (%0d writes, word %0d with load_done)", end_writes, end_done_address));
    check(end_errors == 1 && end_error_cycle <= end_done_cycle + 1,
          $sformatf("end of volume: missing tlast counted once at beat 511 (%0d errors, %0d cycles from load_done)",
                    end_errors, end_error_cycle - end_done_cycle));
    check(end_phase == END_DISCARD && !load_idle, "end of volume: discard still going on after the last packet");

    // 400 more beats, tlast on the last, and beat 0 of the next volume right behind it
    queue_junk(400, -1);
    queue_gather(512, 1'b1);
    for (int wait_cycles = 0; wait_cycles < 3000 && end_phase != END_IDLE; wait_cycles++) begin
      @(posedge core_clk);
    end
    check(discard_stalls == 0, $sformatf("end of volume: tready high throughout the discard (%0d stalled cycles)", discard_stalls));
    check(end_phase == END_IDLE, "end of volume: discard ended by the tlast beat");
    repeat (300) @(posedge core_clk);
    check(end_beats + discard_beats == 512 + 500,
          $sformatf("end of volume: every beat through the tlast beat accepted (%0d of %0d)", end_beats + discard_beats, 512 + 500));
    check(discard_writes == 0 && discard_dones == 0 && discard_idle == 0,
          $sformatf("end of volume: discard with no bank write or load_done and load_idle low (%0d writes, %0d load_done, %0d idle cycles)",
                    discard_writes, discard_dones, discard_idle));
    check(load_idle && idle_cycles >= 290 && idle_ready == 0 && idle_beats == 0,
          $sformatf("end of volume: tready low while the loader is idle (%0d idle cycles, %0d with tready, %0d beats)",
                    idle_cycles, idle_ready, idle_beats));
    check(idle_writes == 0 && idle_dones == 0 && end_errors == 1 && source.size() == 512 - settle_beats,
          $sformatf("end of volume: nothing loaded or counted while idle (%0d writes, %0d load_done, %0d errors)",
                    idle_writes, idle_dones, end_errors));
    $display("end of volume: %0d beats discarded, the tlast beat %0d cycles after the last packet, %0d beats of the next volume taken before load_idle",
             discard_beats, discard_end_cycle - run_end_cycle, settle_beats);

    // the next volume starts on the waiting beats
    end_phase = END_OFF;
    pulse_load(1'b1);
    wait_load_done();
    accumulate(0, 0, 0, 0, 1'b1);
    start_drain(0);
    check_packet(0, "end of volume: first tile of the next volume");
    check(source.size() == 0 && error_pulses == errors_before + 1, "end of volume: next volume loaded whole with no gather error");

    // abort in mid-gather: discarded through its tlast, no load_done
    errors_before = error_pulses;
    done_before = done_pulses;
    queue_gather(512, 1'b0);
    pulse_load(1'b0);
    repeat (200) @(posedge core_clk);
    load_abort <= 1'b1;
    do begin
      @(posedge core_clk);
    end while (!load_idle);
    check(source.size() == 0, "aborted gather consumed through its tlast");
    check(done_pulses == done_before && error_pulses == errors_before, "aborted gather gives no load_done or error");
    repeat (4) @(posedge core_clk);
    check(!gather_tready, "tready low after the abort");
    load_abort <= 1'b0;

    // abort in a volume-start discard, a volume right behind it
    // beat 0 of that volume is taken in the cycle after the tlast, and the stream cannot withdraw
    // beat 1, so it sends the rest of the gather before a new volume
    gap_percent = 0;
    errors_before = error_pulses;
    done_before = done_pulses;
    samples_before = bank_samples;
    queue_junk(40, -1);
    queue_gather(512, 1'b1);
    pulse_load(1'b1);
    repeat ($urandom_range(5, 30)) @(posedge core_clk);
    abort_to_idle(ready_cycles, idle_taken);
    check(source.size() == 511 && bank_samples == samples_before && done_pulses == done_before,
          $sformatf("abort in a volume-start discard: 40 beats discarded, beat 0 of the volume behind them taken, nothing loaded (%0d of 552 beats taken, %0d samples, %0d load_done)",
                    552 - source.size(), bank_samples - samples_before, done_pulses - done_before));
    check(load_idle && ready_cycles == 0 && idle_taken == 0,
          $sformatf("abort in a volume-start discard: tready low while idle (%0d cycles with tready, %0d beats)", ready_cycles, idle_taken));
    image_new_volume("abort in a volume-start discard: volume offered after the abort");
    check(source.size() == 0 && done_pulses == done_before + 1 && error_pulses == errors_before,
          "abort in a volume-start discard: rest of the held gather discarded, the volume behind it loaded with no gather error");

    // abort after the last load of a run, beat 0 of the next volume held
    gap_percent = 0;
    errors_before = error_pulses;
    done_before = done_pulses;
    queue_gather(512, 1'b0);
    queue_gather(512, 1'b1);
    pulse_load(1'b0);
    wait_load_done();
    repeat ($urandom_range(1, 200)) @(posedge core_clk);
    check(load_idle && source.size() == 511, $sformatf("held beat: beat 0 of the next volume held after the last load (%0d beats left)", source.size()));
    abort_to_idle(ready_cycles, idle_taken);
    check(load_idle && ready_cycles == 0 && idle_taken == 0 && done_pulses == done_before + 1,
          $sformatf("held beat: tready low through the abort (%0d cycles with tready, %0d beats)", ready_cycles, idle_taken));
    image_new_volume("held beat: volume offered after the abort");
    check(source.size() == 0 && done_pulses == done_before + 2 && error_pulses == errors_before,
          "held beat: gather of the held beat discarded, the volume behind it loaded with no gather error");

    // abort while beat 0 of a volume waits in the input buffer
    gap_percent = 0;
    errors_before = error_pulses;
    done_before = done_pulses;
    samples_before = bank_samples;
    beats_before = beats_taken;
    queue_gather(512, 1'b1);
    pulse_load(1'b1);
    do begin
      @(posedge core_clk);
    end while (!(gather_tvalid && gather_tready));
    abort_to_idle(ready_cycles, idle_taken);
    check(abort_beats - beats_before == 1 && bank_samples == samples_before,
          $sformatf("abort with beat 0 buffered: %0d beats taken before the abort, %0d samples loaded", abort_beats - beats_before, bank_samples - samples_before));
    check(source.size() == 0 && done_pulses == done_before && error_pulses == errors_before,
          $sformatf("abort with beat 0 buffered: gather discarded through its tlast with no load_done or error (%0d beats left)", source.size()));
    check(load_idle && ready_cycles == 0 && idle_taken == 0,
          $sformatf("abort with beat 0 buffered: tready low while idle (%0d cycles with tready, %0d beats)", ready_cycles, idle_taken));
    image_new_volume("abort with beat 0 buffered: volume offered after the abort");
    check(source.size() == 0 && done_pulses == done_before + 1, "abort with beat 0 buffered: volume offered after the abort consumed");

    // abort in the first cycle of a volume start, beat 0 of a volume offered
    gap_percent = 0;
    done_before = done_pulses;
    samples_before = bank_samples;
    queue_gather(512, 1'b1);
    repeat (2) @(posedge core_clk);
    pulse_load(1'b1);
    load_abort <= 1'b1;
    repeat (4) @(posedge core_clk);
    check(load_idle && !gather_tready && source.size() == 511,
          $sformatf("abort in the first cycle of a volume start stops at once (%0d beats taken)", 512 - source.size()));
    check(bank_samples == samples_before && done_pulses == done_before, "abort in the first cycle of a volume start loads nothing");
    load_abort <= 1'b0;
    queue_gather(512, 1'b1);
    gap_percent = 20;
    pulse_load(1'b1);
    wait_load_done();
    accumulate(0, 0, 0, 0, 1'b1);
    start_drain(0);
    check_packet(0, "restart");
    check(source.size() == 0, "restart gather consumed");

    $display("%s", failed == 0 ? "BENCH PASS" : "BENCH FAIL");
    $display("datapath: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
