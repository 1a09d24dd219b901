module axis_checker #(
  parameter int    WIDTH = 32,
  parameter int    PACKET = 64,
  parameter bit    DUT_IS_MASTER = 1'b1,
  parameter string NAME = "axis"
) (
  input logic             clk,
  input logic             rst_n,
  input logic             tvalid,
  input logic             tready,
  input logic [WIDTH-1:0] tdata,
  input logic             tlast,
  input logic             length_check,
  input logic             reset_check
);

  int               errors;
  longint           transfers;
  int               packets;
  int               beat;
  logic             waiting;
  logic [WIDTH-1:0] held_data;
  logic             held_last;

  initial begin
    errors = 0;
    transfers = 0;
    packets = 0;
    beat = 0;
    waiting = 1'b0;
  end

  task automatic fail(input string text);
    errors++;
    $display("%t %s checker: %s", $time, NAME, text);
  endtask

  function automatic logic dut_output();
    return DUT_IS_MASTER ? tvalid : tready;
  endfunction

  // the block's output falls with the reset, not at the next edge
  always @(negedge rst_n) begin
    #1;
    if (reset_check && !rst_n && dut_output() !== 1'b0)
      fail($sformatf("%s is %b just after the reset fell", DUT_IS_MASTER ? "tvalid" : "tready", dut_output()));
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (reset_check && dut_output() !== 1'b0)
        fail($sformatf("%s is %b during reset", DUT_IS_MASTER ? "tvalid" : "tready", dut_output()));
      if (tvalid === 1'b1 && tready === 1'b1)
        fail("transfer during reset");
      waiting <= 1'b0;
      beat <= 0;
    end else begin
      if ($isunknown({tvalid, tready}))
        fail($sformatf("tvalid %b tready %b after reset", tvalid, tready));
      if (tvalid === 1'b1 && $isunknown({tdata, tlast}))
        fail($sformatf("tdata %h tlast %b unknown with tvalid", tdata, tlast));

      // valid held, with its payload, until ready
      if (waiting) begin
        if (tvalid !== 1'b1)
          fail("tvalid fell before tready");
        else if (tdata !== held_data || tlast !== held_last)
          fail($sformatf("payload changed before tready: %h/%b to %h/%b", held_data, held_last, tdata, tlast));
      end
      waiting <= tvalid === 1'b1 && tready !== 1'b1;
      held_data <= tdata;
      held_last <= tlast;

      // packet length
      if (tvalid === 1'b1 && tready === 1'b1) begin
        transfers++;
        if (length_check && tlast !== (beat == PACKET - 1))
          fail($sformatf("tlast %b on beat %0d of a %0d-beat packet", tlast, beat, PACKET));
        if (tlast === 1'b1) begin
          packets++;
          beat <= 0;
        end else begin
          beat <= beat + 1;
        end
      end
    end
  end

endmodule
