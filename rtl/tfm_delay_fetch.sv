module tfm_delay_fetch
  import tfm_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_rst_sync_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  tfm_config_t     config_core,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic            acc_start,
  input  logic [1:0]      acc_transmit,
  input  logic            acc_delay_half,
  input  logic            acc_tx_half,
  input  logic            acc_psum_half,
  input  logic            acc_first,
  input  logic            bank_ready,

  output logic            delay_p1_enable,
  output logic [8:0]      delay_p1_address,
  input  logic [31:0]     delay_p1_rdata,
  output logic            tx_p1_enable,
  output logic [7:0]      tx_p1_address,
  input  logic [31:0]     tx_p1_rdata,

  output logic            lane_valid,
  output logic [5:0][8:0] lane_address,
  output logic [5:0][6:0] lane_fraction,
  output logic [5:0]      lane_inside,
  output logic [5:0]      voxel,
  output logic            first,
  output logic            last,
  output logic            half,

  output logic [2:0]      oow_increment,
  output logic            fetch_ending
);

  // gather settings
  logic [1:0] transmit;
  logic       delay_half;
  logic       tx_half;
  logic       psum_half;
  logic       gather_first;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      transmit <= 2'd0;
      delay_half <= 1'b0;
      tx_half <= 1'b0;
      psum_half <= 1'b0;
      gather_first <= 1'b0;
    end else if (acc_start) begin
      transmit <= acc_transmit;
      delay_half <= acc_delay_half;
      tx_half <= acc_tx_half;
      psum_half <= acc_psum_half;
      gather_first <= acc_first;
    end
  end

  // voxel and pair stepping, three cycles a voxel
  // voxel 0 can be fetched while the gather is still being written, so the
  // stepping waits before voxel 1 until the banks are ready, and voxel 0's
  // lane request goes out three cycles ahead of voxel 1's
  logic       issue_valid;
  logic       issue_waiting;
  logic [5:0] issue_voxel;
  logic [1:0] issue_pair;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      issue_valid <= 1'b0;
      issue_waiting <= 1'b0;
      issue_voxel <= 6'd0;
      issue_pair <= 2'd0;
    end else if (acc_start) begin
      issue_valid <= 1'b1;
      issue_voxel <= 6'd0;
      issue_pair <= 2'd0;
    end else if (issue_waiting) begin
      issue_valid <= bank_ready;
      issue_waiting <= !bank_ready;
    end else if (issue_valid && issue_pair == 2'd2) begin
      issue_valid <= issue_voxel != 6'd63 && (issue_voxel != 6'd0 || bank_ready);
      issue_waiting <= issue_voxel == 6'd0 && !bank_ready;
      issue_voxel <= issue_voxel + 6'd1;
      issue_pair <= 2'd0;
    end else if (issue_valid) begin
      issue_pair <= issue_pair + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      assert (!(acc_start && (issue_valid || issue_waiting)));
    end
  end

  // table reads
  assign delay_p1_enable = issue_valid;
  assign delay_p1_address = {delay_half, issue_voxel, issue_pair};
  assign tx_p1_enable = issue_valid && issue_pair == 2'd0;
  assign tx_p1_address = {tx_half, issue_voxel, transmit[1]};

  logic       access_valid;
  logic [5:0] access_voxel;
  logic [1:0] access_pair;
  logic       word_valid;
  logic [5:0] word_voxel;
  logic [1:0] word_pair;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      access_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      access_valid <= issue_valid;
      word_valid <= access_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    access_voxel <= issue_voxel;
    access_pair <= issue_pair;
    word_voxel <= access_voxel;
    word_pair <= access_pair;
  end

  // read data lands after the falling edge, so it is captured with no logic in front
  logic [31:0] delay_word;
  logic [31:0] tx_word;

  always_ff @(posedge core_clk) begin
    delay_word <= delay_p1_rdata;
    tx_word <= tx_p1_rdata;
  end

  // transmit time, held for the voxel
  logic [15:0] tx_time_read;
  logic [15:0] tx_time_held;
  logic [15:0] tx_time;

  assign tx_time_read = transmit[0] ? tx_word[31:16] : tx_word[15:0];
  assign tx_time = (word_pair == 2'd0) ? tx_time_read : tx_time_held;

  always_ff @(posedge core_clk) begin
    if (word_valid && word_pair == 2'd0) begin
      tx_time_held <= tx_time_read;
    end
  end

  // two-way time, window test, address and fraction
  logic [16:0]      window_offset;
  logic [1:0][15:0] rx_time;
  logic [1:0][16:0] two_way;
  logic [1:0][17:0] position;
  logic [1:0]       saturated;
  logic [1:0]       below;
  logic [1:0]       beyond;
  logic [1:0]       pair_inside;

  assign window_offset = {config_core.window_start, 7'd0};
  assign rx_time = delay_word;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      two_way[k] = {1'b0, tx_time} + {1'b0, rx_time[k]};
      position[k] = {1'b0, two_way[k]} - {1'b0, window_offset};
      saturated[k] = (tx_time == 16'hffff) || (rx_time[k] == 16'hffff);
      below[k] = position[k][17];
      beyond[k] = position[k][16] || (position[k][15:7] == 9'h1ff);
      pair_inside[k] = !saturated[k] && !below[k] && !beyond[k];
    end
  end

  // each pair lands in its two lanes, and all six go out with the third
  always_ff @(posedge core_clk) begin
    if (word_valid) begin
      for (int k = 0; k < 2; k++) begin
        lane_address[2*word_pair+k] <= position[k][15:7];
        lane_fraction[2*word_pair+k] <= position[k][6:0];
        lane_inside[2*word_pair+k] <= pair_inside[k];
      end
    end
  end

  logic voxel_request;
  logic first_request;

  assign voxel_request = word_valid && word_pair == 2'd2 && word_voxel != 6'd0;
  assign first_request = access_valid && access_voxel == 6'd1 && access_pair == 2'd0;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      lane_valid <= 1'b0;
      voxel <= 6'd0;
      first <= 1'b0;
      last <= 1'b0;
      half <= 1'b0;
    end else begin
      lane_valid <= voxel_request || first_request;
      if (voxel_request || first_request) begin
        voxel <= first_request ? 6'd0 : word_voxel;
        first <= gather_first;
        last <= voxel_request && word_voxel == 6'd63;
        half <= psum_half;
      end
    end
  end

  // the last lane request of the gather follows two cycles after this pulse
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      fetch_ending <= 1'b0;
    end else begin
      fetch_ending <= issue_valid && issue_voxel == 6'd63 && issue_pair == 2'd2;
    end
  end

`ifndef SYNTHESIS
  logic check_ending_1;
  logic check_ending_2;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      check_ending_1 <= 1'b0;
      check_ending_2 <= 1'b0;
    end else begin
      check_ending_1 <= fetch_ending;
      check_ending_2 <= check_ending_1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      assert ((lane_valid && last) == check_ending_2);
    end
  end
`endif

  // outside contributions
  logic [2:0] outside_count;

  always_comb begin
    outside_count = 3'd0;
    for (int r = 0; r < 6; r++) begin
      outside_count = outside_count + {2'b00, !lane_inside[r]};
    end
  end

  assign oow_increment = lane_valid ? outside_count : 3'd0;

endmodule
