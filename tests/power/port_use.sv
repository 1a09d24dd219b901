// use of one macro port
module port_use_counter #(
  parameter string NAME         = "",
  parameter int    ADDRESS_BITS = 9,
  parameter int    TAKE_DELAY   = 2
) (
  input logic                    clk,
  input logic                    scan_mode,
  input logic                    port_clk,
  input logic                    enable,
  input logic                    write,
  input logic [ADDRESS_BITS-1:0] address,
  input logic                    other_write,
  input logic [ADDRESS_BITS-1:0] other_address,
  input logic                    take,
  input logic                    mark
);

  longint cycles = 0;
  longint selected = 0;
  longint reads = 0;
  longint writes = 0;
  longint used = 0;
  longint lost = 0;
  longint stray = 0;
  longint repeats = 0;
  longint clocked = 0;

  logic select;
  logic read;

  assign select = enable && !scan_mode;
  assign read = select && !write;

  // reads due at the consumer
  logic [TAKE_DELAY:1] pending = '0;

  always @(posedge clk) begin
    pending <= {pending[TAKE_DELAY-1:1], read};
  end

  // words read again unchanged
  logic [2**ADDRESS_BITS-1:0] read_since_write = '0;

  always @(posedge clk) begin
    if (other_write) begin
      read_since_write[other_address] <= 1'b0;
    end
    if (select && write) begin
      read_since_write[address] <= 1'b0;
    end
    if (read) begin
      read_since_write[address] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    selected <= selected + longint'(select);
    reads <= reads + longint'(read);
    writes <= writes + longint'(select && write);
    used <= used + longint'(pending[TAKE_DELAY] && take);
    lost <= lost + longint'(pending[TAKE_DELAY] && !take);
    stray <= stray + longint'(!pending[TAKE_DELAY] && take);
    repeats <= repeats + longint'(read && read_since_write[address]);
  end

  // counts at the first two marks
  longint marks [2][5];
  int     marked = 0;

  always @(posedge clk) begin
    if (mark && marked < 2) begin
      marks[marked] <= '{cycles, selected, reads, writes, used};
      marked <= marked + 1;
    end
  end

  // edges at the macro's clock pin
  always @(posedge port_clk) begin
    clocked <= clocked + 1;
  end

  final begin
    $display("PORT %s cycles %0d selected %0d reads %0d writes %0d used %0d lost %0d stray %0d repeats %0d clocked %0d",
             NAME, cycles, selected, reads, writes, used, lost, stray, repeats, clocked);
    if (marked == 2) begin
      $display("TILE %s cycles %0d selected %0d reads %0d writes %0d used %0d", NAME,
               marks[1][0] - marks[0][0], marks[1][1] - marks[0][1], marks[1][2] - marks[0][2],
               marks[1][3] - marks[0][3], marks[1][4] - marks[0][4]);
    end
  end

endmodule

module port_use
  import tfm_pkg::*;
