`timescale 1ns/1ps

module tb_xcheck;
  import tfm_pkg::*;

  localparam real CORE_PERIOD_NS = 12.5;
  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam real FABRIC_PHASE_NS = 3.7;
  localparam real RESET_NS = 160.0;
  localparam int  CORE_CYCLES = 400;

  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;

  logic        gather_tready;
  logic        voxel_tvalid;
  logic [31:0] voxel_tdata;
  logic        voxel_tlast;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  harpy_tfm u_dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .gather_tvalid (1'b0),
    .gather_tready (gather_tready),
    .gather_tdata  (96'd0),
    .gather_tlast  (1'b0),
    .gather_tuser  (1'b0),
    .voxel_tvalid  (voxel_tvalid),
    .voxel_tready  (1'b1),
    .voxel_tdata   (voxel_tdata),
    .voxel_tlast   (voxel_tlast),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hburst        (3'd0),
    .hprot         (4'd0),
    .hmastlock     (1'b0),
    .hready        (1'b1),
    .hwdata        (32'd0),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // every control output is sampled just after each edge of either clock, once both resets have
  // been low for their minimum length
  bit checking;
  int samples;
  int unknown;

  task automatic check(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown < 20) $display("xcheck: %s is %b at %t", name, value, $realtime);
      unknown++;
    end
  endtask

  always @(core_clk or fabric_clk) begin
    #0.05;
    if (checking) begin
      samples++;
      check("gather_tready", gather_tready);
      check("voxel_tvalid", voxel_tvalid);
      check("voxel_tlast", voxel_tlast);
      check("hreadyout", hreadyout);
      check("hresp", hresp);
      check("irq", irq);
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);
    checking = 1'b0;
    samples = 0;
    unknown = 0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(RESET_NS);
    checking = 1'b1;

    // the fabric reset is released on a fabric edge, as HRESETn is, and the core reset at any time
    @(posedge fabric_clk);
    #1.0;
    fabric_rst_n = 1'b1;
    #3.1;
    core_rst_n = 1'b1;

    repeat (CORE_CYCLES) @(posedge core_clk);
    $display("xcheck: %0d samples of 6 control outputs over %0d core cycles after reset, %0d unknown",
             samples, CORE_CYCLES, unknown);
    if (samples == 0 || unknown != 0) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
