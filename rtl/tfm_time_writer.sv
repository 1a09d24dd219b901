module tfm_time_writer
  import tfm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  solver_clear,
  input  logic [LANES-1:0]      time_valid,
  output logic [LANES-1:0]      time_ready,
  input  logic [LANES-1:0][15:0] time_value,
  input  tfm_tag_t [LANES-1:0]  time_tag,
  output logic                  delay_p0_enable,
  output logic                  delay_p0_write,
  output logic [3:0]            delay_p0_mask,
  output logic [8:0]            delay_p0_address,
  output logic [31:0]           delay_p0_wdata,
  output logic                  tx_p0_enable,
  output logic                  tx_p0_write,
  output logic [3:0]            tx_p0_mask,
  output logic [7:0]            tx_p0_address,
  output logic [31:0]           tx_p0_wdata,
  output logic [1:0]            delay_half_ready,
  output logic [1:0]            tx_half_ready,
  output logic                  writer_busy
);

  localparam logic [8:0] RECEIVE_RAYS = 9'd384;
  localparam logic [8:0] TRANSMIT_RAYS = 9'd256;

  // one result a cycle, lowest lane first
  logic        take;
  logic [15:0] value;
  tfm_tag_t    tag;

  always_comb begin
    time_ready = '0;
    value = '0;
    tag = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (time_valid[lane]) begin
        time_ready = '0;
        time_ready[lane] = 1'b1;
        value = time_value[lane];
        tag = time_tag[lane];
      end
    end
  end

  assign take = |time_valid;

  // half-word writes, registered toward the macros; both tables share the
  // address, lane and data registers
  logic        write_upper;
  logic [8:0]  write_address;
  logic [15:0] write_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_p0_enable <= 1'b0;
      tx_p0_enable <= 1'b0;
    end else begin
      delay_p0_enable <= take && tag.receive;
      tx_p0_enable <= take && !tag.receive;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_upper <= 1'b0;
      write_address <= '0;
    end else if (take) begin
      write_upper <= tag.upper;
      write_address <= tag.address;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_value <= value;
    end
  end

  assign delay_p0_write = delay_p0_enable;
  assign delay_p0_mask = {write_upper, write_upper, !write_upper, !write_upper};
  assign delay_p0_address = write_address;
  assign delay_p0_wdata = {write_value, write_value};
  assign tx_p0_write = tx_p0_enable;
  assign tx_p0_mask = delay_p0_mask;
  assign tx_p0_address = write_address[7:0];
  assign tx_p0_wdata = delay_p0_wdata;

  // rays written into each table half
  logic [1:0][8:0] delay_count;
  logic [1:0][7:0] tx_count;
  logic            delay_half;
  logic            tx_half;
  logic [8:0]      delay_count_next;
  logic [8:0]      tx_count_next;
  logic            delay_full;
  logic            tx_full;

  assign delay_half = tag.address[8];
  assign tx_half = tag.address[7];
  assign delay_count_next = delay_count[delay_half] + 9'd1;
  assign tx_count_next = {1'b0, tx_count[tx_half]} + 9'd1;
  assign delay_full = delay_count_next == RECEIVE_RAYS;
  assign tx_full = tx_count_next == TRANSMIT_RAYS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_count <= '0;
      tx_count <= '0;
      delay_half_ready <= '0;
      tx_half_ready <= '0;
    end else if (solver_clear) begin
      delay_count <= '0;
      tx_count <= '0;
      delay_half_ready <= '0;
      tx_half_ready <= '0;
    end else begin
      delay_half_ready <= '0;
      tx_half_ready <= '0;
      if (take && tag.receive) begin
        delay_count[delay_half] <= delay_full ? 9'd0 : delay_count_next;
        delay_half_ready[delay_half] <= delay_full;
      end
      if (take && !tag.receive) begin
        tx_count[tx_half] <= tx_count_next[7:0];
        tx_half_ready[tx_half] <= tx_full;
      end
    end
  end

  assign writer_busy = delay_p0_enable || tx_p0_enable;

endmodule
