module tb_ray_issue;
  import tfm_pkg::*;
  import tb_solver_case_pkg::*;

  parameter int LANES = 2;

  localparam longint WATCHDOG_CYCLES = 50000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic [15:0]  words [FILE_WORDS];
  string        case_file;
  tfm_config_t  core_config;
  logic [351:0] config_bits;

  logic             solver_clear;
  logic             job_valid;
  logic             job_ready;
  logic             job_receive;
  logic             job_half;
  logic [2:0]       job_group;
  logic [LANES-1:0] ray_valid;
  logic [LANES-1:0] ray_ready;
  tfm_ray_t         ray;
  logic             issue_busy;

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

  // the seven jobs of a tile back to back; in the first run every lane is
  // always ready, in the second the lanes are ready at random
  bit     started;
  bit     random_ready;
  int     job;
  int     issued;
  int     errors;
  longint cycle;
  longint first_cycle;
  longint last_cycle;

  assign job_receive = job > 0;
  assign job_group = 3'(job > 0 ? job - 1 : 0);
  assign job_half = job > 0 ? job_group[0] : 1'b0;
  assign job_valid = started && job < 7;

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
    if (cycle > WATCHDOG_CYCLES) $fatal(1, "watchdog: %0d rays issued after %0d cycles", issued, cycle);
    ray_ready <= random_ready ? LANES'($urandom) : '1;

    if (job_valid && job_ready) begin
      job <= job + 1;
    end

    if ((ray_valid & ~lowest_ready) != '0) begin
      $error("ray_valid %b with ray_ready %b", ray_valid, ray_ready);
      errors <= errors + 1;
    end
    if ((ray_valid & ray_ready) != '0) begin
      int setup;
      setup = SETUPS_AT + 4 * issued;
      if (issued >= TILE_RAYS) begin
        $error("ray %0d issued beyond the last job", issued);
        errors <= errors + 1;
      end else if (ray.d2n !== words[setup] || ray.h2n !== words[setup + 1] || ray.p2n !== words[setup + 2] || 16'(ray.hs) !== words[setup + 3]) begin
        $error("ray %0d: setup %04h %04h %04h %0d, expected %04h %04h %04h %0d", issued, ray.d2n, ray.h2n, ray.p2n, ray.hs, words[setup], words[setup + 1], words[setup + 2], words[setup + 3]);
        errors <= errors + 1;
      end else if (ray.tag !== expected_tag(issued)) begin
        $error("ray %0d: tag %h, expected %h", issued, ray.tag, expected_tag(issued));
        errors <= errors + 1;
      end
      if (issued == 0) first_cycle <= cycle;
      last_cycle <= cycle;
      issued <= issued + 1;
    end
  end

  task automatic run_tile(input bit random);
    random_ready = random;
    job = 0;
    issued = 0;
    @(negedge clk);
    solver_clear = 1'b1;
    @(negedge clk);
    solver_clear = 1'b0;
    started = 1'b1;
    wait (issued == TILE_RAYS);
    repeat (10) @(posedge clk);
    started = 1'b0;
    if (issue_busy) begin
      $error("issue busy after the last ray");
      errors = errors + 1;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_file)) case_file = "tests/cases/solver_workload.hex";
    for (int i = 0; i < FILE_WORDS; i++) words[i] = 'x;
    $readmemh(case_file, words);
    if ($isunknown(words[FILE_WORDS - 1])) $fatal(1, "%s is shorter than %0d words", case_file, FILE_WORDS);
    for (int i = 0; i < CONFIG_WORDS; i++) config_bits[16 * (CONFIG_WORDS - 1 - i) +: 16] = words[i];
    core_config = tfm_config_t'(config_bits[$bits(tfm_config_t)-1:0]);
    cycle = 0;
    errors = 0;
    started = 1'b0;
    solver_clear = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // every lane ready: one ray a cycle with no gap at the job boundaries
    run_tile(1'b0);
    $display("FIGURE issue_cycles_per_tile %0d", last_cycle - first_cycle + 1);
    if (last_cycle - first_cycle + 1 != longint'(TILE_RAYS)) begin
      $error("%0d rays took %0d cycles with every lane ready", TILE_RAYS, last_cycle - first_cycle + 1);
      errors = errors + 1;
    end

    run_tile(1'b1);
    $display("%s: %0d errors", case_file, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
