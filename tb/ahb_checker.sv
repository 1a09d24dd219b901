module ahb_checker (
  input logic        hclk,
  input logic        hresetn,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic        hready,
  input logic [31:0] hrdata,
  input logic        hreadyout,
  input logic        hresp,
  input logic        reset_check
);

  int   errors;
  logic data_phase;
  logic data_read;
  logic data_control;
  logic data_control_word;
  logic waited;
  logic error_first;

  initial begin
    errors = 0;
    data_phase = 1'b0;
    data_read = 1'b0;
    data_control = 1'b0;
    data_control_word = 1'b0;
    waited = 1'b0;
    error_first = 1'b0;
  end

  task automatic fail(input string text);
    errors++;
    $display("%t ahb_checker: %s", $time, text);
  endtask

  // reset values, asserted at once
  always @(negedge hresetn) begin
    #1;
    if (reset_check && !hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b just after fabric_rst_n fell", hreadyout, hresp));
  end

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      if (reset_check && hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b during fabric reset", hreadyout, hresp));
      data_phase <= 1'b0;
      data_read <= 1'b0;
      data_control <= 1'b0;
      data_control_word <= 1'b0;
      waited <= 1'b0;
      error_first <= 1'b0;
    end else begin
      if ($isunknown({hreadyout, hresp}))
        fail($sformatf("unknown response: hreadyout %b hresp %b", hreadyout, hresp));

      // a write to CONTROL takes exactly one wait state, other transfers none
      if (hreadyout === 1'b0 && hresp === 1'b0 && !(data_phase && data_control && !waited))
        fail("wait state with an OKAY response");
      if (data_phase && data_control_word && !waited && !(hreadyout === 1'b0 && hresp === 1'b0))
        fail($sformatf("write to CONTROL without its wait state: hreadyout %b hresp %b", hreadyout, hresp));
      if (hreadyout === 1'b0 && !data_phase)
        fail("hreadyout low with no transfer in its data phase");

      // two-cycle ERROR
      if (error_first && !(hreadyout === 1'b1 && hresp === 1'b1))
        fail($sformatf("ERROR second cycle has hreadyout %b hresp %b", hreadyout, hresp));
      if (!error_first && hreadyout === 1'b1 && hresp === 1'b1)
        fail("ERROR completed without its first cycle");
      if (!data_phase && hresp === 1'b1 && !error_first)
        fail("ERROR response to an IDLE, BUSY or unselected cycle");

      if (data_phase && data_read && hreadyout === 1'b1 && hresp === 1'b0 && $isunknown(hrdata))
        fail($sformatf("read data %h has unknown bits", hrdata));

      error_first <= hresp === 1'b1 && hreadyout === 1'b0;
      if (hreadyout === 1'b0 && hresp === 1'b0) waited <= 1'b1;
      if (hready) begin
        data_phase <= hsel && htrans[1];
        data_read <= !hwrite;
        data_control <= hwrite && haddr[11:2] == 10'h001;
        data_control_word <= hwrite && haddr == 12'h004 && hsize == 3'b010;
        waited <= 1'b0;
      end
    end
  end

endmodule
