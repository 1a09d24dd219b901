// a register on the proof's own step, for the values of the step before;
// the top bit starts at 1 and then reads 0
module step_delay (
  input      [351:0] d,
  output reg [351:0] q
);

  initial q[351] = 1'b1;

  always @($global_clock) begin
    q <= d;
  end

endmodule