(
  input logic        core_clk,
  input logic        scan_mode,

  input logic [8:0]       port_enable,
  input logic [8:0]       port_write,
  input logic [8:0][8:0]  port_address,
  input logic [8:0]       port_clk,
  input logic [8:0]       read_enable,
  input logic [8:0][8:0]  read_address,
  input logic [8:0]       read_clk,

  input logic [5:0]  lane_read_valid,
  input logic [5:0]  lane_read_inside,
  input logic        fetch_word_valid,
  input logic        fetch_tx_selected,
  input logic        acc_start,
  input logic [LANE_LATENCY+4:0] tree_tag_valid,
  input logic [LANE_LATENCY+4:0] tree_tag_first,
  input logic        drain_grant,
  input logic        drain_data_valid,
  input logic        voxel_tvalid,
  input logic        voxel_tready,
  input logic        voxel_tlast
);

  // tile completions, as the testbench times them
  logic tile_end;

  assign tile_end = voxel_tvalid && voxel_tready && voxel_tlast;

  localparam int ADD_STAGE = LANE_LATENCY + 2;
  localparam int WRITE_STAGE = LANE_LATENCY + 3;

  // consumers of the read words
  // The word of a read in cycle t is captured at the end of t + 1 and taken in t + 2, by the
  // lane's difference stage, the fetch's pair stage, the adder tree's sum or sign word or the
  // drain's pair register. The transmit word passes tx_time first and is taken by tx_base in t + 3.
  logic [5:0] bank_take;
  logic       sum_take;
  logic       sign_take;
  logic       psum_take;

  assign bank_take = lane_read_valid & lane_read_inside;
  assign sum_take = tree_tag_valid[ADD_STAGE] && !tree_tag_first[ADD_STAGE] && !tree_tag_valid[WRITE_STAGE];
  assign sign_take = tree_tag_valid[WRITE_STAGE] && !tree_tag_first[WRITE_STAGE];
  assign psum_take = sum_take || sign_take || drain_data_valid;

  // gather banks
  for (genvar b = 0; b < 6; b++) begin : g_bank
    port_use_counter #(.NAME($sformatf("u_bank_%0d.p0", b))) u_p0 (
      .clk           (core_clk),
      .scan_mode     (scan_mode),
      .port_clk      (port_clk[b]),
      .enable        (port_enable[b]),
      .write         (port_write[b]),
      .address       (port_address[b]),
      .other_write   (1'b0),
      .other_address (9'd0),
      .take          (bank_take[b]),
      .mark          (tile_end)
    );

    port_use_counter #(.NAME($sformatf("u_bank_%0d.p1", b))) u_p1 (
      .clk           (core_clk),
      .scan_mode     (scan_mode),
      .port_clk      (read_clk[b]),
      .enable        (read_enable[b]),
      .write         (1'b0),
      .address       (read_address[b]),
      .other_write   (port_enable[b] && port_write[b] && !scan_mode),
      .other_address (port_address[b]),
      .take          (1'b0),
      .mark          (tile_end)
    );
  end

  // write-only ports, read word unconnected
  port_use_counter #(.NAME("u_delay_table.p0")) u_delay_p0 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .port_clk      (port_clk[6]),
    .enable        (port_enable[6]),
    .write         (port_write[6]),
    .address       (port_address[6]),
    .other_write   (1'b0),
    .other_address (9'd0),
    .take          (1'b0),
    .mark          (tile_end)
  );

  port_use_counter #(.NAME("u_delay_table.p1")) u_delay_p1 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .port_clk      (read_clk[6]),
    .enable        (read_enable[6]),
    .write         (1'b0),
    .address       (read_address[6]),
    .other_write   (port_enable[6] && port_write[6] && !scan_mode),
    .other_address (port_address[6]),
    .take          (fetch_word_valid),
    .mark          (tile_end)
  );

  port_use_counter #(.NAME("u_tx_table.p0"), .ADDRESS_BITS(8)) u_tx_p0 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .port_clk      (port_clk[7]),
    .enable        (port_enable[7]),
    .write         (port_write[7]),
    .address       (port_address[7][7:0]),
    .other_write   (1'b0),
    .other_address (8'd0),
    .take          (1'b0),
    .mark          (tile_end)
  );

  port_use_counter #(.NAME("u_tx_table.p1"), .ADDRESS_BITS(8), .TAKE_DELAY(3)) u_tx_p1 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .port_clk      (read_clk[7]),
    .enable        (read_enable[7]),
    .write         (1'b0),
    .address       (read_address[7][7:0]),
    .other_write   (port_enable[7] && port_write[7] && !scan_mode),
    .other_address (port_address[7][7:0]),
    .take          (fetch_tx_selected),
    .mark          (tile_end)
  );

  port_use_counter #(.NAME("u_psum.p0"), .ADDRESS_BITS(8)) u_psum_p0 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .port_clk      (port_clk[8]),
    .enable        (port_enable[8]),
    .write         (port_write[8]),
    .address       (port_address[8][7:0]),
    .other_write   (1'b0),
    .other_address (8'd0),
    .take          (1'b0),
    .mark          (tile_end)
  );

  port_use_counter #(.NAME("u_psum.p1"), .ADDRESS_BITS(8)) u_psum_p1 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .port_clk      (read_clk[8]),
    .enable        (read_enable[8]),
    .write         (1'b0),
    .address       (read_address[8][7:0]),
    .other_write   (port_enable[8] && port_write[8] && !scan_mode),
    .other_address (port_address[8][7:0]),
    .take          (psum_take),
    .mark          (tile_end)
  );

  // partial-sum reads by requester
  logic psum_read;
  logic drain_read;

  assign psum_read = read_enable[8] && !scan_mode;
  assign drain_read = psum_read && drain_grant;

  longint psum_rmw_reads = 0;
  longint psum_drain_reads = 0;
  longint psum_sum_taken = 0;
  longint psum_sign_taken = 0;
  longint psum_drain_taken = 0;

  always @(posedge core_clk) begin
    psum_rmw_reads <= psum_rmw_reads + longint'(psum_read && !drain_grant);
    psum_drain_reads <= psum_drain_reads + longint'(drain_read);
    psum_sum_taken <= psum_sum_taken + longint'(sum_take);
    psum_sign_taken <= psum_sign_taken + longint'(sign_take);
    psum_drain_taken <= psum_drain_taken + longint'(drain_data_valid);
  end

  // transmit words read ahead and replaced unused
  // A delay word in the pair stage in the cycle of a reload still meets the old base.
  logic   base_waiting = 1'b0;
  longint tx_ahead_unused = 0;

  always @(posedge core_clk) begin
    if (fetch_tx_selected) begin
      base_waiting <= 1'b1;
      if (base_waiting && !fetch_word_valid) begin
        tx_ahead_unused <= tx_ahead_unused + 1;
      end
    end else if (fetch_word_valid) begin
      base_waiting <= 1'b0;
    end
  end

  // table reads outside a gather's fetch
  logic   fetching = 1'b0;
  logic   fetch_window;
  longint delay_outside = 0;
  longint tx_outside = 0;

  assign fetch_window = acc_start || fetching;

  always @(posedge core_clk) begin
    if (acc_start) begin
      fetching <= 1'b1;
    end else if (read_enable[6] && read_address[6][7:0] == {6'd63, 2'd2}) begin
      fetching <= 1'b0;
    end
    delay_outside <= delay_outside + longint'(read_enable[6] && !scan_mode && !fetch_window);
    tx_outside <= tx_outside + longint'(read_enable[7] && !scan_mode && !fetch_window);
  end

  final begin
    $display("PSUM rmw_reads %0d drain_reads %0d sum_taken %0d sign_taken %0d drain_taken %0d",
             psum_rmw_reads, psum_drain_reads, psum_sum_taken, psum_sign_taken, psum_drain_taken);
    $display("TABLES tx_ahead_unused %0d tx_base_waiting %0d delay_outside_fetch %0d tx_outside_fetch %0d",
             tx_ahead_unused, base_waiting, delay_outside, tx_outside);
  end

endmodule

bind harpy_tfm port_use u_port_use (
  .core_clk          (core_clk),
  .scan_mode         (scan_mode),
  .port_enable       ({u_psum.p0_enable, u_tx_table.p0_enable, u_delay_table.p0_enable,
                       u_bank_5.p0_enable, u_bank_4.p0_enable, u_bank_3.p0_enable,
                       u_bank_2.p0_enable, u_bank_1.p0_enable, u_bank_0.p0_enable}),
  .port_write        ({u_psum.p0_write, u_tx_table.p0_write, u_delay_table.p0_write,
                       u_bank_5.p0_write, u_bank_4.p0_write, u_bank_3.p0_write,
                       u_bank_2.p0_write, u_bank_1.p0_write, u_bank_0.p0_write}),
  .port_address      ({1'b0, u_psum.p0_address, 1'b0, u_tx_table.p0_address, u_delay_table.p0_address,
                       u_bank_5.p0_address, u_bank_4.p0_address, u_bank_3.p0_address,
                       u_bank_2.p0_address, u_bank_1.p0_address, u_bank_0.p0_address}),
  .port_clk          ({u_psum.p0_clk, u_tx_table.p0_clk, u_delay_table.p0_clk,
                       u_bank_5.p0_clk, u_bank_4.p0_clk, u_bank_3.p0_clk,
                       u_bank_2.p0_clk, u_bank_1.p0_clk, u_bank_0.p0_clk}),
  .read_enable       ({u_psum.p1_enable, u_tx_table.p1_enable, u_delay_table.p1_enable,
                       u_bank_5.p1_enable, u_bank_4.p1_enable, u_bank_3.p1_enable,
                       u_bank_2.p1_enable, u_bank_1.p1_enable, u_bank_0.p1_enable}),
  .read_address      ({1'b0, u_psum.p1_address, 1'b0, u_tx_table.p1_address, u_delay_table.p1_address,
                       u_bank_5.p1_address, u_bank_4.p1_address, u_bank_3.p1_address,
                       u_bank_2.p1_address, u_bank_1.p1_address, u_bank_0.p1_address}),
  .read_clk          ({u_psum.p1_clk, u_tx_table.p1_clk, u_delay_table.p1_clk,
                       u_bank_5.p1_clk, u_bank_4.p1_clk, u_bank_3.p1_clk,
                       u_bank_2.p1_clk, u_bank_1.p1_clk, u_bank_0.p1_clk}),
  .lane_read_valid   ({u_accum_5.read_valid, u_accum_4.read_valid, u_accum_3.read_valid,
                       u_accum_2.read_valid, u_accum_1.read_valid, u_accum_0.read_valid}),
  .lane_read_inside  ({u_accum_5.read_inside, u_accum_4.read_inside, u_accum_3.read_inside,
                       u_accum_2.read_inside, u_accum_1.read_inside, u_accum_0.read_inside}),
  .fetch_word_valid  (u_delay_fetch.word_valid),
  .fetch_tx_selected (u_delay_fetch.tx_selected),
  .acc_start         (acc_start),
  .tree_tag_valid    (u_adder_tree.tag_valid),
  .tree_tag_first    (u_adder_tree.tag_first),
  .drain_grant       (u_adder_tree.drain_grant),
  .drain_data_valid  (drain_data_valid),
  .voxel_tvalid      (voxel_tvalid),
  .voxel_tready      (voxel_tready),
  .voxel_tlast       (voxel_tlast)
);
