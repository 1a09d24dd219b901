module tb_solver;
  import tfm_pkg::*;
  import tb_solver_case_pkg::*;

  parameter int LANES = 2;

  localparam int ALL_RAYS = TILE_RAYS + TRANSMIT_RAYS;
  // fill and drain of the issue pipeline, the loop and the time unit
  localparam int LATENCY_ALLOWANCE = 150;
  localparam longint WATCHDOG_CYCLES = 100000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic [15:0]   words [FILE_WORDS];
  string         case_file;
  tfm_config_t   core_config;
  logic [351:0]  config_bits;

  function automatic logic [15:0] transmit_time(input int transmit, input int voxel);
    return words[TIMES_AT + 64 * transmit + voxel];
  endfunction

  function automatic logic [15:0] receive_time(input int element, input int voxel);
    return words[TIMES_AT + 64 * (4 + element) + voxel];
  endfunction

  // solver
  logic                  solver_clear;
  logic                  job_valid;
  logic                  job_ready;
  logic                  job_receive;
  logic                  job_half;
  logic [2:0]            job_group;
  logic [LANES-1:0]      ray_valid;
  logic [LANES-1:0]      ray_ready;
  tfm_ray_t              ray;
  logic                  issue_busy;
  logic [LANES-1:0]      time_valid;
  logic [LANES-1:0]      time_ready;
  logic [LANES-1:0][15:0] time_value;
  tfm_tag_t [LANES-1:0]  time_tag;
  logic [LANES-1:0]      lane_busy;
  logic                  delay_p0_enable;
  logic                  delay_p0_write;
  logic [3:0]            delay_p0_mask;
  logic [8:0]            delay_p0_address;
  logic [31:0]           delay_p0_wdata;
  logic                  tx_p0_enable;
  logic                  tx_p0_write;
  logic [3:0]            tx_p0_mask;
  logic [7:0]            tx_p0_address;
  logic [31:0]           tx_p0_wdata;
  logic [1:0]            delay_half_ready;
  logic [1:0]            tx_half_ready;
  logic                  writer_busy;

  tfm_ray_issue #(.LANES(LANES)) u_ray_issue (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_config (core_config),
    .solver_clear(solver_clear),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_receive (job_receive),
    .job_half    (job_half),
    .job_group   (job_group),
    .job_tile_x  (words[CONFIG_WORDS]),
    .job_tile_y  (words[CONFIG_WORDS + 1]),
    .job_tile_z  (words[CONFIG_WORDS + 2]),
    .ray_valid   (ray_valid),
    .ray_ready   (ray_ready),
    .ray         (ray),
    .issue_busy  (issue_busy)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tfm_solver_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .velocity_ratio(core_config.velocity_ratio),
      .wedge_slowness(core_config.wedge_slowness),
      .steel_slowness(core_config.steel_slowness),
      .ray_valid     (ray_valid[lane]),
      .ray_ready     (ray_ready[lane]),
      .ray           (ray),
      .time_valid    (time_valid[lane]),
      .time_ready    (time_ready[lane]),
      .time_value    (time_value[lane]),
      .time_tag      (time_tag[lane]),
      .lane_busy     (lane_busy[lane])
    );
  end

  tfm_time_writer #(.LANES(LANES)) u_time_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .solver_clear    (solver_clear),
    .time_valid      (time_valid),
    .time_ready      (time_ready),
    .time_value      (time_value),
    .time_tag        (time_tag),
    .delay_p0_enable (delay_p0_enable),
    .delay_p0_write  (delay_p0_write),
    .delay_p0_mask   (delay_p0_mask),
    .delay_p0_address(delay_p0_address),
    .delay_p0_wdata  (delay_p0_wdata),
    .tx_p0_enable    (tx_p0_enable),
    .tx_p0_write     (tx_p0_write),
    .tx_p0_mask      (tx_p0_mask),
    .tx_p0_address   (tx_p0_address),
    .tx_p0_wdata     (tx_p0_wdata),
    .delay_half_ready(delay_half_ready),
    .tx_half_ready   (tx_half_ready),
    .writer_busy     (writer_busy)
  );

  // table models, port 0 with byte mask
  logic [31:0] delay_table [512];
  logic [31:0] tx_table [256];

  always @(posedge clk) begin
    if (delay_p0_enable && delay_p0_write) begin
      for (int b = 0; b < 4; b++) begin
        if (delay_p0_mask[b]) delay_table[delay_p0_address][8*b +: 8] <= delay_p0_wdata[8*b +: 8];
      end
    end
    if (tx_p0_enable && tx_p0_write) begin
      for (int b = 0; b < 4; b++) begin
        if (tx_p0_mask[b]) tx_table[tx_p0_address][8*b +: 8] <= tx_p0_wdata[8*b +: 8];
      end
    end
  end

  // jobs: transmit into half 0, receive groups 0 to 5 into half g mod 2, and
  // the same transmit job again into half 1; a group waits until the group
  // before it in the same half has been checked
  bit     started;
  int     job;
  int     errors;
  int     issued;
  int     groups_done;
  int     checks_done;
  bit     check_delay [2];
  bit     check_tx [2];
  int     tx_done;
  bit     group_checked [6];
  longint cycle;
  longint start_cycle;
  longint end_cycle;

  assign job_receive = job > 0 && job < 7;
  assign job_group = 3'(job_receive ? job - 1 : 0);
  assign job_half = job_receive ? job_group[0] : job == 7;
  assign job_valid = started && job < 8 && (job < 3 || job == 7 || group_checked[job - 3]);

  logic [LANES-1:0] lowest_ready;

  always_comb begin
    lowest_ready = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (ray_ready[lane]) begin
        lowest_ready = '0;
        lowest_ready[lane] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) $fatal(1, "watchdog: %0d rays issued, %0d checks after %0d cycles", issued, checks_done, cycle);

    if (job_valid && job_ready) begin
      if (job == 0) start_cycle <= cycle;
      job <= job + 1;
    end

    // issued rays against the model's setup and the issue order
    if ((ray_valid & ~lowest_ready) != '0) begin
      $error("ray_valid %b with ray_ready %b", ray_valid, ray_ready);
      errors <= errors + 1;
    end
    // once the first ray is out the issue must keep up, also across jobs
    if (issued > 0 && issued < ALL_RAYS && ray_ready != '0 && ray_valid == '0) begin
      $error("no ray for a ready lane after %0d rays", issued);
      errors <= errors + 1;
    end
    if ((ray_valid & ray_ready) != '0) begin
      int setup;
      setup = SETUPS_AT + 4 * (issued % TILE_RAYS);
      if (issued >= ALL_RAYS) begin
        $error("ray %0d issued beyond the last job", issued);
        errors <= errors + 1;
      end else if (ray.d2n !== words[setup] || ray.h2n !== words[setup + 1] || ray.p2n !== words[setup + 2] || 16'(ray.hs) !== words[setup + 3]) begin
        $error("ray %0d: setup %04h %04h %04h %0d, expected %04h %04h %04h %0d", issued, ray.d2n, ray.h2n, ray.p2n, ray.hs, words[setup], words[setup + 1], words[setup + 2], words[setup + 3]);
        errors <= errors + 1;
      end else if (ray.tag !== expected_tag(issued)) begin
        $error("ray %0d: tag %h, expected %h", issued, ray.tag, expected_tag(issued));
        errors <= errors + 1;
      end
      issued <= issued + 1;
    end

    // a table half is compared one cycle after its ready pulse, when its last write is in
    for (int h = 0; h < 2; h++) begin
      check_delay[h] <= delay_half_ready[h];
    end
    for (int h = 0; h < 2; h++) begin
      check_tx[h] <= tx_half_ready[h];
    end

    for (int h = 0; h < 2; h++) begin
      if (check_delay[h]) begin
        int group;
        group = groups_done;
        if (group % 2 != h) begin
          $error("delay half %0d ready where group %0d was due", h, group);
          errors <= errors + 1;
        end
        for (int v = 0; v < 64; v++) begin
          for (int p = 0; p < 3; p++) begin
            logic [31:0] want;
            want = {receive_time(6 * group + 2 * p + 1, v), receive_time(6 * group + 2 * p, v)};
            if (delay_table[{1'(h), 6'(v), 2'(p)}] !== want) begin
              $error("group %0d voxel %0d pair %0d: %08h, expected %08h", group, v, p, delay_table[{1'(h), 6'(v), 2'(p)}], want);
              errors <= errors + 1;
            end
          end
        end
        group_checked[group] <= 1'b1;
        groups_done <= groups_done + 1;
        checks_done <= checks_done + 1;
        if (group == 5) end_cycle <= cycle;
      end
    end

    for (int h = 0; h < 2; h++) begin
      if (check_tx[h]) begin
        if (tx_done != h) begin
          $error("transmit half %0d ready where half %0d was due", h, tx_done);
          errors <= errors + 1;
        end
        for (int v = 0; v < 64; v++) begin
          for (int p = 0; p < 2; p++) begin
            logic [31:0] want;
            want = {transmit_time(2 * p + 1, v), transmit_time(2 * p, v)};
            if (tx_table[{1'(h), 6'(v), 1'(p)}] !== want) begin
              $error("transmit half %0d voxel %0d pair %0d: %08h, expected %08h", h, v, p, tx_table[{1'(h), 6'(v), 1'(p)}], want);
              errors <= errors + 1;
            end
          end
        end
        tx_done <= tx_done + 1;
        checks_done <= checks_done + 1;
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_file)) case_file = "tests/cases/solver_workload.hex";
    for (int i = 0; i < FILE_WORDS; i++) words[i] = 'x;
    $readmemh(case_file, words);
    if ($isunknown(words[FILE_WORDS - 1])) $fatal(1, "%s is shorter than %0d words", case_file, FILE_WORDS);
    for (int i = 0; i < CONFIG_WORDS; i++) config_bits[16 * (CONFIG_WORDS - 1 - i) +: 16] = words[i];
    core_config = tfm_config_t'(config_bits[$bits(tfm_config_t)-1:0]);
    cycle = 0;
    errors = 0;
    job = 0;
    issued = 0;
    groups_done = 0;
    checks_done = 0;
    tx_done = 0;
    solver_clear = 1'b0;
    started = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    solver_clear = 1'b1;
    @(negedge clk);
    solver_clear = 1'b0;
    started = 1'b1;

    wait (checks_done == 8);
    @(posedge clk);
    if (issue_busy || lane_busy != '0 || writer_busy) begin
      $error("solver busy after the last table check");
      errors = errors + 1;
    end
    $display("FIGURE solver_tile_cycles %0d", end_cycle - start_cycle);
    if (end_cycle - start_cycle > longint'(TILE_RAYS * 14 / LANES + LATENCY_ALLOWANCE)) begin
      $error("tile took %0d cycles, limit %0d", end_cycle - start_cycle, TILE_RAYS * 14 / LANES + LATENCY_ALLOWANCE);
      errors = errors + 1;
    end
    $display("%s: %0d rays, %0d errors", case_file, issued, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
