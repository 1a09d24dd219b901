module tfm_ray_issue
  import tfm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  tfm_config_t      core_config,
  input  logic             solver_clear,
  input  logic             job_valid,
  output logic             job_ready,
  input  logic             job_receive,
  input  logic             job_half,
  input  logic [2:0]       job_group,
  input  logic [15:0]      job_tile_x,
  input  logic [15:0]      job_tile_y,
  input  logic [15:0]      job_tile_z,
  output logic [LANES-1:0] ray_valid,
  input  logic [LANES-1:0] ray_ready,
  output tfm_ray_t         ray,
  output logic             issue_busy
);

  // pipeline control, every stage moves when the output register is free
  logic       advance;
  logic       ray_taken;
  logic [5:1] stage_valid;

  // job and ray counters
  logic        job_active;
  logic        job_kind_receive;
  logic        job_table_half;
  logic [2:0]  job_row;
  logic [15:0] tile_x;
  logic [15:0] tile_y;
  logic [15:0] tile_z;
  logic [5:0]  voxel;
  logic [2:0]  element_count;
  logic        last_element;
  logic        last_ray;
  logic        emit;

  assign last_element = job_kind_receive ? element_count == 3'd5 : element_count == 3'd3;
  assign last_ray = voxel == 6'd63 && last_element;
  assign emit = job_active && advance;
  assign job_ready = !solver_clear && (!job_active || (emit && last_ray));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      voxel <= '0;
      element_count <= '0;
    end else if (solver_clear) begin
      job_active <= 1'b0;
      voxel <= '0;
      element_count <= '0;
    end else if (job_valid && job_ready) begin
      job_active <= 1'b1;
      voxel <= '0;
      element_count <= '0;
    end else if (emit) begin
      job_active <= !last_ray;
      voxel <= last_element ? voxel + 6'd1 : voxel;
      element_count <= last_element ? 3'd0 : element_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      job_kind_receive <= job_receive;
      job_table_half <= job_half;
      job_row <= job_group;
      tile_x <= job_tile_x;
      tile_y <= job_tile_y;
      tile_z <= job_tile_z;
    end
  end

  // element and voxel of the ray
  logic [5:0]  transmit_element;
  logic [2:0]  column;
  logic [3:0]  row;
  logic [1:0]  offset_x;
  logic [1:0]  offset_y;
  logic [1:0]  offset_z;
  tfm_tag_t    tag;

  assign transmit_element = core_config.tx_element[element_count[1:0]];
  assign column = job_kind_receive ? element_count : 3'(transmit_element % 6'd6);
  assign row = job_kind_receive ? {1'b0, job_row} : 4'(transmit_element / 6'd6);
  assign offset_x = voxel[1:0];
  assign offset_y = voxel[3:2];
  assign offset_z = voxel[5:4];

  always_comb begin
    tag.receive = job_kind_receive;
    if (job_kind_receive) begin
      tag.address = {job_table_half, voxel, element_count[2:1]};
      tag.upper = element_count[0];
    end else begin
      tag.address = {1'b0, job_table_half, voxel, element_count[1]};
      tag.upper = element_count[0];
    end
  end

  // stage 1: positions, each axis modulo 2^16
  logic [15:0] element_x;
  logic [15:0] element_y;
  logic [15:0] element_z;
  logic [15:0] voxel_x;
  logic [15:0] voxel_y;
  logic [15:0] voxel_z;
  tfm_tag_t    tag_stage1;

  always_ff @(posedge clk) begin
    if (advance) begin
      element_x <= core_config.probe_origin_x + 16'(column) * core_config.pitch_col_x + 16'(row) * core_config.pitch_row_x;
      element_y <= core_config.probe_origin_y + 16'(column) * core_config.pitch_col_y + 16'(row) * core_config.pitch_row_y;
      element_z <= core_config.probe_origin_z + 16'(column) * core_config.pitch_col_z + 16'(row) * core_config.pitch_row_z;
      voxel_x <= tile_x + 16'(offset_x) * core_config.voxel_step_x;
      voxel_y <= tile_y + 16'(offset_y) * core_config.voxel_step_y;
      voxel_z <= tile_z + 16'(offset_z) * core_config.voxel_step_z;
      tag_stage1 <= tag;
    end
  end

  // stage 2: horizontal distances, wedge height and steel depth
  logic [16:0] difference_x;
  logic [16:0] difference_y;
  logic [15:0] distance_x;
  logic [15:0] distance_y;
  logic [15:0] height;
  logic [14:0] depth;
  tfm_tag_t    tag_stage2;

  assign difference_x = {voxel_x[15], voxel_x} - {element_x[15], element_x};
  assign difference_y = {voxel_y[15], voxel_y} - {element_y[15], element_y};

  always_ff @(posedge clk) begin
    if (advance) begin
      distance_x <= difference_x[16] ? 16'(-difference_x) : difference_x[15:0];
      distance_y <= difference_y[16] ? 16'(-difference_y) : difference_y[15:0];
      height <= element_z[15] ? -element_z : 16'd0;
      depth <= voxel_z[15] ? 15'd0 : voxel_z[14:0];
      tag_stage2 <= tag_stage1;
    end
  end

  // stage 3: squares, split on the low and high byte
  logic [23:0] square_x_low;
  logic [23:0] square_x_high;
  logic [23:0] square_y_low;
  logic [23:0] square_y_high;
  logic [23:0] square_h_low;
  logic [22:0] square_h_high;
  logic [22:0] square_p_low;
  logic [21:0] square_p_high;
  tfm_tag_t    tag_stage3;

  always_ff @(posedge clk) begin
    if (advance) begin
      square_x_low <= distance_x * distance_x[7:0];
      square_x_high <= distance_x * distance_x[15:8];
      square_y_low <= distance_y * distance_y[7:0];
      square_y_high <= distance_y * distance_y[15:8];
      square_h_low <= height * height[7:0];
      square_h_high <= height * height[15:8];
      square_p_low <= depth * depth[7:0];
      square_p_high <= depth * depth[14:8];
      tag_stage3 <= tag_stage2;
    end
  end

  // stage 4: D2, H2, P2
  logic [32:0] d2;
  logic [30:0] h2;
  logic [29:0] p2;
  tfm_tag_t    tag_stage4;

  always_ff @(posedge clk) begin
    if (advance) begin
      d2 <= {9'd0, square_x_low} + {1'b0, square_x_high, 8'd0} + {9'd0, square_y_low} + {1'b0, square_y_high, 8'd0};
      h2 <= 31'({7'd0, square_h_low} + {square_h_high, 8'd0});
      p2 <= 30'({7'd0, square_p_low} + {square_p_high, 8'd0});
      tag_stage4 <= tag_stage3;
    end
  end

  // stage 5: even normalization shift
  logic [32:0] magnitude;
  logic [3:0]  half_shift;

  assign magnitude = d2 | {2'd0, h2} | {3'd0, p2};

  always_comb begin
    half_shift = 4'd9;
    for (int shift = 8; shift >= 0; shift--) begin
      if (magnitude[32:16] >> (2 * shift) == 17'd0) begin
        half_shift = 4'(shift);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      ray.d2n <= 16'(d2 >> {half_shift, 1'b0});
      ray.h2n <= 16'(h2 >> {half_shift, 1'b0});
      ray.p2n <= 16'(p2 >> {half_shift, 1'b0});
      ray.hs <= half_shift;
      ray.tag <= tag_stage4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (solver_clear) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[4:1], emit};
    end
  end

  // lane select, lowest ready lane first
  always_comb begin
    ray_valid = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (ray_ready[lane]) begin
        ray_valid = '0;
        ray_valid[lane] = stage_valid[5];
      end
    end
  end

  assign ray_taken = |(ray_valid & ray_ready);
  assign advance = !stage_valid[5] || ray_taken;
  assign issue_busy = job_active || |stage_valid;

endmodule
