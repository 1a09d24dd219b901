module lane_count
  import tfm_pkg::*;
  import ray_class_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ray_valid,
  input  logic           ray_ready,
  input  tfm_tag_t       ray_tag,
  input  logic           time_valid,
  input  logic           time_ready,
  input  tfm_tag_t       time_tag,
  output logic [3:0][3:0] held
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        held[c] <= held[c] + 4'(ray_valid && ray_ready && ray_class(ray_tag)[c])
                           - 4'(time_valid && time_ready && ray_class(time_tag)[c]);
      end
    end
  end

endmodule
