module tfm_adder_tree
  import tfm_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_sync_n,

  input  logic             lane_valid,
  input  logic [5:0]       voxel,
  input  logic             first,
  input  logic             last,
  input  logic             half,

  input  logic [5:0]       sample_valid,
  input  logic [5:0][15:0] sample,

  output logic             acc_done,

  input  logic             drain_read_valid,
  output logic             drain_read_ready,
  input  logic [7:0]       drain_read_address,
  output logic             drain_data_valid,
  output logic [31:0]      drain_data,

  output logic             psum_p0_enable,
  output logic             psum_p0_write,
  output logic [3:0]       psum_p0_mask,
  output logic [7:0]       psum_p0_address,
  output logic [31:0]      psum_p0_wdata,
  output logic             psum_p1_enable,
  output logic [7:0]       psum_p1_address,
  input  logic [31:0]      psum_p1_rdata
);

  localparam int READ_STAGE = LANE_LATENCY - 1;
  localparam int SUM_STAGE = LANE_LATENCY;
  localparam int WRITE_STAGE = LANE_LATENCY + 1;

  // voxel tag, stage 0 is the request cycle
  logic [WRITE_STAGE:0]      tag_valid;
  logic [WRITE_STAGE:0][5:0] tag_voxel;
  logic [WRITE_STAGE:0]      tag_first;
  logic [WRITE_STAGE:0]      tag_last;
  logic [WRITE_STAGE:0]      tag_half;

  assign tag_valid[0] = lane_valid;
  assign tag_voxel[0] = voxel;
  assign tag_first[0] = first;
  assign tag_last[0] = last;
  assign tag_half[0] = half;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tag_valid[WRITE_STAGE:1] <= '0;
    end else begin
      tag_valid[WRITE_STAGE:1] <= tag_valid[WRITE_STAGE-1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    tag_voxel[WRITE_STAGE:1] <= tag_voxel[WRITE_STAGE-1:0];
    tag_first[WRITE_STAGE:1] <= tag_first[WRITE_STAGE-1:0];
    tag_last[WRITE_STAGE:1] <= tag_last[WRITE_STAGE-1:0];
    tag_half[WRITE_STAGE:1] <= tag_half[WRITE_STAGE-1:0];
  end

  // read port: the read-modify-write read wins, the drain takes the other cycles
  logic rmw_read;
  logic drain_grant;
  logic drain_access;

  assign rmw_read = tag_valid[READ_STAGE] && !tag_first[READ_STAGE];
  assign drain_read_ready = !rmw_read;
  assign drain_grant = drain_read_valid && drain_read_ready;
  assign psum_p1_enable = rmw_read || drain_read_valid;
  assign psum_p1_address = rmw_read ? {tag_half[READ_STAGE], tag_voxel[READ_STAGE], 1'b0} : drain_read_address;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      drain_access <= 1'b0;
      drain_data_valid <= 1'b0;
    end else begin
      drain_access <= drain_grant;
      drain_data_valid <= drain_access;
    end
  end

  // read data lands after the falling edge, so it is captured with no logic in front
  logic [31:0] psum_word;

  always_ff @(posedge core_clk) begin
    psum_word <= psum_p1_rdata;
  end

  assign drain_data = psum_word;

  // sum of the six lanes
  logic signed [16:0] sum_01;
  logic signed [16:0] sum_23;
  logic signed [16:0] sum_45;
  logic signed [18:0] sum_all;
  logic signed [18:0] lane_sum;

  assign sum_01 = $signed(sample[0]) + $signed(sample[1]);
  assign sum_23 = $signed(sample[2]) + $signed(sample[3]);
  assign sum_45 = $signed(sample[4]) + $signed(sample[5]);
  assign sum_all = 19'(sum_01) + 19'(sum_23) + 19'(sum_45);

  always_ff @(posedge core_clk) begin
    lane_sum <= sum_all;
  end

  // partial-sum write, two cycles after its read
  // the first gather of a tile writes its sum without adding
  logic [31:0] lane_sum_wide;

  assign lane_sum_wide = {{13{lane_sum[18]}}, lane_sum};
  assign psum_p0_enable = tag_valid[WRITE_STAGE];
  assign psum_p0_write = tag_valid[WRITE_STAGE];
  assign psum_p0_mask = 4'hf;
  assign psum_p0_address = {tag_half[WRITE_STAGE], tag_voxel[WRITE_STAGE], 1'b0};
  assign psum_p0_wdata = tag_first[WRITE_STAGE] ? lane_sum_wide : psum_word + lane_sum_wide;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= tag_valid[SUM_STAGE] && tag_last[SUM_STAGE];
    end
  end

  // memory cases
  always_ff @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      assert (sample_valid == {6{tag_valid[SUM_STAGE]}});
      assert (!(rmw_read && drain_grant));
      assert (!(psum_p0_enable && psum_p1_enable && psum_p0_address == psum_p1_address));
    end
  end

  // a drain read, once raised, waits unchanged for its grant
  always_ff @(posedge core_clk) begin
    if (core_rst_sync_n && $past(core_rst_sync_n) && $past(drain_read_valid && !drain_read_ready)) begin
      assert (drain_read_valid && drain_read_address == $past(drain_read_address));
    end
  end

  // voxels of one gather follow three cycles apart, so some stage always holds the half in use
  generate
    for (genvar s = 0; s <= WRITE_STAGE; s++) begin : g_half_check
      always_ff @(posedge core_clk) begin
        if (core_rst_sync_n) begin
          assert (!(drain_grant && tag_valid[s] && drain_read_address[7] == tag_half[s]));
        end
      end
    end
  endgenerate

endmodule
