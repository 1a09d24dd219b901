module tb_solver_lane;
  import tfm_pkg::*;

  localparam int MAX_RAYS = 4096;
  localparam int RATE_LENGTH = 1280;
  localparam int RATE_BLOCK = 320;
  // the rate is taken over whole rounds of the six slots, because their
  // completions are not evenly spaced within a round
  localparam int RATE_SKIP = 280;
  localparam int RATE_RAYS = 960;
  localparam longint WATCHDOG_CYCLES = 200000;
  // six slots, the time unit input register, the time unit and its output
  localparam int LANE_CAPACITY = 9;
  localparam int HOLD_CYCLES = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] velocity_ratio;
  logic [15:0] wedge_slowness;
  logic [15:0] steel_slowness;
  logic        ray_valid;
  logic        ray_ready;
  tfm_ray_t    ray;
  logic        time_valid;
  logic        time_ready;
  logic [15:0] time_value;
  tfm_tag_t    time_tag;
  logic        lane_busy;

  tfm_solver_lane u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .velocity_ratio(velocity_ratio),
    .wedge_slowness(wedge_slowness),
    .steel_slowness(steel_slowness),
    .ray_valid     (ray_valid),
    .ray_ready     (ray_ready),
    .ray           (ray),
    .time_valid    (time_valid),
    .time_ready    (time_ready),
    .time_value    (time_value),
    .time_tag      (time_tag),
    .lane_busy     (lane_busy)
  );

  always #5 clk = !clk;

  // feed and check state
  bit          rate_mode;
  bit          hold_mode;
  int          vector_count;
  int          sent;
  int          received;
  int          errors;
  longint      cycle;
  longint      done_cycle [4096];
  logic [15:0] expected [2048];
  bit          pending [2048];
  bit          draining;
  bit          finished;

  // one ray a line: {K, W1, W2, D2n, H2n, P2n, hs[3:0], time}
  typedef logic [115:0] vector_t;
  localparam vector_t UNUSED = '1;

  vector_t vectors [MAX_RAYS];
  string   vector_file;
  int      file_count;

  function automatic logic [15:0] field(input int index, input int position);
    vector_t word;
    word = vectors[rate_mode ? index % RATE_BLOCK : index];
    case (position)
      0: return word[115:100];
      1: return word[99:84];
      2: return word[83:68];
      3: return word[67:52];
      4: return word[51:36];
      5: return word[35:20];
      6: return {12'd0, word[19:16]};
      default: return word[15:0];
    endcase
  endfunction

  function automatic bit same_config(input int index);
    return field(index, 0) == velocity_ratio && field(index, 1) == wedge_slowness && field(index, 2) == steel_slowness;
  endfunction

  always_comb begin
    ray = '0;
    ray.d2n = field(sent, 3);
    ray.h2n = field(sent, 4);
    ray.p2n = field(sent, 5);
    ray.hs = field(sent, 6)[3:0];
    ray.tag = tfm_tag_t'(sent[10:0]);
  end

  assign ray_valid = rst_n && !finished && !draining && sent < vector_count && same_config(sent);

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $fatal(1, "watchdog: %0d of %0d results after %0d cycles", received, vector_count, cycle);
    end

    if (ray_valid && ray_ready) begin
      if (pending[sent[10:0]]) begin
        $error("tag %0d reused while its ray is in flight", sent[10:0]);
        errors <= errors + 1;
      end
      expected[sent[10:0]] <= field(sent, 7);
      pending[sent[10:0]] <= 1'b1;
      sent <= sent + 1;
    end

    if (time_valid && time_ready) begin
      if (!pending[time_tag]) begin
        $error("result with tag %0d that is not in flight", time_tag);
        errors <= errors + 1;
      end else if (time_value !== expected[time_tag]) begin
        $error("ray %0d: time %04h, expected %04h", time_tag, time_value, expected[time_tag]);
        errors <= errors + 1;
      end
      pending[time_tag] <= 1'b0;
      done_cycle[received] <= cycle;
      received <= received + 1;
    end

    // the configuration changes only on an empty lane
    if (!draining && sent < vector_count && !same_config(sent) && !(ray_valid && ray_ready)) begin
      draining <= 1'b1;
    end
    if (draining && !lane_busy && received == sent) begin
      velocity_ratio <= field(sent, 0);
      wedge_slowness <= field(sent, 1);
      steel_slowness <= field(sent, 2);
      draining <= 1'b0;
    end

    time_ready <= hold_mode ? 1'b0 : rate_mode ? 1'b1 : ($urandom_range(3) != 0);
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "tests/cases/lane_rays.hex";
    for (int i = 0; i < MAX_RAYS; i++) vectors[i] = UNUSED;
    $readmemh(vector_file, vectors);
    file_count = 0;
    while (file_count < MAX_RAYS && vectors[file_count] !== UNUSED) file_count++;
    cycle = 0;
    errors = 0;
    finished = 1'b0;
    hold_mode = 1'b0;

    // check run, every ray of the file, with random stalls on time_ready
    rate_mode = 1'b0;
    vector_count = file_count;
    sent = 0;
    received = 0;
    draining = 1'b1;
    velocity_ratio = 16'd0;
    wedge_slowness = 16'd0;
    steel_slowness = 16'd0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    if (file_count < RATE_BLOCK) $fatal(1, "%s holds %0d rays, at least %0d needed", vector_file, file_count, RATE_BLOCK);
    wait (received == vector_count);
    $display("check: %0d rays, %0d errors", received, errors);

    // rate run, the first block four times over, rays back to back and
    // results taken at once
    @(posedge clk);
    wait (!lane_busy);
    @(negedge clk);
    rate_mode = 1'b1;
    vector_count = (file_count >= RATE_BLOCK) ? RATE_LENGTH : 0;
    sent = 0;
    received = 0;
    draining = 1'b1;
    wait (received == vector_count);
    @(posedge clk);
    finished = 1'b1;
    begin
      longint span;
      span = done_cycle[RATE_SKIP + RATE_RAYS - 1] - done_cycle[RATE_SKIP - 1];
      $display("FIGURE lane_cycles_per_ray %0d.%03d", span / longint'(RATE_RAYS), span % longint'(RATE_RAYS));
      if (span != 14 * RATE_RAYS) begin
        $error("steady-state rate is %0d cycles for %0d rays, %0d expected", span, RATE_RAYS, 14 * RATE_RAYS);
        errors = errors + 1;
      end
    end
    $display("rate: %0d rays, %0d errors in all", received, errors);

    // capacity run, results held back until the lane is full
    finished = 1'b0;
    hold_mode = 1'b1;
    @(negedge clk);
    vector_count = 2 * LANE_CAPACITY;
    sent = 0;
    received = 0;
    repeat (HOLD_CYCLES) @(posedge clk);
    $display("capacity: %0d rays taken with results held", sent);
    if (sent != LANE_CAPACITY) begin
      $error("lane took %0d rays with results held, %0d expected", sent, LANE_CAPACITY);
      errors = errors + 1;
    end
    @(negedge clk);
    hold_mode = 1'b0;
    wait (received == vector_count);
    @(posedge clk);
    finished = 1'b1;
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
