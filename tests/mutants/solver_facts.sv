module solver_facts
  import tfm_pkg::*;
  import ray_class_pkg::*;
#(
  parameter int LANES = 3
) (
  input tfm_config_t                config_core,

  // sequencer
  input logic [1:0]                 state,
  input logic                       config_take,
  input logic                       initialize,
  input logic                       solver_clear,
  input logic                       run_req_seen,
  input logic                       jobs_pending,
  input logic                       job_receive,
  input logic                       job_half,
  input logic [2:0]                 job_group,
  input logic                       solver_parity,
  input logic [7:0]                 solver_x,
  input logic [7:0]                 solver_y,
  input logic [7:0]                 solver_z,
  input logic [2:0]                 acc_group,
  input logic                       acc_parity,
  input logic [7:0]                 acc_x,
  input logic [7:0]                 acc_y,
  input logic [7:0]                 acc_z,
  input logic                       gather_accumulating,
  input logic                       volume_accumulated,
  input logic [1:0]                 delay_free,
  input logic [1:0]                 delay_ready,
  input logic [1:0]                 tx_free,
  input logic [1:0]                 tx_ready,
  input logic [1:0]                 tx_available,

  // ray issue
  input logic                       job_active,
  input logic                       job_kind_receive,
  input logic                       job_table_half,
  input logic [5:0]                 voxel,
  input logic [2:0]                 element_count,
  input logic [5:1]                 stage_valid,
  input tfm_tag_t [5:1]             stage_tag,

  // rays of each class held in each solver lane
  input logic [LANES-1:0][3:0][3:0] lane_held,

  // time writer
  input logic [1:0][8:0]            delay_count,
  input logic [1:0][7:0]            tx_count,
  input logic [1:0]                 delay_half_ready,
  input logic [1:0]                 tx_half_ready
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] ABORTING = 2'd2;
  localparam logic [1:0] FIN = 2'd3;

  // ray classes: receive rays of delay half 0 and 1, transmit rays of
  // transmit half 0 and 1
  localparam int CLASSES = 4;

  // rays still to be issued by the ray issue's job
  logic [3:0]  job_class;
  logic [9:0]  job_rays;
  logic [9:0]  issued;

  assign job_class = job_kind_receive ? (job_table_half ? 4'b0010 : 4'b0001)
                                      : (job_table_half ? 4'b1000 : 4'b0100);
  assign issued = job_kind_receive ? 10'(voxel) * 10'd6 + 10'(element_count)
                                   : 10'(voxel) * 10'd4 + 10'(element_count);
  assign job_rays = (job_kind_receive ? 10'd384 : 10'd256) - issued;

  // rays of each class in flight, and written
  logic [CLASSES-1:0][10:0] to_issue;
  logic [CLASSES-1:0][10:0] in_issue;
  logic [CLASSES-1:0][10:0] in_lanes;
  logic [CLASSES-1:0][10:0] written;
  logic [CLASSES-1:0][10:0] total;
  logic [CLASSES-1:0][10:0] size;
  logic [CLASSES-1:0]       free;
  logic [CLASSES-1:0]       ready;
  logic [CLASSES-1:0]       pulse;
  logic [CLASSES-1:0]       filling;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      to_issue[c] = job_active && job_class[c] ? 11'(job_rays) : 11'd0;
      in_issue[c] = '0;
      for (int k = 1; k <= 5; k++) begin
        in_issue[c] = in_issue[c] + 11'(stage_valid[k] && ray_class(stage_tag[k])[c]);
      end
      in_lanes[c] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        in_lanes[c] = in_lanes[c] + 11'(lane_held[lane][c]);
      end
    end
    written = {11'(tx_count[1]), 11'(tx_count[0]), 11'(delay_count[1]), 11'(delay_count[0])};
    size = {11'd256, 11'd256, 11'd384, 11'd384};
    free = {tx_free, delay_free};
    ready = {tx_ready, delay_ready};
    pulse = {tx_half_ready, delay_half_ready};
    for (int c = 0; c < CLASSES; c++) begin
      total[c] = to_issue[c] + in_issue[c] + in_lanes[c] + written[c];
      filling[c] = !free[c] && !ready[c] && !pulse[c];
    end
  end

  // positions of the solver and of the accumulation, in tiles of the volume
  logic [7:0] next_x;
  logic [7:0] next_y;
  logic [7:0] next_z;
  logic       last_tile;
  logic       same_tile;
  logic       next_tile;
  logic [2:0] solver_group;
  logic [3:0] lead;

  always_comb begin
    next_x = acc_x + 8'd1;
    next_y = acc_y;
    next_z = acc_z;
    if (acc_x == config_core.tiles_x_m1) begin
      next_x = '0;
      next_y = acc_y + 8'd1;
      if (acc_y == config_core.tiles_y_m1) begin
        next_y = '0;
        next_z = acc_z + 8'd1;
      end
    end
  end

  assign last_tile = {acc_x, acc_y, acc_z} == {config_core.tiles_x_m1, config_core.tiles_y_m1, config_core.tiles_z_m1};
  assign same_tile = {solver_x, solver_y, solver_z} == {acc_x, acc_y, acc_z};
  assign next_tile = {solver_x, solver_y, solver_z} == {next_x, next_y, next_z};
  assign solver_group = job_receive ? job_group : 3'd0;

  // receive jobs taken less groups accumulated
  assign lead = same_tile ? 4'(solver_group) - 4'(acc_group) : 4'd6 + 4'(solver_group) - 4'(acc_group);

  // phases of the run
  logic running;
  logic empty;
  logic settled;

  assign running = state == RUN && !config_take && !initialize;
  assign settled = state == ABORTING && !solver_clear;
  assign empty = state == IDLE || (state == RUN && config_take) || settled || state == FIN;

  // the claim of the transmit half: a transmit job on offer finds its half free
  logic tx_offered;

  assign tx_offered = state == RUN && run_req_seen && jobs_pending && !job_receive;

  always_comb begin
    // phases
    assert (!(config_take && initialize));
    assert (!config_take || (state == RUN && solver_clear));
    assert (!(state == RUN && solver_clear) || config_take);
    assert (!(state == IDLE && initialize));
    assert (!(state == FIN && initialize));
    assert (!(running && solver_clear));

    // the claim
    assert (!tx_offered || tx_available[job_half]);

    // rays in flight: every class is filling with all its rays, or has none
    for (int c = 0; c < CLASSES; c++) begin
      assert (written[c] < size[c]);
      assert (!(free[c] && ready[c]));
      assert (!(free[c] && pulse[c]));
      assert (!(ready[c] && pulse[c]));
      assert (!running || total[c] == (filling[c] ? size[c] : 11'd0));
      assert (!empty || to_issue[c] == 0);
      assert (!empty || in_issue[c] == 0);
      assert (!empty || written[c] + in_lanes[c] <= 11'd27);
      assert (!(state == IDLE || state == FIN || (state == RUN && config_take)) || in_lanes[c] == 0);
      assert (!(settled || state == IDLE || state == FIN) || !pulse[c]);
      assert (!(state == FIN) || written[c] == 0);
    end
    assert (!empty || !job_active);
    assert (!empty || stage_valid == '0);
    assert (!initialize || (delay_free == 2'b11 && tx_free == 2'b11 && delay_ready == '0 && tx_ready == '0));
    assert (!initialize || (!job_active && stage_valid == '0 && in_lanes == '0 && written == '0));
    assert (!initialize || (delay_half_ready == '0 && tx_half_ready == '0));
    assert (!initialize || !jobs_pending);
    assert (!(initialize || (state == RUN && config_take))
         || ({acc_x, acc_y, acc_z} == '0 && acc_group == '0 && !acc_parity
             && !gather_accumulating && !volume_accumulated));
    assert (!(state == RUN && config_take) || !jobs_pending);
    assert (state == RUN || !jobs_pending);

    // the ray issue's counters
    assert (job_active || (voxel == '0 && element_count == '0));
    assert (!job_active || element_count <= (job_kind_receive ? 3'd5 : 3'd3));

    // job order and the lead of the solver over the accumulation
    assert (job_group <= 3'd5);
    assert (acc_group <= 3'd5);
    assert (job_receive || job_group == '0);
    assert (!job_receive || job_half == job_group[0]);
    assert (!running || job_receive || job_half == solver_parity);
    assert (!running || same_tile || next_tile);
    assert (!running || lead <= 4'd2);
    assert (!running || !same_tile || solver_group >= acc_group);
    assert (!running || !same_tile || solver_parity == acc_parity);
    assert (!running || !next_tile || same_tile || solver_parity != acc_parity);
    assert (!running || acc_x <= config_core.tiles_x_m1);
    assert (!running || acc_y <= config_core.tiles_y_m1);
    assert (!running || volume_accumulated || acc_z <= config_core.tiles_z_m1);
    assert (!running || !jobs_pending || solver_z <= config_core.tiles_z_m1);
    assert (!running || !jobs_pending || solver_x <= config_core.tiles_x_m1);
    assert (!running || !jobs_pending || solver_y <= config_core.tiles_y_m1);
    assert (!running || jobs_pending || (!job_receive && solver_x == '0 && solver_y == '0
                                      && solver_z == config_core.tiles_z_m1 + 8'd1));
    assert (!running || !volume_accumulated
         || ({acc_x, acc_y, acc_z} == {16'd0, config_core.tiles_z_m1 + 8'd1} && acc_group == '0
             && !gather_accumulating));
    assert (!(state == FIN) || !gather_accumulating);
    assert (!running || !volume_accumulated || !jobs_pending);
    assert (!running || !jobs_pending || volume_accumulated || !last_tile || same_tile);

    // halves in use
    assert (!running || delay_free[acc_group[0]] == (lead == 4'd0));
    assert (!running || delay_free[!acc_group[0]] == (lead <= 4'd1));
    assert (!running || tx_free[acc_parity] == !(!same_tile || job_receive));
    assert (!running || tx_free[!acc_parity] == !(!same_tile && job_receive));
    assert (!gather_accumulating || !running || (delay_ready[acc_group[0]] && tx_ready[acc_parity]));
  end

endmodule
