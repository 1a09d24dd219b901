`timescale 1ns/1ps

package memory_clock_counts;
  int rises [string];
endpackage

// bound into every macro, so that no name inside the design is needed
module memory_clock_counter (
  input logic clk0,
  input logic clk1
);
  import memory_clock_counts::*;

  always @(posedge clk0) rises[$sformatf("%m.clk0")]++;
  always @(posedge clk1) rises[$sformatf("%m.clk1")]++;
endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 memory_clock_counter u_clock_counter (.clk0(clk0), .clk1(clk1));
bind sky130_sram_1kbyte_1rw1r_32x256_8 memory_clock_counter u_clock_counter (.clk0(clk0), .clk1(clk1));

// memory clocks of revision cw100 around a core reset, with the block idle
module tb_memory_clocks;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  real  period_ns = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always #10 fabric_clk = ~fabric_clk;

  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        gather_tready;
  logic        voxel_tvalid;
  logic [31:0] voxel_tdata;
  logic        voxel_tlast;
  logic [11:0] scan_out;

  harpy_tfm dut (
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
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'b010),
    .hburst        (3'b000),
    .hprot         (4'b0011),
    .hmastlock     (1'b0),
    .hready        (1'b1),
    .hwdata        (32'd0),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // rising edges of the macro port clocks, counted by a checker bound into each macro
  import memory_clock_counts::*;

  int earlier [string];

  int failures = 0;

  // every port clock runs in a reset and none afterwards, while nothing is selected
  task automatic hold_reset(input int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    earlier = rises;
    repeat (cycles) @(posedge core_clk);
    if (rises.num() != 18) begin
      $display("check failed: %0d macro port clocks counted, 18 expected", rises.num());
      failures++;
    end
    foreach (rises[name]) begin
      if (rises[name] - (earlier.exists(name) ? earlier[name] : 0) < cycles - 1) begin
        $display("check failed: %s had %0d edges in %0d cycles of reset", name, rises[name] - earlier[name], cycles);
        failures++;
      end
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic stay_idle(input int cycles);
    repeat (4) @(posedge core_clk);
    earlier = rises;
    repeat (cycles) @(posedge core_clk);
    foreach (rises[name]) begin
      if (rises[name] != earlier[name]) begin
        $display("check failed: %s had %0d edges in %0d idle cycles after the reset", name, rises[name] - earlier[name], cycles);
        failures++;
      end
    end
  endtask

  initial begin
    repeat (4) @(posedge fabric_clk);
    fabric_rst_n = 1'b1;
    hold_reset(20);
    stay_idle(200);
    hold_reset(16);
    stay_idle(200);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end
endmodule
