module gather_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         gather_tvalid,
  input logic [95:0]  gather_tdata,
  input logic         gather_tlast,
  input logic         gather_tuser,
  input logic         load_start,
  input logic         volume_sync,
  input logic         load_abort
);

  // state encoding of the loader
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SYNC = 3'd1;
  localparam logic [2:0] LOAD = 3'd2;
  localparam logic [2:0] FILL = 3'd3;

  tfm_gather_load original (
    .core_clk        (clk),
    .core_rst_sync_n (rst_n),
    .gather_tvalid,
    .gather_tready   (),
    .gather_tdata,
    .gather_tlast,
    .gather_tuser,
    .load_start,
    .volume_sync,
    .load_abort,
    .load_done       (),
    .load_idle       (),
    .gather_error    (),
    .bank_we         (),
    .bank_address    (),
    .bank_sample_valid (),
    .bank_sample     ()
  );

  tfm_gather_load_mutant mutant (
    .core_clk        (clk),
    .core_rst_sync_n (rst_n),
    .gather_tvalid,
    .gather_tready   (),
    .gather_tdata,
    .gather_tlast,
    .gather_tuser,
    .load_start,
    .volume_sync,
    .load_abort,
    .load_done       (),
    .load_idle       (),
    .gather_error    (),
    .bank_we         (),
    .bank_address    (),
    .bank_sample_valid (),
    .bank_sample     ()
  );

  // from a reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

`include "equal.svh"

  // at_beat_0 is read only in SYNC, and every way into SYNC starts with it set
  always_comb begin
    if (started) begin
      assert (original.state != SYNC || original.at_beat_0 == mutant.at_beat_0);
      assert (!(original.state == IDLE || original.state == FILL
                || (original.state == LOAD && original.beat == 9'd0)) || original.at_beat_0);
      assert (!(mutant.state == IDLE || mutant.state == FILL
                || (mutant.state == LOAD && mutant.beat == 9'd0)) || mutant.at_beat_0);
    end
  end

endmodule
