// Parts of the sequential coherence weight, each with registered outputs,
// synthesized on their own to estimate the unit's area before its RTL.

// the shared multiplier: signed 24-bit by unsigned 9-bit
module part_multiplier (
  input  logic               clk,
  input  logic signed [23:0] x,
  input  logic        [8:0]  y,
  output logic signed [32:0] p
);
  always_ff @(posedge clk) p <= x * $signed({1'b0, y});
endmodule

// the accumulator: a 41-bit subtraction of the product, shifted by 0 or 9,
// from one of three bases
module part_accumulator (
  input  logic               clk,
  input  logic        [1:0]  base_select,
  input  logic               shift,
  input  logic signed [23:0] amplitude,
  input  logic signed [32:0] p,
  output logic signed [40:0] acc
);
  logic signed [40:0] base;
  logic signed [40:0] subtrahend;
  always_comb begin
    case (base_select)
      2'd0: base = 41'sd536879103;
      2'd1: base = {amplitude[23], amplitude, 16'h8000};
      default: base = acc;
    endcase
    subtrahend = shift ? 41'(p) <<< 9 : 41'(p);
  end
  always_ff @(posedge clk) acc <= base - subtrahend;
endmodule

// the root step at its widest (15 bits of remainder and root)
module part_root_step (
  input  logic        clk,
  input  logic [3:0]  radicand_bits,
  input  logic [14:0] remainder,
  input  logic [14:0] root,
  output logic [16:0] remainder_next,
  output logic [1:0]  digit
);
  logic [16:0] remainder_c;
  logic [1:0]  digit_c;
  tfm_weight_root_step #(.WIDTH(15)) u_step (
    .radicand_bits (radicand_bits),
    .remainder     (remainder),
    .root          (root),
    .remainder_next(remainder_c),
    .digit         (digit_c)
  );
  always_ff @(posedge clk) begin
    remainder_next <= remainder_c;
    digit <= digit_c;
  end
endmodule

// one register bit
module part_register (
  input  logic clk,
  input  logic d,
  output logic q
);
  always_ff @(posedge clk) q <= d;
endmodule
