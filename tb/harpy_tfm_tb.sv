module harpy_tfm_tb;
  import tfm_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] OOW_COUNT = 12'h014;
  localparam logic [11:0] GATHER_ERRORS = 12'h018;
  localparam logic [11:0] TILE_COUNT = 12'h098;
  localparam logic [11:0] WINDOW_START = 12'h09C;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;
  localparam logic [31:0] DONE = 32'h1;
  localparam logic [31:0] ABORTED = 32'h2;
  localparam logic [31:0] LOST = 32'h4;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] RUNNING = 32'h2;
  localparam logic [31:0] CORE_RESET = 32'h4;
  localparam logic [31:0] CORE_ACTIVE = 32'h8;

  localparam int  TILE_LIMIT = 17065;
  localparam real RESET_NS = 160.0;

  // clocks and resets
  string test;
  int    seed;
  real   core_period;
  real   fabric_period;
  real   fabric_phase;
  logic  core_clk;
  logic  fabric_clk;
  logic  core_rst_n;
  logic  fabric_rst_n;
  logic  core_clock_stop;
  logic  scan_mode;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.5;
    fabric_period = 20.0;
    fabric_phase = 3.7 + 0.61 * (seed % 23);
    void'($urandom(seed));
  end

  // a stopped core clock stays low
  initial begin
    core_clk = 1'b0;
    core_clock_stop = 1'b0;
    scan_mode = 1'b0;
    #0.1;
    forever begin
      #(core_period / 2.0);
      if (!core_clock_stop || core_clk) core_clk = ~core_clk;
    end
  end

  // the two clocks never share an edge, and their phase moves with the seed
  initial begin
    fabric_clk = 1'b0;
    #0.1;
    #(fabric_phase);
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  // streams and control
  logic        gather_tvalid;
  logic        gather_tready;
  logic [95:0] gather_tdata;
  logic        gather_tlast;
  logic        gather_tuser;
  logic        voxel_tvalid;
  logic        voxel_tready;
  logic [31:0] voxel_tdata;
  logic        voxel_tlast;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic        hready;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic        gather_length_check;
  logic        reset_check;

  assign hready = hreadyout;
  assign scan_in = '0;

  harpy_tfm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .gather_tvalid (gather_tvalid),
    .gather_tready (gather_tready),
    .gather_tdata  (gather_tdata),
    .gather_tlast  (gather_tlast),
    .gather_tuser  (gather_tuser),
    .voxel_tvalid  (voxel_tvalid),
    .voxel_tready  (voxel_tready),
    .voxel_tdata   (voxel_tdata),
    .voxel_tlast   (voxel_tlast),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hmastlock     (hmastlock),
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_mode     (scan_mode),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  axis_source source (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tvalid (gather_tvalid),
    .tready (gather_tready),
    .tdata  (gather_tdata),
    .tlast  (gather_tlast),
    .tuser  (gather_tuser)
  );

  axis_sink sink (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tvalid (voxel_tvalid),
    .tready (voxel_tready),
    .tdata  (voxel_tdata),
    .tlast  (voxel_tlast)
  );

  axis_checker #(.WIDTH(96), .PACKET(512), .DUT_IS_MASTER(1'b0), .NAME("gather")) gather_check (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .tvalid       (gather_tvalid),
    .tready       (gather_tready),
    .tdata        (gather_tdata),
    .tlast        (gather_tlast),
    .length_check (gather_length_check),
    .reset_check  (reset_check)
  );

  axis_checker #(.WIDTH(32), .PACKET(64), .DUT_IS_MASTER(1'b1), .NAME("voxel")) voxel_check (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .tvalid       (voxel_tvalid),
    .tready       (voxel_tready),
    .tdata        (voxel_tdata),
    .tlast        (voxel_tlast),
    .length_check (1'b1),
    .reset_check  (reset_check)
  );

  ahb_master host (
    .hclk      (fabric_clk),
    .hresetn   (fabric_rst_n),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  ahb_checker ahb_check (
    .hclk      (fabric_clk),
    .hresetn   (fabric_rst_n),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .reset_check (reset_check)
  );

  // failures
  int failures;

  task automatic finish_bench();
    int total;
    total = failures + gather_check.errors + voxel_check.errors + ahb_check.errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", total, test);
    $finish;
  endtask

  task automatic fail(input string text);
    failures++;
    $display("%t ERROR %s: %s", $time, test, text);
    if (failures >= 30) finish_bench();
  endtask

  // irq is a flop of the fabric domain, low at once with the fabric reset
  always @(negedge fabric_rst_n) begin
    #1;
    if (reset_check && !fabric_rst_n && irq !== 1'b0) fail($sformatf("irq %b just after fabric_rst_n fell", irq));
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_n === 1'b1 && $isunknown(irq)) fail("irq unknown after the fabric reset");
  end

  // watchdog
  real watchdog_us;
  initial begin
    watchdog_us = 8000.0;
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", watchdog_us));
    finish_bench();
  end

  // case files
  logic [31:0] params[0:15];
  logic [43:0] config_words[0:63];
  logic [63:0] events[0:63];
  logic [31:0] expect_words[0:1023];
  string       case_name;
  int          case_tiles;
  int          case_configs;
  int          case_voxels;
  int          case_stale;
  int          case_events;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    $readmemh({folder, "params.hex"}, params);
    case_tiles = int'(params[1]);
    case_configs = int'(params[2]);
    case_voxels = int'(params[3]);
    case_stale = int'(params[4]);
    case_events = int'(params[5]);
    $readmemh({folder, "config.hex"}, config_words, 0, case_configs - 1);
    if (case_events > 0) $readmemh({folder, "events.hex"}, events, 0, case_events - 1);
    $readmemh({folder, "expect.hex"}, expect_words, 0, case_voxels - 1);
    source.seed = params[0];
    source.shift = int'(params[8]);
  endtask

  // register access
  function automatic string response_text(input logic error);
    return error === 1'b1 ? "ERROR" : error === 1'b0 ? "OKAY" : "no response";
  endfunction

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic error,
                              input string what);
    logic response;
    host.write(address, data, response);
    if (response !== error)
      fail($sformatf("%s: write %h to %h got %s, expected %s", what, data, address,
                     response_text(response), response_text(error)));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic response;
    host.read(address, data, response);
    if (response !== 1'b0) fail($sformatf("read of %h got %s", address, response_text(response)));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic clear_interrupts();
    write_expect(IRQ_STATUS, 32'h7, 1'b0, "interrupt clear");
  endtask

  task automatic configure();
    for (int i = 0; i < case_configs; i++)
      write_expect(config_words[i][43:32], config_words[i][31:0], 1'b0, "configuration");
  endtask

  task automatic start_run();
    write_expect(CONTROL, START, 1'b0, "START");
  endtask

  // time-outs count fabric cycles
  task automatic wait_not_busy(input int cycles, input string what);
    logic [31:0] status;
    for (int c = 0; c < cycles; c += 3) begin
      read_register(STATUS, status);
      if (!status[0]) return;
    end
    fail($sformatf("%s: BUSY still set after %0d fabric cycles", what, cycles));
  endtask

  task automatic wait_running(input string what);
    logic [31:0] status;
    for (int c = 0; c < 200; c++) begin
      read_register(STATUS, status);
      if (status[1]) return;
    end
    fail($sformatf("%s: RUNNING never set", what));
  endtask

  // stays idle, with no stream activity, for the given time
  task automatic expect_quiet(input real ns, input string what);
    logic [31:0] status;
    int          words;
    longint      beats;
    words = sink.words.size();
    beats = source.accepted;
    repeat (4) begin
      #(ns / 4.0);
      read_register(STATUS, status);
      if (status !== 32'h0) fail($sformatf("%s: STATUS %h while no run was started", what, status));
    end
    if (sink.words.size() != words) fail($sformatf("%s: voxels sent with no run", what));
    if (source.accepted != beats) fail($sformatf("%s: gathers taken with no run", what));
  endtask

  // gather stream of the loaded case, from gather first on
  task automatic queue_stream(input int first);
    for (int k = first; k < case_stale + 24 * case_tiles; k++) begin
      int beats;
      int last;
      int stray;
      beats = 512;
      last = 511;
      stray = -1;
      for (int e = 0; e < case_events; e++) begin
        if (int'(events[e][63:48]) == k) begin
          case (int'(events[e][47:32]))
            1: begin
              beats = int'(events[e][31:16]) + 1;
              last = beats - 1;
            end
            2: begin
              beats = 512 + int'(events[e][15:0]);
              last = beats - 1;
            end
            3: stray = int'(events[e][31:16]);
            default: fail($sformatf("unknown event kind in case %s", case_name));
          endcase
        end
      end
      source.add(k, beats, last, k == case_stale ? 0 : -1, stray);
    end
  endtask

  task automatic restart_stream();
    if (source.tvalid && core_rst_n) fail("a gather beat was still waiting when the stream restarted");
    source.flush();
    source.pause = 1'b0;
    source.hold = 1'b0;
    queue_stream(0);
  endtask

  task automatic wait_voxels(input int count, input string what);
    int limit;
    limit = 40000 * case_tiles + 20000;
    for (int c = 0; c < limit && sink.words.size() < count; c++) @(posedge core_clk);
    if (sink.words.size() < count)
      fail($sformatf("%s: %0d of %0d voxels after %0d core cycles, with %0d gathers and %0d beats taken",
                     what, sink.words.size(), count, limit, source.gathers_done, source.accepted));
  endtask

  task automatic check_voxels(input int offset, input int first, input int count, input string what);
    int wrong;
    wrong = 0;
    if (sink.words.size() < offset + count) begin
      fail($sformatf("%s: %0d voxels, expected %0d", what, sink.words.size() - offset, count));
      return;
    end
    for (int i = 0; i < count; i++) begin
      logic [31:0] word;
      logic        last;
      word = sink.words[offset + i];
      last = sink.lasts[offset + i];
      if (word !== expect_words[first + i] || last !== ((first + i) % 64 == 63)) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: voxel %0d of %s is %h last %b, expected %h", what, first + i, case_name,
                         word, last, expect_words[first + i]));
      end
    end
    if (wrong > 4) fail($sformatf("%s: %0d voxels wrong in all", what, wrong));
  endtask

  task automatic check_done(input string what);
    logic [31:0] flags;
    read_register(IRQ_STATUS, flags);
    if (flags !== DONE) fail($sformatf("%s: IRQ_STATUS %h after the run, expected DONE", what, flags));
    read_expect(OOW_COUNT, params[6], {what, ": OOW_COUNT"});
    read_expect(GATHER_ERRORS, params[7], {what, ": GATHER_ERRORS"});
    clear_interrupts();
  endtask

  // one whole run of the loaded case from a configured, idle block
  task automatic run_case(input string what);
    int offset;
    offset = sink.words.size();
    start_run();
    restart_stream();
    wait_voxels(offset + case_voxels, what);
    wait_not_busy(2000, what);
    check_voxels(offset, 0, case_voxels, what);
    check_done(what);
    if (sink.words.size() != offset + case_voxels)
      fail($sformatf("%s: %0d voxels, expected %0d", what, sink.words.size() - offset, case_voxels));
  endtask

  // resets
  task automatic core_reset(input real ns);
    core_rst_n = 1'b0;
    #(ns);
    core_rst_n = 1'b1;
  endtask

  // the system releases the fabric reset from a flop on fabric_clk, modelled
  // here as 1 ns after the edge.
  task automatic fabric_reset(input real ns);
    fabric_rst_n = 1'b0;
    #(ns);
    @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_edges(input int edges);
    @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b0;
    repeat (edges) @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      core_reset(RESET_NS);
      fabric_reset(RESET_NS);
    join
    repeat (6) @(posedge fabric_clk);
  endtask

  // throughput and values over several tiles
  task automatic test_workload();
    longint interval;
    load_case("workload");
    configure();
    write_expect(IRQ_ENABLE, DONE, 1'b0, "IRQ_ENABLE");
    run_case("workload");
    if (sink.last_cycles.size() < 2) begin
      fail("workload: fewer than two tiles");
      return;
    end
    for (int t = 1; t < sink.last_cycles.size(); t++)
      $display("tile %0d completed %0d core cycles after tile %0d", t, sink.last_cycles[t] - sink.last_cycles[t - 1], t - 1);
    interval = sink.last_cycles[sink.last_cycles.size() - 1] - sink.last_cycles[sink.last_cycles.size() - 2];
    $display("FIGURE tile_cycles %0d", interval);
    if (interval > longint'(TILE_LIMIT)) fail($sformatf("tile period %0d cycles, limit %0d", interval, TILE_LIMIT));
  endtask

  // random gaps on the gathers and back-pressure on the voxels
  task automatic test_stalls();
    load_case("workload");
    configure();
    source.gap_percent = 20 + seed % 30;
    sink.ready_percent = 30 + seed % 40;
    run_case("stalls");
  endtask

  // configuration registers and the bits each one keeps
  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
  } register_t;

  function automatic void configuration_map(ref register_t map[$]);
    register_t entry;
    map.delete();
    for (logic [11:0] a = 12'h040; a <= 12'h060; a += 4) begin
      entry.address = a;
      entry.mask = 32'h0000FFFF;
      map.push_back(entry);
    end
    entry.address = 12'h064;
    entry.mask = 32'h3F3F3F3F;
    map.push_back(entry);
    for (logic [11:0] a = 12'h068; a <= 12'h070; a += 4) begin
      entry.address = a;
      entry.mask = 32'h0000FFFF;
      map.push_back(entry);
    end
    for (logic [11:0] a = 12'h080; a <= 12'h094; a += 4) begin
      entry.address = a;
      entry.mask = 32'h0000FFFF;
      map.push_back(entry);
    end
    entry.address = TILE_COUNT;
    entry.mask = 32'h00FFFFFF;
    map.push_back(entry);
    entry.address = WINDOW_START;
    entry.mask = 32'h000003FF;
    map.push_back(entry);
  endfunction

  function automatic logic mapped(input logic [11:0] address);
    return address <= 12'h018 || (address >= 12'h040 && address <= 12'h070) ||
           (address >= 12'h080 && address <= 12'h09C);
  endfunction

  task automatic check_reset_values(input string what);
    register_t map[$];
    configuration_map(map);
    read_expect(ID, 32'h48544D01, what);
    read_expect(CONTROL, 32'h0, what);
    read_expect(STATUS, 32'h0, what);
    read_expect(IRQ_STATUS, 32'h0, what);
    read_expect(IRQ_ENABLE, 32'h0, what);
    read_expect(OOW_COUNT, 32'h0, what);
    read_expect(GATHER_ERRORS, 32'h0, what);
    foreach (map[i]) read_expect(map[i].address, 32'h0, what);
  endtask

  // one transfer with the given attributes, which must get ERROR and change nothing
  task automatic refused(input logic [11:0] address, input logic write, input logic [2:0] size,
                         input string what);
    logic [31:0] data;
    logic        error;
    host.transfer(1'b1, address, 2'b10, write, size, 32'hFFFFFFFF, data, error);
    if (error !== 1'b1)
      fail($sformatf("%s: %s of %h with hsize %0d got %s", what, write ? "write" : "read", address, size,
                     response_text(error)));
  endtask

  task automatic test_registers();
    register_t   map[$];
    logic [31:0] data;
    logic [31:0] value;
    logic        error;
    logic [11:0] address;
    int          wrong;

    check_reset_values("reset value");

    // read and write of every configuration register
    configuration_map(map);
    foreach (map[i]) begin
      write_expect(map[i].address, 32'hFFFFFFFF, 1'b0, "configuration");
      read_expect(map[i].address, map[i].mask, "all ones");
      value = $urandom;
      write_expect(map[i].address, value, 1'b0, "configuration");
      read_expect(map[i].address, value & map[i].mask, "random value");
    end
    wrong = 0;
    foreach (map[i]) begin
      value = $urandom;
      host.clear();
      host.add_write(map[i].address, value);
      host.add_read(map[i].address);
      host.run();
      if (host.responses[0] !== 1'b0 || host.responses[1] !== 1'b0 || host.read_data[1] !== (value & map[i].mask)) begin
        wrong++;
        if (wrong == 1)
          fail($sformatf("read in the transfer after a write of %h: %h, expected %h", map[i].address,
                         host.read_data[1], value & map[i].mask));
      end
    end
    if (wrong > 1) fail($sformatf("read in the transfer after a write wrong for %0d registers", wrong));
    write_expect(IRQ_ENABLE, 32'hFFFFFFFF, 1'b0, "IRQ_ENABLE");
    read_expect(IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    write_expect(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
    read_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");

    // refused transfers leave the register as it was
    address = 12'h068;
    write_expect(address, 32'h1234, 1'b0, "configuration");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      refused(address, 1'b1, 3'(size), "hsize");
      refused(address, 1'b0, 3'(size), "hsize");
    end
    for (int offset = 1; offset < 4; offset++) begin
      refused(address + 12'(offset), 1'b1, 3'd2, "unaligned");
      refused(address + 12'(offset), 1'b0, 3'd2, "unaligned");
    end
    read_expect(address, 32'h1234, "after refused writes");
    for (int a = 0; a < 4096; a += 4) begin
      if (mapped(12'(a))) continue;
      if (a > 12'h0A0 && a < 12'hFF0 && (a % 64) != 0 && $urandom_range(7) != 0) continue;
      refused(12'(a), 1'b1, 3'd2, "unmapped");
      refused(12'(a), 1'b0, 3'd2, "unmapped");
    end
    refused(ID, 1'b1, 3'd2, "read-only");
    refused(STATUS, 1'b1, 3'd2, "read-only");
    refused(OOW_COUNT, 1'b1, 3'd2, "read-only");
    refused(GATHER_ERRORS, 1'b1, 3'd2, "read-only");
    read_expect(ID, 32'h48544D01, "ID after a refused write");

    // an ERROR in the middle of a pipelined sequence
    host.clear();
    host.add_write(address, 32'h00AA);
    host.add(1'b1, 12'h020, 2'b10, 1'b1, 3'd2, 32'h5555);
    host.add_read(address);
    host.add_write(address, 32'h00BB);
    host.add_read(address);
    host.run();
    if (host.responses[0] !== 1'b0 || host.responses[1] !== 1'b1 || host.responses[2] !== 1'b0 ||
        host.read_data[2] !== 32'h00AA || host.responses[3] !== 1'b0 || host.read_data[4] !== 32'h00BB)
      fail("pipelined sequence around an ERROR");

    // IDLE, BUSY and unselected cycles change nothing
    host.transfer(1'b1, address, 2'b00, 1'b1, 3'd2, 32'h7777, data, error);
    if (error !== 1'b0) fail("IDLE transfer not OKAY");
    host.transfer(1'b1, address, 2'b01, 1'b1, 3'd2, 32'h7777, data, error);
    if (error !== 1'b0) fail("BUSY transfer not OKAY");
    host.transfer(1'b0, address, 2'b10, 1'b1, 3'd2, 32'h7777, data, error);
    if (error !== 1'b0) fail("unselected cycle not OKAY");
    host.transfer(1'b1, CONTROL, 2'b00, 1'b1, 3'd2, START, data, error);
    read_expect(address, 32'h00BB, "after IDLE, BUSY and unselected writes");
    read_expect(STATUS, 32'h0, "START in an IDLE transfer");

    // CONTROL outside a run
    write_expect(CONTROL, 32'h0, 1'b0, "CONTROL 0");
    write_expect(CONTROL, ABORT, 1'b0, "ABORT while idle");
    write_expect(CONTROL, START | ABORT, 1'b0, "START with ABORT");
    read_expect(STATUS, 32'h0, "START with ABORT starts nothing");
    repeat (20) @(posedge fabric_clk);
    read_expect(STATUS, 32'h0, "START with ABORT starts nothing");
    read_expect(IRQ_STATUS, 32'h0, "ABORT while idle");
    read_expect(CONTROL, 32'h0, "CONTROL reads zero");

    // a run, with writes refused in every fabric cycle after its START
    load_case("single");
    configure();
    host.clear();
    host.add_write(CONTROL, START);
    host.add_read(STATUS);
    for (int i = 0; i < 12; i++) host.add_write(12'h040 + 12'(4 * i), 32'hA5A5);
    host.add_write(CONTROL, START);
    host.run();
    if (host.responses[0] !== 1'b0) fail("START refused");
    if (host.read_data[1][0] !== 1'b1) fail($sformatf("STATUS %h in the transfer after START", host.read_data[1]));
    for (int i = 2; i < host.responses.size(); i++)
      if (host.responses[i] !== 1'b1)
        fail($sformatf("write %0d after START got %s", i - 1, response_text(host.responses[i])));
    restart_stream();
    for (int gap = 0; gap < 6; gap++) begin
      host.clear();
      host.add_gap(gap);
      host.add_write(12'h040 + 12'(4 * gap), 32'h5A5A);
      host.add_write(CONTROL, START);
      host.run();
      if (host.responses[gap] !== 1'b1 || host.responses[gap + 1] !== 1'b1)
        fail($sformatf("configuration write or START %0d cycles into the run not refused", gap));
    end
    wait_running("registers");
    read_expect(STATUS, BUSY | RUNNING | CORE_ACTIVE, "STATUS in a run");
    while (sink.words.size() < 40) begin
      write_expect(12'h048, 32'h3C3C, 1'b1, "configuration write in a run");
      repeat (50) @(posedge fabric_clk);
    end
    wait_voxels(64, "registers");
    wait_not_busy(2000, "registers");
    check_voxels(0, 0, 64, "registers");
    for (int i = 0; i < case_configs; i++)
      read_expect(config_words[i][43:32], config_words[i][31:0], "configuration after refused writes");

    // interrupt status, enable and irq
    read_expect(IRQ_STATUS, DONE, "DONE");
    read_expect(OOW_COUNT, params[6], "OOW_COUNT");
    read_expect(GATHER_ERRORS, params[7], "GATHER_ERRORS");
    if (irq !== 1'b0) fail("irq with IRQ_ENABLE 0");
    write_expect(IRQ_STATUS, 32'h6, 1'b0, "W1C of clear bits");
    read_expect(IRQ_STATUS, DONE, "W1C of clear bits");
    host.clear();
    host.add_write(IRQ_ENABLE, DONE);
    host.run();
    if (irq !== 1'b0) fail("irq rose with the IRQ_ENABLE write");
    @(posedge fabric_clk);
    #1;
    if (irq !== 1'b1) fail("irq not high one fabric cycle after IRQ_ENABLE");
    write_expect(IRQ_ENABLE, ABORTED | LOST, 1'b0, "IRQ_ENABLE");
    repeat (2) @(posedge fabric_clk);
    if (irq !== 1'b0) fail("irq high with DONE disabled");
    write_expect(IRQ_ENABLE, 32'h7, 1'b0, "IRQ_ENABLE");
    repeat (2) @(posedge fabric_clk);
    if (irq !== 1'b1) fail("irq low with DONE enabled");
    host.clear();
    host.add_write(IRQ_STATUS, DONE);
    host.run();
    if (irq !== 1'b1) fail("irq fell with the clearing write");
    @(posedge fabric_clk);
    #1;
    if (irq !== 1'b0) fail("irq not low one fabric cycle after the clearing write");
    read_expect(IRQ_STATUS, 32'h0, "W1C of DONE");

    // ABORTED
    start_run();
    wait_running("abort");
    write_expect(CONTROL, ABORT, 1'b0, "ABORT");
    wait_not_busy(2000, "abort");
    read_expect(IRQ_STATUS, ABORTED, "ABORTED");
    if (irq !== 1'b1) fail("irq low with ABORTED");
    read_expect(OOW_COUNT, params[6], "OOW_COUNT kept over an abort");
    write_expect(IRQ_STATUS, ABORTED, 1'b0, "W1C of ABORTED");
    read_expect(IRQ_STATUS, 32'h0, "W1C of ABORTED");

    // LOST
    start_run();
    wait_running("lost");
    core_reset(RESET_NS);
    wait_not_busy(200, "lost");
    read_expect(IRQ_STATUS, LOST, "LOST");
    if (irq !== 1'b1) fail("irq low with LOST");
    write_expect(IRQ_STATUS, LOST, 1'b0, "W1C of LOST");
    read_expect(IRQ_STATUS, 32'h0, "W1C of LOST");
    repeat (2) @(posedge fabric_clk);
    if (irq !== 1'b0) fail("irq high with IRQ_STATUS clear");
  endtask

  // wait until the gather source is at least beats into a gather
  task automatic wait_mid_gather(input int beats, input string what);
    for (int c = 0; c < 100000; c++) begin
      @(posedge core_clk);
      if (source.active && source.beat >= beats) return;
    end
    fail($sformatf("%s: no gather reached beat %0d", what, beats));
  endtask

  task automatic wait_mid_packet(input int beats, input string what);
    for (int c = 0; c < 200000; c++) begin
      @(posedge core_clk);
      if (sink.beats_in_packet >= beats) return;
    end
    fail($sformatf("%s: no voxel packet reached beat %0d", what, beats));
  endtask

  // the gather in flight is taken through its tlast after an abort
  task automatic wait_gather_end(input int done_before, input string what);
    for (int c = 0; c < 4000; c++) begin
      @(posedge core_clk);
      if (source.gathers_done > done_before && !source.active) return;
    end
    fail($sformatf("%s: gather in flight not taken through its tlast (beat %0d)", what, source.beat));
  endtask

  task automatic wait_packet_end(input string what);
    for (int c = 0; c < 20000; c++) begin
      @(posedge core_clk);
      if (sink.beats_in_packet == 0) return;
    end
    fail($sformatf("%s: voxel packet in flight not completed", what));
  endtask

  // with no gather and no voxel packet in flight the core lowers run_ack within
  // 600 core cycles of its run_req synchronizer going low. at the ports this
  // gains 2 core periods for that synchronizer (run_req falls with the edge
  // that ends the ABORT write), 2 fabric periods for the run_ack synchronizer,
  // 4 fabric periods for a STATUS poll, whose BUSY is taken in the address
  // phase of a 3-cycle read, and the host's 1 ns drive delay
  task automatic abort_in_time(input string what);
    logic [31:0] status;
    realtime     written;
    realtime     taken;
    realtime     limit;
    limit = 602 * core_period + 6 * fabric_period + 1.0;
    write_expect(CONTROL, ABORT, 1'b0, "ABORT");
    written = $realtime;
    status = BUSY;
    for (int c = 0; c < 3000 && status[0]; c++) read_register(STATUS, status);
    taken = $realtime - written;
    $display("%s: BUSY clear %0.1f ns after the ABORT write, limit %0.1f ns", what, taken, limit);
    if (status[0]) fail($sformatf("%s: BUSY still set", what));
    else if (taken > limit) fail($sformatf("%s: BUSY clear %0.1f ns after the ABORT write, limit %0.1f ns", what, taken, limit));
    read_expect(IRQ_STATUS, ABORTED, what);
    clear_interrupts();
  endtask

  task automatic test_abort();
    int done_before;
    int offset;
    int kept;
    load_case("workload");
    configure();

    // abort in mid-gather
    start_run();
    restart_stream();
    for (int c = 0; c < 200000 && source.gathers_done < 5; c++) @(posedge core_clk);
    wait_mid_gather(200, "abort mid-gather");
    done_before = source.gathers_done;
    source.pause = 1'b1;
    write_expect(CONTROL, ABORT, 1'b0, "ABORT");
    wait_gather_end(done_before, "abort mid-gather");
    done_before = source.gathers_done;
    wait_not_busy(2000, "abort mid-gather");
    read_expect(IRQ_STATUS, ABORTED, "abort mid-gather");
    clear_interrupts();
    read_expect(GATHER_ERRORS, 32'h0, "abort mid-gather leaves the counters");
    if (sink.words.size() != 0) fail("abort mid-gather: voxels sent");

    // the front end resumes the old stream, whose gathers are stale to the new run
    kept = source.gathers.size();
    start_run();
    source.pause = 1'b0;
    queue_stream(0);
    wait_voxels(case_voxels, "run after an abort");
    wait_not_busy(2000, "run after an abort");
    if (source.gathers_done != done_before + kept + case_stale + 24 * case_tiles)
      fail("run after an abort: not every gather was taken");
    check_voxels(0, 0, case_voxels, "run after an abort");
    check_done("run after an abort");

    // abort in mid-drain, with a slow writer
    offset = sink.words.size();
    sink.ready_percent = 10;
    start_run();
    restart_stream();
    wait_mid_packet(20, "abort mid-drain");
    source.pause = 1'b1;
    write_expect(CONTROL, ABORT, 1'b0, "ABORT");
    wait_packet_end("abort mid-drain");
    wait_not_busy(4000, "abort mid-drain");
    if (sink.words.size() != offset + 64)
      fail($sformatf("abort mid-drain: %0d voxels, expected one packet", sink.words.size() - offset));
    check_voxels(offset, 0, 64, "abort mid-drain");
    read_expect(IRQ_STATUS, ABORTED, "abort mid-drain");
    clear_interrupts();
    if (source.active) fail("abort mid-drain: gather in flight not finished");
    repeat (200) @(posedge fabric_clk);
    if (sink.words.size() != offset + 64) fail("abort mid-drain: a packet started after the abort");

    // abort with the loader between gathers and no packet in flight, once at
    // the run start with no gather offered (early in the first solver job) and
    // once at a gather boundary
    sink.ready_percent = 100;
    source.flush();
    source.pause = 1'b1;
    for (int delay = 0; delay < 600; delay += 300) begin
      start_run();
      wait_running("abort early in a solver job");
      repeat (delay) @(posedge core_clk);
      abort_in_time($sformatf("abort %0d core cycles into the run", delay));
    end
    start_run();
    restart_stream();
    for (int c = 0; c < 200000 && source.gathers_done < 3; c++) @(posedge core_clk);
    source.pause = 1'b1;
    for (int c = 0; c < 2000 && source.active; c++) @(posedge core_clk);
    if (source.active || sink.beats_in_packet != 0) fail("abort at a gather boundary: a gather or a packet in flight");
    abort_in_time("abort at a gather boundary");
    source.flush();
  endtask

  // stream errors, stale gathers and saturated times
  task automatic test_errors();
    gather_length_check = 1'b0;
    source.gap_percent = 10;
    load_case("errors");
    configure();
    run_case("errors");
    load_case("saturation");
    configure();
    run_case("saturation");
    load_case("edges");
    configure();
    run_case("edges");
  endtask

  // START timed against a core reset: ERROR, or OKAY and then LOST
  task automatic start_around_core_reset(input int cycles, input real delay, input string what);
    logic        error;
    logic [31:0] flags;
    @(posedge fabric_clk);
    fork
      begin
        #(5 * fabric_period + delay);
        core_reset(RESET_NS);
      end
      begin
        repeat (4 + cycles) @(posedge fabric_clk);
        host.clear();
        host.add_write(CONTROL, START);
        host.issue();
        error = host.responses[0];
      end
    join
    wait_not_busy(300, what);
    read_register(IRQ_STATUS, flags);
    if (error === 1'b0 && flags !== LOST)
      fail($sformatf("%s: START %0d cycles from the core reset got OKAY, then IRQ_STATUS %h", what, cycles, flags));
    if (error === 1'b1 && flags !== 32'h0)
      fail($sformatf("%s: START %0d cycles from the core reset got ERROR, then IRQ_STATUS %h", what, cycles, flags));
    if (error === 1'b0 && cycles >= 4)
      fail($sformatf("%s: START %0d fabric cycles into the core reset got OKAY", what, cycles));
    if (error !== 1'b0 && error !== 1'b1) fail($sformatf("%s: START got no response", what));
    clear_interrupts();
    repeat (8) @(posedge fabric_clk);
  endtask

  // START timed against the end of a core reset: ERROR, or OKAY and a run
  task automatic start_around_core_release(input int cycles, input string what);
    logic error;
    core_rst_n = 1'b0;
    #(RESET_NS);
    @(posedge fabric_clk);
    fork
      begin
        #(3 * fabric_period + 0.37 * cycles);
        core_rst_n = 1'b1;
      end
      begin
        repeat (cycles) @(posedge fabric_clk);
        host.clear();
        host.add_write(CONTROL, START);
        host.issue();
        error = host.responses[0];
      end
    join
    if (error === 1'b1 && cycles == 7)
      fail($sformatf("%s: START refused five fabric cycles after the core reset ended", what));
    if (error === 1'b0) begin
      wait_running(what);
      write_expect(CONTROL, ABORT, 1'b0, "ABORT");
      wait_not_busy(300, what);
      read_expect(IRQ_STATUS, ABORTED, what);
    end else begin
      repeat (10) @(posedge fabric_clk);
      read_expect(IRQ_STATUS, 32'h0, what);
      read_expect(STATUS, 32'h0, what);
    end
    clear_interrupts();
  endtask

  // core edges from a restart of core_clk to gather_tready, with the core
  // reset released and START taken while the clock was stopped
  task automatic edges_to_answer(input string what, output int edges);
    core_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge core_clk);
    core_clock_stop = 1'b1;
    #1;
    core_rst_n = 1'b1;
    repeat (6) @(posedge fabric_clk);
    start_run();
    repeat (6) @(posedge fabric_clk);
    if (gather_tready !== 1'b0) fail($sformatf("%s: gather_tready %b with the core clock stopped", what, gather_tready));
    core_clock_stop = 1'b0;
    edges = 0;
    while (gather_tready !== 1'b1 && edges < 40) begin
      @(posedge core_clk);
      #1;
      edges++;
    end
    if (gather_tready !== 1'b1) fail($sformatf("%s: no gather_tready %0d core edges into the run", what, edges));
    write_expect(CONTROL, ABORT, 1'b0, "ABORT");
    wait_not_busy(300, what);
    read_expect(IRQ_STATUS, ABORTED, what);
    clear_interrupts();
  endtask

  task automatic test_reset_core();
    int offset;
    int functional_edges;
    int scan_edges;
    load_case("single");
    configure();
    run_case("first run");

    // alone, after a completed run
    core_reset(RESET_NS);
    repeat (6) @(posedge fabric_clk);
    expect_quiet(3000.0, "core reset after a run");
    read_expect(IRQ_STATUS, 32'h0, "core reset after a run");

    // seen by the fabric within three fabric periods
    #3.3;
    core_rst_n = 1'b0;
    #(3 * fabric_period);
    read_expect(STATUS, CORE_RESET, "core reset seen");
    write_expect(CONTROL, START, 1'b1, "START in a core reset");
    #(RESET_NS);
    core_rst_n = 1'b1;
    repeat (4) @(posedge fabric_clk);
    read_expect(STATUS, 32'h0, "core reset released");

    // gathers offered in every cycle around the reset, from mid-gather
    for (int phase = 0; phase < 8; phase++) begin
      start_run();
      restart_stream();
      source.hold_through_reset = 1'b1;
      wait_mid_gather(60 + 13 * phase, "gathers around a core reset");
      #(core_period * phase / 8.0 + 0.2);
      core_rst_n = 1'b0;
      #(RESET_NS - 1.0);
      source.hold_through_reset = 1'b0;
      source.flush();
      #1.0;
      core_rst_n = 1'b1;
      if (source.beats_in_reset != 0) fail("gather beats taken in a core reset");
      wait_not_busy(300, "core reset in a run");
      read_expect(IRQ_STATUS, LOST, "core reset in a run");
      clear_interrupts();
    end

    // START in each fabric cycle around the assertion and the release
    for (int cycles = -4; cycles < 5; cycles++)
      start_around_core_reset(cycles, 0.7 + 2.3 * (cycles + 4), "START around a core reset");
    for (int cycles = 0; cycles < 8; cycles++)
      start_around_core_release(cycles, "START around a core release");

    // in mid-drain, with a slow writer
    sink.ready_percent = 10;
    offset = sink.words.size();
    start_run();
    restart_stream();
    wait_mid_packet(25, "core reset mid-drain");
    #(core_period * 0.3);
    core_reset(RESET_NS);
    wait_not_busy(300, "core reset mid-drain");
    read_expect(IRQ_STATUS, LOST, "core reset mid-drain");
    clear_interrupts();
    if (sink.words.size() - offset < 25 || sink.words.size() - offset >= 64)
      fail("core reset mid-drain: the packet was not cut");

    // scan capture takes the core reset straight from the port, with no
    // synchronizer edges at the release
    sink.ready_percent = 100;
    source.flush();
    edges_to_answer("functional mode release", functional_edges);
    scan_mode = 1'b1;
    start_run();
    wait_running("scan mode");
    for (int c = 0; c < 100 && gather_tready !== 1'b1; c++) @(posedge core_clk);
    if (gather_tready !== 1'b1) fail("scan mode: no gather_tready in a run");
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    #1;
    if (gather_tready !== 1'b0 || voxel_tvalid !== 1'b0)
      fail($sformatf("scan mode: gather_tready %b voxel_tvalid %b just after core_rst_n fell", gather_tready, voxel_tvalid));
    #(RESET_NS);
    core_rst_n = 1'b1;
    wait_not_busy(300, "scan mode core reset");
    read_expect(IRQ_STATUS, LOST, "scan mode core reset");
    clear_interrupts();
    edges_to_answer("scan mode release", scan_edges);
    $display("run answered %0d core edges after the release in functional mode, %0d in scan mode", functional_edges, scan_edges);
    if (scan_edges != functional_edges - 2)
      fail($sformatf("scan mode: run answered %0d core edges after the release, %0d in functional mode", scan_edges, functional_edges));
    scan_mode = 1'b0;

    // a new START works
    sink.clear();
    run_case("run after core resets");
  endtask

  task automatic test_reset_fabric();
    int done_before;

    // transfers in the first cycle after the reset
    fabric_reset_edges(8);
    host.clear();
    host.add_write(WINDOW_START, 32'h155);
    host.add_read(WINDOW_START);
    host.issue();
    if (host.responses[0] !== 1'b0 || host.responses[1] !== 1'b0 || host.read_data[1] !== 32'h155)
      fail($sformatf("write in the first cycle after the fabric reset: %s, read back %h",
                     response_text(host.responses[0]), host.read_data[1]));
    fabric_reset_edges(8);
    host.clear();
    host.add_read(STATUS);
    host.add_write(CONTROL, START);
    host.add_read(WINDOW_START);
    host.issue();
    if (host.read_data[0] !== (BUSY | CORE_ACTIVE))
      fail($sformatf("STATUS %h in the first cycle after the fabric reset", host.read_data[0]));
    if (host.read_data[2] !== 32'h0) fail("WINDOW_START kept over the fabric reset");

    // START is decided after its wait state, which may already see IDLE
    if (host.responses[1] === 1'b0) begin
      wait_running("START in the second cycle after the fabric reset");
      write_expect(CONTROL, ABORT, 1'b0, "ABORT");
      wait_not_busy(300, "START in the second cycle after the fabric reset");
      read_expect(IRQ_STATUS, ABORTED, "START in the second cycle after the fabric reset");
      clear_interrupts();
    end else if (host.responses[1] !== 1'b1) begin
      fail("START in the second cycle after the fabric reset got no response");
    end
    repeat (4) @(posedge fabric_clk);
    read_expect(STATUS, 32'h0, "after the fabric reset");

    // asserted at an odd time, and alone after a completed run
    load_case("single");
    configure();
    run_case("first run");
    write_expect(IRQ_ENABLE, 32'h7, 1'b0, "IRQ_ENABLE");
    start_run();
    wait_running("abort before the fabric reset");
    write_expect(CONTROL, ABORT, 1'b0, "ABORT");
    wait_not_busy(300, "abort before the fabric reset");
    if (irq !== 1'b1) fail("irq low with ABORTED enabled");
    #7.1;
    fabric_reset(RESET_NS);
    repeat (4) @(posedge fabric_clk);
    expect_quiet(3000.0, "fabric reset after a run");
    read_expect(IRQ_STATUS, 32'h0, "fabric reset after a run");
    read_expect(IRQ_ENABLE, 32'h0, "fabric reset after a run");

    // in mid-gather: the core takes the gather in flight through its tlast
    configure();
    start_run();
    restart_stream();
    wait_mid_gather(200, "fabric reset mid-gather");
    done_before = source.gathers_done;
    source.pause = 1'b1;
    #(core_period * 0.6);
    fabric_reset(RESET_NS);
    host.clear();
    host.add_read(STATUS);
    host.add_write(CONTROL, START);
    host.issue();
    if (host.read_data[0] !== (BUSY | CORE_ACTIVE))
      fail($sformatf("STATUS %h after a fabric reset with the core aborting", host.read_data[0]));
    if (host.responses[1] !== 1'b1) fail("START refused not while the core aborts");
    wait_gather_end(done_before, "fabric reset mid-gather");
    wait_not_busy(300, "fabric reset mid-gather");
    read_expect(IRQ_STATUS, 32'h0, "fabric reset mid-gather");
    if (sink.words.size() != 64) fail("fabric reset mid-gather: voxels sent");

    // in mid-drain: the packet in flight is completed
    sink.ready_percent = 10;
    configure();
    start_run();
    restart_stream();
    wait_mid_packet(20, "fabric reset mid-drain");
    fabric_reset(RESET_NS);
    wait_packet_end("fabric reset mid-drain");
    wait_not_busy(2000, "fabric reset mid-drain");
    check_voxels(64, 0, 64, "fabric reset mid-drain");
    read_expect(IRQ_STATUS, 32'h0, "fabric reset mid-drain");

    // while the core is aborting, held up by a stalled gather
    sink.ready_percent = 100;
    configure();
    start_run();
    restart_stream();
    wait_mid_gather(150, "fabric reset while aborting");
    source.hold = 1'b1;
    source.pause = 1'b1;
    write_expect(CONTROL, ABORT, 1'b0, "ABORT");
    #2000;
    read_expect(STATUS, BUSY | CORE_ACTIVE, "aborting, held by the gather");
    fabric_reset(RESET_NS);
    host.clear();
    host.add_read(STATUS);
    host.add_write(CONTROL, START);
    host.add_write(WINDOW_START, 32'h2A);
    host.issue();
    if (host.read_data[0] !== (BUSY | CORE_ACTIVE))
      fail($sformatf("STATUS %h after a fabric reset while aborting", host.read_data[0]));
    if (host.responses[1] !== 1'b1) fail("START not refused while the core aborts");
    if (host.responses[2] !== 1'b0) fail("configuration write refused while the core aborts");
    #3000;
    read_expect(STATUS, BUSY | CORE_ACTIVE, "still aborting");
    write_expect(CONTROL, START, 1'b1, "START while the core aborts");
    source.hold = 1'b0;
    wait_not_busy(600, "fabric reset while aborting");
    read_expect(IRQ_STATUS, 32'h0, "fabric reset while aborting");
    read_expect(WINDOW_START, 32'h2A, "write while the core aborts");

    // a new START works
    sink.clear();
    configure();
    run_case("run after fabric resets");
  endtask

  // both resets together, from a random start
  task automatic test_reset_both();
    load_case("single");
    check_reset_values("random start");
    configure();
    run_case("first run");
    for (int order = 0; order < 2; order++) begin
      configure();
      start_run();
      restart_stream();
      wait_mid_gather(100 + 50 * order, "both resets");
      #(core_period * 0.41);
      core_rst_n = 1'b0;
      #(1.9 + order);
      fabric_rst_n = 1'b0;
      if (order == 0) begin
        #(RESET_NS);
        core_rst_n = 1'b1;
        @(posedge fabric_clk);
        #1;
        fabric_rst_n = 1'b1;
      end else begin
        #(RESET_NS);
        @(posedge fabric_clk);
        #1;
        fabric_rst_n = 1'b1;
        #(3.5 * core_period);
        core_rst_n = 1'b1;
      end
      source.flush();
      repeat (8) @(posedge fabric_clk);
      read_expect(STATUS, 32'h0, "both resets");
      read_expect(IRQ_STATUS, 32'h0, "both resets");
      sink.clear();
      configure();
      run_case("run after both resets");
    end
  endtask

  // a reset of one domain in each cycle of the start and abort handshakes
  task automatic test_handshake();
    load_case("single");
    configure();
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < 16; step++) begin
        host.clear();
        host.add_write(CONTROL, START);
        host.run();
        if (host.responses[0] !== 1'b0) fail("START refused");
        #(step * 7.9);
        if (kind == 0) core_reset(RESET_NS); else fabric_reset(RESET_NS);
        wait_not_busy(400, "reset in the start handshake");
        expect_quiet(600.0, "reset in the start handshake");
        read_expect(IRQ_STATUS, kind == 0 ? LOST : 32'h0, "reset in the start handshake");
        clear_interrupts();
        if (kind == 1) configure();
      end
      for (int step = 0; step < 16; step++) begin
        start_run();
        wait_running("abort handshake");
        host.clear();
        host.add_write(CONTROL, ABORT);
        host.run();
        #(step * 9.3);
        if (kind == 0) core_reset(RESET_NS); else fabric_reset(RESET_NS);
        wait_not_busy(400, "reset in the abort handshake");
        expect_quiet(600.0, "reset in the abort handshake");
        read_expect(IRQ_STATUS, kind == 0 ? ABORTED : 32'h0, "reset in the abort handshake");
        clear_interrupts();
        if (kind == 1) configure();
      end
    end
    run_case("run after the handshake resets");
  endtask

  // a reset of one domain in each cycle of the done handshake
  task automatic test_done_handshake();
    logic [31:0] flags;
    int          offset;
    load_case("single");
    configure();
    for (int step = 0; step < 18; step++) begin
      int kind;
      kind = step % 2;
      offset = sink.words.size();
      start_run();
      restart_stream();
      wait_voxels(offset + 64, "done handshake");
      #(0.5 + (step / 2) * 18.3);
      if (kind == 0) core_reset(RESET_NS); else fabric_reset(RESET_NS);
      wait_not_busy(400, "reset in the done handshake");
      check_voxels(offset, 0, 64, "reset in the done handshake");
      read_register(IRQ_STATUS, flags);
      if (kind == 1 && flags !== 32'h0)
        fail($sformatf("fabric reset in the done handshake: IRQ_STATUS %h", flags));
      if (kind == 0 && flags !== DONE && flags !== LOST)
        fail($sformatf("core reset in the done handshake: IRQ_STATUS %h", flags));
      if (kind == 0 && flags === DONE) begin
        read_expect(OOW_COUNT, params[6], "done handshake OOW_COUNT");
        read_expect(GATHER_ERRORS, params[7], "done handshake GATHER_ERRORS");
      end
      expect_quiet(1000.0, "reset in the done handshake");
      clear_interrupts();
      if (kind == 1) configure();
    end
  endtask

  initial begin
    failures = 0;
    gather_length_check = 1'b1;

    // from a random start a flop whose reset input already reads low sees no reset edge and
    // takes its reset at its first clock edge, so the reset checks begin after the first reset.
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    reset_check = 1'b0;
    #0.5;
    both_resets();
    reset_check = 1'b1;
    case (test)
      "workload":       test_workload();
      "stalls":         test_stalls();
      "registers":      test_registers();
      "abort":          test_abort();
      "errors":         test_errors();
      "reset_core":     test_reset_core();
      "reset_fabric":   test_reset_fabric();
      "reset_both":     test_reset_both();
      "handshake":      test_handshake();
      "done_handshake": test_done_handshake();
      default:          fail($sformatf("unknown test %s", test));
    endcase
    repeat (20) @(posedge fabric_clk);
    finish_bench();
  end

endmodule
