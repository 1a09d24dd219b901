module tfm_regs
  import tfm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ahb-lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  // sequential and nonsequential transfers are alike, and hburst, hprot,
  // hmastlock and hwdata[31:30] carry nothing that the map uses
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // run handshake and configuration
  output tfm_config_t config_fabric,
  output logic        run_req,
  input  logic        run_ack_seen,
  input  logic        run_fin_seen,
  input  logic        core_reset_seen,
  input  logic [31:0] oow_count,
  input  logic [15:0] gather_errors
);

  // ID: bits 31:8 name the block; bits 7:0 are the revision field, bits 7:4
  // the metal step and 3:0 the revision, each bit from a tie cell of its own
  localparam logic [23:0] BLOCK_ID = 24'h48544D;
  localparam logic [7:0] REVISION_FIELD = 8'h01;

  logic [7:0] revision_field;

  tfm_id_strap #(.VALUE(REVISION_FIELD)) u_id_strap (
    .value (revision_field)
  );

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] WORD_OOW_COUNT = 10'h005;
  localparam logic [9:0] WORD_GATHER_ERRORS = 10'h006;
  localparam logic [9:0] WORD_PROBE_ORIGIN_X = 10'h010;
  localparam logic [9:0] WORD_PROBE_ORIGIN_Y = 10'h011;
  localparam logic [9:0] WORD_PROBE_ORIGIN_Z = 10'h012;
  localparam logic [9:0] WORD_PITCH_COL_X = 10'h013;
  localparam logic [9:0] WORD_PITCH_COL_Y = 10'h014;
  localparam logic [9:0] WORD_PITCH_COL_Z = 10'h015;
  localparam logic [9:0] WORD_PITCH_ROW_X = 10'h016;
  localparam logic [9:0] WORD_PITCH_ROW_Y = 10'h017;
  localparam logic [9:0] WORD_PITCH_ROW_Z = 10'h018;
  localparam logic [9:0] WORD_TX_ELEMENTS = 10'h019;
  localparam logic [9:0] WORD_VELOCITY_RATIO = 10'h01A;
  localparam logic [9:0] WORD_WEDGE_SLOWNESS = 10'h01B;
  localparam logic [9:0] WORD_STEEL_SLOWNESS = 10'h01C;
  localparam logic [9:0] WORD_VOLUME_ORIGIN_X = 10'h020;
  localparam logic [9:0] WORD_VOLUME_ORIGIN_Y = 10'h021;
  localparam logic [9:0] WORD_VOLUME_ORIGIN_Z = 10'h022;
  localparam logic [9:0] WORD_VOXEL_STEP_X = 10'h023;
  localparam logic [9:0] WORD_VOXEL_STEP_Y = 10'h024;
  localparam logic [9:0] WORD_VOXEL_STEP_Z = 10'h025;
  localparam logic [9:0] WORD_TILE_COUNT = 10'h026;
  localparam logic [9:0] WORD_WINDOW_START = 10'h027;

  typedef enum logic [2:0] {
    WAIT_IDLE  = 3'd0,
    IDLE       = 3'd1,
    REQ        = 3'd2,
    RUN        = 3'd3,
    DONE_WAIT  = 3'd4,
    ABORT_WAIT = 3'd5
  } run_state_t;

  run_state_t  state;
  run_state_t  state_next;
  logic        abort_held;

  logic [2:0]  irq_status;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_enable_next;
  logic [31:0] oow_register;
  logic [31:0] oow_register_next;
  logic [15:0] gather_errors_register;
  logic [15:0] gather_errors_register_next;
  tfm_config_t config_next;

  // data phase registers
  logic        write_pending;
  logic [9:0]  write_word;
  logic        control_wait;
  logic        start_request;
  logic        abort_request;
  logic        error_first;

  // address phase decode
  logic        transfer;
  logic [9:0]  word;
  logic        mapped;
  logic        read_only;
  logic        configuration;
  logic        run_locked;
  logic        address_error;

  assign transfer = hsel && hready && htrans[1];
  assign word = haddr[11:2];

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    configuration = 1'b0;
    case (word)
      WORD_ID, WORD_STATUS, WORD_OOW_COUNT, WORD_GATHER_ERRORS: begin
        read_only = 1'b1;
      end
      WORD_CONTROL, WORD_IRQ_STATUS, WORD_IRQ_ENABLE: begin
        read_only = 1'b0;
      end
      WORD_PROBE_ORIGIN_X, WORD_PROBE_ORIGIN_Y, WORD_PROBE_ORIGIN_Z,
      WORD_PITCH_COL_X, WORD_PITCH_COL_Y, WORD_PITCH_COL_Z,
      WORD_PITCH_ROW_X, WORD_PITCH_ROW_Y, WORD_PITCH_ROW_Z,
      WORD_TX_ELEMENTS, WORD_VELOCITY_RATIO, WORD_WEDGE_SLOWNESS,
      WORD_STEEL_SLOWNESS, WORD_VOLUME_ORIGIN_X, WORD_VOLUME_ORIGIN_Y,
      WORD_VOLUME_ORIGIN_Z, WORD_VOXEL_STEP_X, WORD_VOXEL_STEP_Y,
      WORD_VOXEL_STEP_Z, WORD_TILE_COUNT, WORD_WINDOW_START: begin
        configuration = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // the decisions see the state as it is after this edge, so that a
  // transfer behind a START or a configuration write sees its effect
  assign run_locked = state_next == REQ || state_next == RUN;

  assign address_error = hsize != 3'b010 || haddr[1:0] != 2'b00 || !mapped
                         || (hwrite && read_only)
                         || (hwrite && configuration && run_locked);

  // control write
  logic transfer_refused;
  logic control_write;
  logic start_refused;

  assign transfer_refused = transfer && address_error;
  assign control_write = transfer && hwrite && !address_error && word == WORD_CONTROL;

  // a write to CONTROL always takes one wait state, in which hwdata is
  // registered, so hreadyout and hresp never depend on hwdata. START is
  // refused on the run state after the edge that ends the wait state, and
  // START and ABORT act at the edge that ends the data phase.
  assign start_refused = control_wait && hwdata[0] && !hwdata[1]
                         && (state_next != IDLE || core_reset_seen);

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_word <= '0;
      control_wait <= 1'b0;
      start_request <= 1'b0;
      abort_request <= 1'b0;
      error_first <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      write_pending <= transfer && hwrite && !address_error && word != WORD_CONTROL;
      control_wait <= control_write;
      start_request <= control_wait && hwdata[0] && !hwdata[1] && !start_refused;
      abort_request <= control_wait && hwdata[1];
      error_first <= transfer_refused || start_refused;
      hreadyout <= !(transfer_refused || start_refused || control_write);
      hresp <= transfer_refused || start_refused || error_first;
      if (transfer) begin
        write_word <= word;
      end
    end
  end

  // run state
  logic done_event;
  logic aborted_event;
  logic lost_event;

  always_comb begin
    state_next = state;
    case (state)
      WAIT_IDLE: begin
        if (!run_ack_seen || core_reset_seen) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (start_request) begin
          state_next = REQ;
        end
      end
      REQ: begin
        if (core_reset_seen) begin
          state_next = IDLE;
        end else if (run_ack_seen) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (core_reset_seen) begin
          state_next = IDLE;
        end else if (abort_request || abort_held) begin
          state_next = ABORT_WAIT;
        end else if (run_fin_seen) begin
          state_next = DONE_WAIT;
        end
      end
      DONE_WAIT, ABORT_WAIT: begin
        if (!run_ack_seen || core_reset_seen) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = WAIT_IDLE;
      end
    endcase
  end

  assign done_event = state == DONE_WAIT && state_next == IDLE;
  assign aborted_event = state == ABORT_WAIT && state_next == IDLE;
  assign lost_event = (state == REQ || state == RUN) && core_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_IDLE;
      abort_held <= 1'b0;
      run_req <= 1'b0;
    end else begin
      state <= state_next;
      abort_held <= (abort_held || (state == REQ && abort_request)) && (state_next == REQ || state_next == RUN);
      run_req <= state_next == REQ || state_next == RUN;
    end
  end

  // interrupt
  always_comb begin
    irq_status_next = irq_status;
    if (write_pending && write_word == WORD_IRQ_STATUS) begin
      irq_status_next = irq_status & ~hwdata[2:0];
    end
    irq_status_next = irq_status_next | {lost_event, aborted_event, done_event};
  end

  always_comb begin
    irq_enable_next = irq_enable;
    if (write_pending && write_word == WORD_IRQ_ENABLE) begin
      irq_enable_next = hwdata[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status & irq_enable);
    end
  end

  // counters of the last completed run
  always_comb begin
    oow_register_next = oow_register;
    gather_errors_register_next = gather_errors_register;
    if (state == RUN && state_next == DONE_WAIT) begin
      oow_register_next = oow_count;
      gather_errors_register_next = gather_errors;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oow_register <= '0;
      gather_errors_register <= '0;
    end else begin
      oow_register <= oow_register_next;
      gather_errors_register <= gather_errors_register_next;
    end
  end

  // configuration
  always_comb begin
    config_next = config_fabric;
    if (write_pending) begin
      case (write_word)
        WORD_PROBE_ORIGIN_X: config_next.probe_origin_x = hwdata[15:0];
        WORD_PROBE_ORIGIN_Y: config_next.probe_origin_y = hwdata[15:0];
        WORD_PROBE_ORIGIN_Z: config_next.probe_origin_z = hwdata[15:0];
        WORD_PITCH_COL_X: config_next.pitch_col_x = hwdata[15:0];
        WORD_PITCH_COL_Y: config_next.pitch_col_y = hwdata[15:0];
        WORD_PITCH_COL_Z: config_next.pitch_col_z = hwdata[15:0];
        WORD_PITCH_ROW_X: config_next.pitch_row_x = hwdata[15:0];
        WORD_PITCH_ROW_Y: config_next.pitch_row_y = hwdata[15:0];
        WORD_PITCH_ROW_Z: config_next.pitch_row_z = hwdata[15:0];
        WORD_TX_ELEMENTS: begin
          config_next.tx_element[0] = hwdata[5:0];
          config_next.tx_element[1] = hwdata[13:8];
          config_next.tx_element[2] = hwdata[21:16];
          config_next.tx_element[3] = hwdata[29:24];
        end
        WORD_VELOCITY_RATIO: config_next.velocity_ratio = hwdata[15:0];
        WORD_WEDGE_SLOWNESS: config_next.wedge_slowness = hwdata[15:0];
        WORD_STEEL_SLOWNESS: config_next.steel_slowness = hwdata[15:0];
        WORD_VOLUME_ORIGIN_X: config_next.volume_origin_x = hwdata[15:0];
        WORD_VOLUME_ORIGIN_Y: config_next.volume_origin_y = hwdata[15:0];
        WORD_VOLUME_ORIGIN_Z: config_next.volume_origin_z = hwdata[15:0];
        WORD_VOXEL_STEP_X: config_next.voxel_step_x = hwdata[15:0];
        WORD_VOXEL_STEP_Y: config_next.voxel_step_y = hwdata[15:0];
        WORD_VOXEL_STEP_Z: config_next.voxel_step_z = hwdata[15:0];
        WORD_TILE_COUNT: begin
          config_next.tiles_x_m1 = hwdata[7:0];
          config_next.tiles_y_m1 = hwdata[15:8];
          config_next.tiles_z_m1 = hwdata[23:16];
        end
        WORD_WINDOW_START: config_next.window_start = hwdata[9:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_fabric <= '0;
    end else begin
      config_fabric <= config_next;
    end
  end

  // read data, taken from the values after this edge
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID: read_value = {BLOCK_ID, revision_field};
      WORD_STATUS: read_value[3:0] = {run_ack_seen, core_reset_seen, state_next == RUN, state_next != IDLE};
      WORD_IRQ_STATUS: read_value[2:0] = irq_status_next;
      WORD_IRQ_ENABLE: read_value[2:0] = irq_enable_next;
      WORD_OOW_COUNT: read_value = oow_register_next;
      WORD_GATHER_ERRORS: read_value[15:0] = gather_errors_register_next;
      WORD_PROBE_ORIGIN_X: read_value[15:0] = config_next.probe_origin_x;
      WORD_PROBE_ORIGIN_Y: read_value[15:0] = config_next.probe_origin_y;
      WORD_PROBE_ORIGIN_Z: read_value[15:0] = config_next.probe_origin_z;
      WORD_PITCH_COL_X: read_value[15:0] = config_next.pitch_col_x;
      WORD_PITCH_COL_Y: read_value[15:0] = config_next.pitch_col_y;
      WORD_PITCH_COL_Z: read_value[15:0] = config_next.pitch_col_z;
      WORD_PITCH_ROW_X: read_value[15:0] = config_next.pitch_row_x;
      WORD_PITCH_ROW_Y: read_value[15:0] = config_next.pitch_row_y;
      WORD_PITCH_ROW_Z: read_value[15:0] = config_next.pitch_row_z;
      WORD_TX_ELEMENTS: begin
        read_value[5:0] = config_next.tx_element[0];
        read_value[13:8] = config_next.tx_element[1];
        read_value[21:16] = config_next.tx_element[2];
        read_value[29:24] = config_next.tx_element[3];
      end
      WORD_VELOCITY_RATIO: read_value[15:0] = config_next.velocity_ratio;
      WORD_WEDGE_SLOWNESS: read_value[15:0] = config_next.wedge_slowness;
      WORD_STEEL_SLOWNESS: read_value[15:0] = config_next.steel_slowness;
      WORD_VOLUME_ORIGIN_X: read_value[15:0] = config_next.volume_origin_x;
      WORD_VOLUME_ORIGIN_Y: read_value[15:0] = config_next.volume_origin_y;
      WORD_VOLUME_ORIGIN_Z: read_value[15:0] = config_next.volume_origin_z;
      WORD_VOXEL_STEP_X: read_value[15:0] = config_next.voxel_step_x;
      WORD_VOXEL_STEP_Y: read_value[15:0] = config_next.voxel_step_y;
      WORD_VOXEL_STEP_Z: read_value[15:0] = config_next.voxel_step_z;
      WORD_TILE_COUNT: read_value[23:0] = {config_next.tiles_z_m1, config_next.tiles_y_m1, config_next.tiles_x_m1};
      WORD_WINDOW_START: read_value[9:0] = config_next.window_start;
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (transfer && !hwrite) begin
      hrdata <= read_value;
    end
  end

endmodule
