`timescale 1ns/1ps

module tb_scan;
  import tfm_pkg::*;

  localparam real PERIOD_NS = 40.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  COMPARED = 256;
  localparam int  MAX_LENGTH = 4096;

  logic                   core_clk;
  logic                   fabric_clk;
  logic                   core_rst_n;
  logic                   fabric_rst_n;
  logic                   scan_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic        gather_tready;
  logic        voxel_tvalid;
  logic [31:0] voxel_tdata;
  logic        voxel_tlast;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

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
    .voxel_tready  (1'b0),
    .voxel_tdata   (voxel_tdata),
    .voxel_tlast   (voxel_tlast),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd0),
    .hburst        (3'd0),
    .hprot         (4'd0),
    .hmastlock     (1'b0),
    .hready        (1'b1),
    .hwdata        (32'd0),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both shift clocks in phase
  initial begin
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = ~core_clk;
      fabric_clk = ~fabric_clk;
    end
  end

  // chain lengths from the stitching report
  int    length [SCAN_CHAINS];
  string chains_file;

  task automatic read_chains();
    int    handle;
    int    chain;
    int    position;
    string line;
    foreach (length[index]) length[index] = 0;
    if (!$value$plusargs("chains=%s", chains_file)) $fatal(1, "no +chains=FILE");
    handle = $fopen(chains_file, "r");
    if (handle == 0) $fatal(1, "cannot open %s", chains_file);
    while ($fgets(line, handle) > 0) begin
      if (line.substr(0, 4) == "chain") continue;
      if ($sscanf(line, "%d %d", chain, position) != 2) $fatal(1, "unparsed line in %s: %s", chains_file, line);
      if (chain < 0 || chain >= SCAN_CHAINS) $fatal(1, "chain %0d outside the %0d scan ports", chain, SCAN_CHAINS);
      if (position != length[chain]) $fatal(1, "chain %0d: position %0d out of order", chain, position);
      length[chain]++;
    end
    $fclose(handle);
    foreach (length[index]) begin
      if (length[index] == 0) $fatal(1, "chain %0d has no flops in %s", index, chains_file);
      if (length[index] + COMPARED > MAX_LENGTH) $fatal(1, "chain %0d is longer than the testbench holds", index);
    end
  endtask

  // shift: scan_in changes on the falling edge, and scan_out is read there, half a cycle after it moved
  bit pattern [SCAN_CHAINS][MAX_LENGTH];
  int cycles;
  int seed;
  int errors [SCAN_CHAINS];
  int unknown [SCAN_CHAINS];

  initial begin
    read_chains();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycles = 0;
    foreach (length[index]) if (length[index] + COMPARED > cycles) cycles = length[index] + COMPARED;
    foreach (pattern[chain, bit_index]) pattern[chain][bit_index] = $urandom_range(0, 1);
    foreach (errors[index]) begin
      errors[index] = 0;
      unknown[index] = 0;
    end

    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      foreach (length[chain]) begin
        if (cycle >= length[chain] && cycle < length[chain] + COMPARED) begin
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    foreach (length[chain]) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d wrong, %0d unknown",
               chain, length[chain], COMPARED, errors[chain], unknown[chain]);
      if (errors[chain] != 0 || unknown[chain] != 0) $error("chain %0d does not shift", chain);
    end
    $display("scan: %0d chains, %0d shift cycles", SCAN_CHAINS, cycles);
    $finish;
  end

endmodule
