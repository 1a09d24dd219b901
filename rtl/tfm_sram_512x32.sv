module tfm_sram_512x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [3:0]  p0_mask,
  input  logic [8:0]  p0_address,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_enable,
  input  logic [8:0]  p1_address,
  output logic [31:0] p1_rdata
);

  logic p0_select_n;
  logic p1_select_n;

  // both selects held inactive during scan shift
  assign p0_select_n = ~(p0_enable & ~scan_mode);
  assign p1_select_n = ~(p1_enable & ~scan_mode);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (p0_select_n),
    .web0   (~p0_write),
    .wmask0 (p0_mask),
    .addr0  (p0_address),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk),
    .csb1   (p1_select_n),
    .addr1  (p1_address),
    .dout1  (p1_rdata)
  );

  // a write and a read of one address never meet
  always_ff @(posedge clk) begin
    if (p0_enable && p0_write && p1_enable && !scan_mode) begin
      assert (p0_address != p1_address);
    end
  end

endmodule
