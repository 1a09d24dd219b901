package tfm_pkg;

  localparam int LANE_LATENCY = 3;
  localparam int SCAN_CHAINS = 12;

  typedef struct packed {
    logic [15:0] probe_origin_x;
    logic [15:0] probe_origin_y;
    logic [15:0] probe_origin_z;
    logic [15:0] pitch_col_x;
    logic [15:0] pitch_col_y;
    logic [15:0] pitch_col_z;
    logic [15:0] pitch_row_x;
    logic [15:0] pitch_row_y;
    logic [15:0] pitch_row_z;
    logic [3:0][5:0] tx_element;
    logic [15:0] velocity_ratio;
    logic [15:0] wedge_slowness;
    logic [15:0] steel_slowness;
    logic [15:0] volume_origin_x;
    logic [15:0] volume_origin_y;
    logic [15:0] volume_origin_z;
    logic [15:0] voxel_step_x;
    logic [15:0] voxel_step_y;
    logic [15:0] voxel_step_z;
    logic [7:0] tiles_x_m1;
    logic [7:0] tiles_y_m1;
    logic [7:0] tiles_z_m1;
    logic [9:0] window_start;
  } tfm_config_t;

  typedef struct packed {
    logic receive;
    logic [8:0] address;
    logic upper;
  } tfm_tag_t;

  typedef struct packed {
    logic [15:0] d2n;
    logic [15:0] h2n;
    logic [15:0] p2n;
    logic [3:0] hs;
    tfm_tag_t tag;
  } tfm_ray_t;

endpackage
