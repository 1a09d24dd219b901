module solver_environment
  import tfm_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input tfm_config_t config_core,
  input logic        config_take
);

  logic        first = 1'b1;
  logic        take_before;
  logic        reset_before;
  tfm_config_t config_before;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    take_before <= config_take;
    reset_before <= !rst_n;
    config_before <= config_core;
  end

  // the proof starts in reset, and the configuration copy changes only at
  // the edge that ends a cycle of config_take (proved by config_lemma)
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else if (!take_before && !reset_before && rst_n) begin
      assume (config_core == config_before);
    end
  end

endmodule
