`timescale 1ns/1ps

// stand-ins for the kit's macro models, which Verilator runs with their inputs taken a cycle late
// inputs are taken at the rising edge and read data appears after the falling edge, as in the kit
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
  tb_sram_model #(.ADDRESS_BITS(9)) u_model (.*);
endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);
  tb_sram_model #(.ADDRESS_BITS(8)) u_model (.*);
endmodule

module tb_sram_model #(
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk0,
  input  logic                    csb0,
  input  logic                    web0,
  input  logic [3:0]              wmask0,
  input  logic [ADDRESS_BITS-1:0] addr0,
  input  logic [31:0]             din0,
  output logic [31:0]             dout0,
  input  logic                    clk1,
  input  logic                    csb1,
  input  logic [ADDRESS_BITS-1:0] addr1,
  output logic [31:0]             dout1
);
  logic [31:0] memory [2**ADDRESS_BITS];
  logic                    select0;
  logic                    write0;
  logic [3:0]              mask0;
  logic [ADDRESS_BITS-1:0] address0;
  logic [31:0]             data0;
  logic                    select1;
  logic [ADDRESS_BITS-1:0] address1;

  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
    dout0 <= 'x;
  end

  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
    dout1 <= 'x;
    if (!csb0 && !web0 && !csb1 && addr0 == addr1) begin
      $error("port 0 write and port 1 read of address %0d in one cycle", addr1);
    end
  end

  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (int b = 0; b < 4; b++) begin
        if (mask0[b]) begin
          memory[address0][8*b +: 8] <= data0[8*b +: 8];
        end
      end
    end
    if (select0 && !write0) begin
      dout0 <= memory[address0];
    end
  end

  always @(negedge clk1) begin
    if (select1) begin
      dout1 <= memory[address1];
    end
  end
endmodule
