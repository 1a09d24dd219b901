module axis_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tvalid,
  output logic        tready,
  input  logic [31:0] tdata,
  input  logic        tlast
);

  // ready controls, set by the test
  int     ready_percent;
  logic   stop;

  // received beats
  logic [31:0] words[$];
  logic        lasts[$];
  longint      last_cycles[$];
  longint      cycle;
  int          beats_in_packet;

  initial begin
    tready = 1'b0;
    ready_percent = 100;
    stop = 1'b0;
    cycle = 0;
    beats_in_packet = 0;
  end

  task automatic clear();
    words.delete();
    lasts.delete();
    last_cycles.delete();
    beats_in_packet = 0;
  endtask

  function automatic int packets();
    return last_cycles.size();
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      beats_in_packet = 0;
    end else if (tvalid === 1'b1 && tready) begin
      words.push_back(tdata);
      lasts.push_back(tlast);
      beats_in_packet = tlast ? 0 : beats_in_packet + 1;
      if (tlast) last_cycles.push_back(cycle);
    end
    tready <= !stop && $urandom_range(99) < ready_percent;
  end

endmodule
