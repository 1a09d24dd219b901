module tfm_accum_lane
  import tfm_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_sync_n,

  input  logic        bank_we,
  input  logic [8:0]  bank_address,
  input  logic        bank_sample_valid,
  input  logic [15:0] bank_sample,

  input  logic        lane_valid,
  input  logic [8:0]  lane_address,
  input  logic [6:0]  lane_fraction,
  input  logic        lane_inside,

  output logic        sample_valid,
  output logic [15:0] sample,

  output logic        bank_p0_enable,
  output logic        bank_p0_write,
  output logic [3:0]  bank_p0_mask,
  output logic [8:0]  bank_p0_address,
  output logic [31:0] bank_p0_wdata,
  input  logic [31:0] bank_p0_rdata
);

  localparam int WAIT_STAGES = LANE_LATENCY - 3;

  logic        lane_read;
  logic [15:0] previous_sample;

  // bank port 0
  assign lane_read = lane_valid && lane_inside;
  assign bank_p0_enable = bank_we || lane_read;
  assign bank_p0_write = bank_we;
  assign bank_p0_mask = 4'hf;
  assign bank_p0_address = bank_we ? bank_address : lane_address;
  assign bank_p0_wdata = {bank_sample, previous_sample};

  // neighbour pair, word i = {sample i+1, sample i}
  always_ff @(posedge core_clk) begin
    if (bank_sample_valid) begin
      previous_sample <= bank_sample;
    end
  end

  // the loader and the lane take turns on the bank
  always_ff @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      assert (!(bank_we && lane_valid));
    end
  end

  // request and read stages
  logic       access_valid;
  logic       access_inside;
  logic [6:0] access_fraction;
  logic       read_valid;
  logic       read_inside;
  logic [6:0] read_fraction;
  logic [31:0] pair;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      access_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      access_valid <= lane_valid;
      read_valid <= access_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    access_inside <= lane_inside;
    access_fraction <= lane_fraction;
    read_inside <= access_inside;
    read_fraction <= access_fraction;
  end

  // read data lands after the falling edge, so it is captured with no logic in front
  always_ff @(posedge core_clk) begin
    pair <= bank_p0_rdata;
  end

  // interpolation, modulo 2^16 because the result lies between the two samples
  logic signed [15:0] lower;
  logic signed [15:0] upper;
  logic signed [16:0] difference;
  logic signed [22:0] product;
  logic        [15:0] step;
  logic        [6:0]  unused_fraction_bits;
  logic        [15:0] level;
  logic        [15:0] result;

  assign lower = pair[15:0];
  assign upper = pair[31:16];
  assign difference = 17'(upper) - 17'(lower);
  assign product = difference * $signed({1'b0, read_fraction});
  assign {step, unused_fraction_bits} = product;
  assign level = step + lower;
  assign result = read_inside ? level : 16'h0000;

  logic        result_valid;
  logic [15:0] result_sample;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      result_valid <= 1'b0;
      result_sample <= 16'h0000;
    end else begin
      result_valid <= read_valid;
      result_sample <= result;
    end
  end

  // extra stages when the lane latency is raised
  generate
    if (WAIT_STAGES == 0) begin : g_direct
      assign sample_valid = result_valid;
      assign sample = result_sample;
    end else begin : g_delay
      logic [WAIT_STAGES-1:0]       delay_valid;
      logic [WAIT_STAGES-1:0][15:0] delay_sample;

      always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
          delay_valid <= '0;
          delay_sample <= '0;
        end else begin
          delay_valid[0] <= result_valid;
          delay_sample[0] <= result_sample;
          for (int d = 1; d < WAIT_STAGES; d++) begin
            delay_valid[d] <= delay_valid[d-1];
            delay_sample[d] <= delay_sample[d-1];
          end
        end
      end

      assign sample_valid = delay_valid[WAIT_STAGES-1];
      assign sample = delay_sample[WAIT_STAGES-1];
    end
  endgenerate

endmodule
