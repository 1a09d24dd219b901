// The revision field of the ID register: one tie cell a bit, so that a metal
// change moves a bit from the low to the high output of its cell without a
// change of the base layers (specification, section "Metal changes"). The
// cells are kept by synthesis and layout, and the read logic takes each bit as
// a signal, not as a constant.
module tfm_id_strap #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] value
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;
    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (high),
      .LO (low)
    );
    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
