module tfm_isqrt_step2 (
  input  logic [3:0]  radicand_bits,
  input  logic [16:0] remainder,
  input  logic [13:0] root,
  output logic [16:0] remainder_next,
  output logic [1:0]  digit
);

  // first bit
  logic [18:0] partial_first;
  logic [18:0] trial_first;
  logic [18:0] difference_first;
  logic        fits_first;
  logic [16:0] remainder_first;

  assign partial_first = {remainder, radicand_bits[3:2]};
  assign trial_first = {3'd0, root, 2'b01};
  assign difference_first = partial_first - trial_first;
  assign fits_first = partial_first >= trial_first;
  assign remainder_first = fits_first ? difference_first[16:0] : partial_first[16:0];

  // second bit
  logic [18:0] partial_second;
  logic [18:0] trial_second;
  logic [18:0] difference_second;
  logic        fits_second;

  assign partial_second = {remainder_first, radicand_bits[1:0]};
  assign trial_second = {2'd0, root, fits_first, 2'b01};
  assign difference_second = partial_second - trial_second;
  assign fits_second = partial_second >= trial_second;
  assign remainder_next = fits_second ? difference_second[16:0] : partial_second[16:0];

  assign digit = {fits_first, fits_second};

endmodule
