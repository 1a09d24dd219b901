diff -u a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -75,7 +75,8 @@
       "+test=reset_fabric +seed=17",
       "+test=reset_both +seed=19 +verilator+rand+reset+2",
       "+test=handshake +seed=23",
-      "+test=done_handshake +seed=29"
+      "+test=done_handshake +seed=29",
+      "+test=gather_irq +seed=37 +watchdog_us=40000"
     ]
   },
   "spec": "doc/specification.rst",
diff -u a/tb/axis_source.sv b/tb/axis_source.sv
--- a/tb/axis_source.sv
+++ b/tb/axis_source.sv
@@ -14,6 +14,7 @@
     int last;
     int user_beat;
     int stray_beat;
+    logic [11:0] signs;
   } gather_t;
 
   gather_t     gathers[$];
@@ -69,13 +70,14 @@
   endfunction
 
   task automatic add(input int index, input int beats, input int last, input int user_beat,
-                     input int stray_beat);
+                     input int stray_beat, input logic [11:0] signs = '0);
     gather_t gather;
     gather.index = index;
     gather.beats = beats;
     gather.last = last;
     gather.user_beat = user_beat;
     gather.stray_beat = stray_beat;
+    gather.signs = signs;
     gathers.push_back(gather);
   endtask
 
@@ -99,11 +101,16 @@
     return active && beat > 0;
   endfunction
 
+  // a forced sign takes the complement, so a negative sample is never zero
   task automatic present();
     logic [95:0] data;
+    logic [15:0] sample;
     for (int r = 0; r < 6; r++) begin
       state = xorshift(state);
-      data[16*r +: 16] = 16'($signed(state[31:16]) >>> shift);
+      sample = 16'($signed(state[31:16]) >>> shift);
+      if (current.signs[2*r +: 2] == 2'd1 && sample[15]) sample = ~sample;
+      if (current.signs[2*r +: 2] == 2'd2 && !sample[15]) sample = ~sample;
+      data[16*r +: 16] = sample;
     end
     tdata <= data;
     tlast <= beat == current.last;
diff -u a/tb/harpy_tfm_tb.sv b/tb/harpy_tfm_tb.sv
--- a/tb/harpy_tfm_tb.sv
+++ b/tb/harpy_tfm_tb.sv
@@ -16,6 +16,7 @@
   localparam logic [31:0] DONE = 32'h1;
   localparam logic [31:0] ABORTED = 32'h2;
   localparam logic [31:0] LOST = 32'h4;
+  localparam logic [31:0] GATHER_ERROR = 32'h8;
   localparam logic [31:0] BUSY = 32'h1;
   localparam logic [31:0] RUNNING = 32'h2;
   localparam logic [31:0] CORE_RESET = 32'h4;
@@ -237,7 +238,7 @@
   // watchdog
   real watchdog_us;
   initial begin
-    watchdog_us = 8000.0;
+    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 8000.0;
     #1;
     #(watchdog_us * 1000.0);
     fail($sformatf("watchdog after %0.0f us", watchdog_us));
@@ -258,7 +259,7 @@
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {"tests/cases/cw/", name, "/"};
     case_name = name;
     $readmemh({folder, "params.hex"}, params);
     case_tiles = int'(params[1]);
@@ -268,7 +269,7 @@
     case_events = int'(params[5]);
     $readmemh({folder, "config.hex"}, config_words, 0, case_configs - 1);
     if (case_events > 0) $readmemh({folder, "events.hex"}, events, 0, case_events - 1);
-    $readmemh({folder, "expect.hex"}, expect_words, 0, case_voxels - 1);
+    if (case_voxels > 0) $readmemh({folder, "expect.hex"}, expect_words, 0, case_voxels - 1);
     source.seed = params[0];
     source.shift = int'(params[8]);
   endtask
@@ -300,7 +301,7 @@
   endtask
 
   task automatic clear_interrupts();
-    write_expect(IRQ_STATUS, 32'h7, 1'b0, "interrupt clear");
+    write_expect(IRQ_STATUS, 32'hF, 1'b0, "interrupt clear");
   endtask
 
   task automatic configure();
@@ -349,6 +350,10 @@
 
   // gather stream of the loaded case, from gather first on
   task automatic queue_stream(input int first);
+    logic [11:0] signs;
+    int          cut;
+    signs = '0;
+    cut = -1;
     for (int k = first; k < case_stale + 24 * case_tiles; k++) begin
       int beats;
       int last;
@@ -356,6 +361,10 @@
       beats = 512;
       last = 511;
       stray = -1;
+      if (cut >= 0) begin
+        beats = cut + 1;
+        last = cut;
+      end
       for (int e = 0; e < case_events; e++) begin
         if (int'(events[e][63:48]) == k) begin
           case (int'(events[e][47:32]))
@@ -368,11 +377,17 @@
               last = beats - 1;
             end
             3: stray = int'(events[e][31:16]);
+            4: signs = events[e][11:0];
+            5: begin
+              cut = int'(events[e][31:16]);
+              beats = cut + 1;
+              last = cut;
+            end
             default: fail($sformatf("unknown event kind in case %s", case_name));
           endcase
         end
       end
-      source.add(k, beats, last, k == case_stale ? 0 : -1, stray);
+      source.add(k, beats, last, k == case_stale ? 0 : -1, stray, signs);
     end
   endtask
 
@@ -418,7 +433,7 @@
   task automatic check_done(input string what);
     logic [31:0] flags;
     read_register(IRQ_STATUS, flags);
-    if (flags !== DONE) fail($sformatf("%s: IRQ_STATUS %h after the run, expected DONE", what, flags));
+    if (flags !== params[9]) fail($sformatf("%s: IRQ_STATUS %h after the run, expected %h", what, flags, params[9]));
     read_expect(OOW_COUNT, params[6], {what, ": OOW_COUNT"});
     read_expect(GATHER_ERRORS, params[7], {what, ": GATHER_ERRORS"});
     clear_interrupts();
@@ -544,7 +559,7 @@
   task automatic check_reset_values(input string what);
     register_t map[$];
     configuration_map(map);
-    read_expect(ID, 32'h48544D01, what);
+    read_expect(ID, 32'h48544D12, what);
     read_expect(CONTROL, 32'h0, what);
     read_expect(STATUS, 32'h0, what);
     read_expect(IRQ_STATUS, 32'h0, what);
@@ -600,7 +615,7 @@
     end
     if (wrong > 1) fail($sformatf("read in the transfer after a write wrong for %0d registers", wrong));
     write_expect(IRQ_ENABLE, 32'hFFFFFFFF, 1'b0, "IRQ_ENABLE");
-    read_expect(IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
+    read_expect(IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
     write_expect(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
     read_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
 
@@ -627,7 +642,7 @@
     refused(STATUS, 1'b1, 3'd2, "read-only");
     refused(OOW_COUNT, 1'b1, 3'd2, "read-only");
     refused(GATHER_ERRORS, 1'b1, 3'd2, "read-only");
-    read_expect(ID, 32'h48544D01, "ID after a refused write");
+    read_expect(ID, 32'h48544D12, "ID after a refused write");
 
     // an ERROR in the middle of a pipelined sequence
     host.clear();
@@ -898,6 +913,9 @@
     load_case("edges");
     configure();
     run_case("edges");
+    load_case("coherence");
+    configure();
+    run_case("coherence");
   endtask
 
   // START timed against a core reset: ERROR, or OKAY and then LOST
@@ -1315,6 +1333,614 @@
     end
   endtask
 
+  // irq between fabric edges
+  int   irq_high;
+  int   irq_low;
+  int   irq_rises;
+  logic irq_before;
+
+  initial begin
+    irq_high = 0;
+    irq_low = 0;
+    irq_rises = 0;
+    irq_before = 1'b0;
+  end
+
+  always @(negedge fabric_clk) begin
+    if (irq === 1'b1) irq_high++;
+    if (irq === 1'b0) irq_low++;
+    if (irq === 1'b1 && irq_before !== 1'b1) irq_rises++;
+    irq_before = irq;
+  end
+
+  task automatic irq_count_clear();
+    irq_high = 0;
+    irq_low = 0;
+    irq_rises = 0;
+  endtask
+
+  // a whole run of the loaded case, with the interrupt bits left set
+  task automatic run_kept(input string what);
+    int offset;
+    offset = sink.words.size();
+    start_run();
+    restart_stream();
+    wait_voxels(offset + case_voxels, what);
+    wait_not_busy(2000, what);
+    check_voxels(offset, 0, case_voxels, what);
+    read_expect(IRQ_STATUS, params[9], {what, ": IRQ_STATUS"});
+    read_expect(GATHER_ERRORS, params[7], {what, ": GATHER_ERRORS"});
+  endtask
+
+  // a run of the loaded case up to its last eight voxels, which the weight
+  // unit sends in about 120 core cycles
+  task automatic run_to_last_packet(input string what, output int offset);
+    offset = sink.words.size();
+    start_run();
+    restart_stream();
+    wait_voxels(offset + case_voxels - 8, what);
+  endtask
+
+  task automatic wait_gathers(input int count, input string what);
+    for (int c = 0; c < 200000 && source.gathers_done < count; c++) @(posedge core_clk);
+    if (source.gathers_done < count) fail($sformatf("%s: %0d of %0d gathers taken", what, source.gathers_done, count));
+  endtask
+
+  // reads of IRQ_ENABLE, IRQ_STATUS, GATHER_ERRORS and ID in the first cycle after a reset
+  task automatic first_cycle_reads(input logic [31:0] status, input logic [31:0] enable, input logic [31:0] count,
+                                   input string what);
+    host.add_read(IRQ_STATUS);
+    host.add_read(IRQ_ENABLE);
+    host.add_read(GATHER_ERRORS);
+    host.add_read(ID);
+    host.issue();
+    if (host.responses[0] !== 1'b0 || host.read_data[0] !== status || host.read_data[1] !== enable ||
+        host.read_data[2] !== count || host.read_data[3] !== params[10])
+      fail($sformatf("%s: first cycle reads %s IRQ_STATUS %h IRQ_ENABLE %h GATHER_ERRORS %h ID %h, expected %h %h %h %h",
+                     what, response_text(host.responses[0]), host.read_data[0], host.read_data[1],
+                     host.read_data[2], host.read_data[3], status, enable, count, params[10]));
+  endtask
+
+  task automatic test_gather_irq();
+    logic [31:0] flags;
+    logic [31:0] count;
+    logic        value;
+    int          first_new;
+    int          first_done;
+    int          aborted;
+    int          done;
+    int          offset;
+    int          gathers_before;
+
+    // reset values in the first cycle after the fabric reset
+    gather_length_check = 1'b0;
+    load_case("errors");
+    fabric_reset_edges(8);
+    host.clear();
+    first_cycle_reads(32'h0, 32'h0, 32'h0, "fabric reset from idle");
+    write_expect(IRQ_ENABLE, 32'hFFFFFFFF, 1'b0, "IRQ_ENABLE");
+    read_expect(IRQ_ENABLE, params[11], "IRQ_ENABLE all ones");
+    write_expect(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
+
+    // a run without gather errors sets DONE alone
+    load_case("single");
+    configure();
+    write_expect(IRQ_ENABLE, GATHER_ERROR, 1'b0, "IRQ_ENABLE");
+    irq_count_clear();
+    run_case("run without gather errors");
+    if (irq_high != 0) fail("irq high after a run without gather errors, GATHER_ERROR alone enabled");
+
+    // GATHER_ERROR and the copied count change at one edge: reads alternate
+    // between IRQ_STATUS and GATHER_ERRORS, one a cycle
+    load_case("errors");
+    configure();
+    write_expect(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
+    run_to_last_packet("copy edge", offset);
+    host.clear();
+    for (int i = 0; i < 300; i++) begin
+      host.add_read(IRQ_STATUS);
+      host.add_read(GATHER_ERRORS);
+    end
+    host.run();
+    first_new = -1;
+    for (int i = 0; i < 600; i++) begin
+      flags = host.read_data[i];
+      value = i % 2 == 0 ? flags[3] : flags == params[7];
+      if (first_new < 0 && value) first_new = i;
+      if (first_new < 0 && flags !== 32'h0)
+        fail($sformatf("copy edge: read %0d gives %h before GATHER_ERROR is set", i, flags));
+      if (first_new >= 0 && !value)
+        fail($sformatf("copy edge: read %0d gives %h after read %0d saw the copy", i, flags, first_new));
+    end
+    if (first_new < 0) fail("copy edge: GATHER_ERROR not set within 600 fabric cycles of the last packet");
+    $display("copy seen by read %0d of 600 after voxel 56 of the last packet", first_new);
+    wait_not_busy(2000, "copy edge");
+    read_expect(IRQ_STATUS, params[9], "copy edge");
+    clear_interrupts();
+
+    // DONE follows GATHER_ERROR by at least one cycle: IRQ_STATUS read every cycle
+    run_to_last_packet("GATHER_ERROR before DONE", offset);
+    host.clear();
+    for (int i = 0; i < 600; i++) host.add_read(IRQ_STATUS);
+    host.run();
+    first_new = -1;
+    first_done = -1;
+    for (int i = 0; i < 600; i++) begin
+      flags = host.read_data[i];
+      if (first_new < 0 && flags[3]) first_new = i;
+      if (first_done < 0 && flags[0]) first_done = i;
+      if (first_new >= 0 && !flags[3]) fail($sformatf("GATHER_ERROR fell at read %0d", i));
+      if (first_done >= 0 && !flags[0]) fail($sformatf("DONE fell at read %0d", i));
+      if (flags[2:1] !== 2'b00 || flags[31:4] !== '0) fail($sformatf("IRQ_STATUS %h at read %0d", flags, i));
+    end
+    $display("GATHER_ERROR seen by read %0d, DONE by read %0d", first_new, first_done);
+    if (first_new < 0 || first_done < 0) fail("GATHER_ERROR before DONE: a bit not seen within 600 reads");
+    else if (first_done <= first_new)
+      fail($sformatf("DONE seen by read %0d, not after GATHER_ERROR at read %0d", first_done, first_new));
+    wait_not_busy(2000, "GATHER_ERROR before DONE");
+
+    // each bit cleared apart, GATHER_ERROR first
+    read_expect(IRQ_STATUS, DONE | GATHER_ERROR, "before the clears");
+    write_expect(IRQ_STATUS, 32'h0, 1'b0, "write of zero");
+    read_expect(IRQ_STATUS, DONE | GATHER_ERROR, "a write of zero clears nothing");
+    write_expect(IRQ_STATUS, GATHER_ERROR, 1'b0, "W1C of GATHER_ERROR");
+    read_expect(IRQ_STATUS, DONE, "W1C of GATHER_ERROR");
+    read_expect(GATHER_ERRORS, params[7], "W1C of GATHER_ERROR leaves the count");
+    write_expect(IRQ_STATUS, DONE, 1'b0, "W1C of DONE");
+    read_expect(IRQ_STATUS, 32'h0, "W1C of DONE");
+
+    // DONE first, then an enable written while GATHER_ERROR is set
+    run_kept("enable while set");
+    write_expect(IRQ_STATUS, DONE | ABORTED | LOST, 1'b0, "W1C of DONE");
+    read_expect(IRQ_STATUS, GATHER_ERROR, "W1C of DONE leaves GATHER_ERROR");
+    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE 0");
+    host.clear();
+    host.add_write(IRQ_ENABLE, GATHER_ERROR);
+    host.run();
+    if (irq !== 1'b0) fail("irq rose with the enable write");
+    @(posedge fabric_clk);
+    #1;
+    if (irq !== 1'b1) fail("irq not high one fabric cycle after GATHER_ERROR was enabled");
+    host.clear();
+    host.add_write(IRQ_ENABLE, DONE | ABORTED | LOST);
+    host.run();
+    if (irq !== 1'b1) fail("irq fell with the write that disabled GATHER_ERROR");
+    @(posedge fabric_clk);
+    #1;
+    if (irq !== 1'b0) fail("irq not low one fabric cycle after GATHER_ERROR was disabled");
+    write_expect(IRQ_ENABLE, GATHER_ERROR, 1'b0, "IRQ_ENABLE");
+    repeat (2) @(posedge fabric_clk);
+    if (irq !== 1'b1) fail("irq low with GATHER_ERROR set and enabled");
+    host.clear();
+    host.add_write(IRQ_STATUS, GATHER_ERROR);
+    host.run();
+    if (irq !== 1'b1) fail("irq fell with the write that cleared GATHER_ERROR");
+    @(posedge fabric_clk);
+    #1;
+    if (irq !== 1'b0) fail("irq not low one fabric cycle after GATHER_ERROR was cleared");
+    read_expect(IRQ_STATUS, 32'h0, "W1C of GATHER_ERROR");
+
+    // set and write of one in one cycle: a write of one to bit 3 in every cycle
+    // across the copy leaves GATHER_ERROR set for exactly one cycle
+    read_expect(IRQ_ENABLE, GATHER_ERROR, "IRQ_ENABLE");
+    run_to_last_packet("set and clear in one cycle", offset);
+    host.clear();
+    for (int i = 0; i < 600; i++) host.add_write(IRQ_STATUS, GATHER_ERROR);
+    irq_count_clear();
+    host.run();
+    repeat (3) @(posedge fabric_clk);
+    if (irq_high != 1 || irq_rises != 1)
+      fail($sformatf("set and clear in one cycle: irq high %0d cycles in %0d pulses, expected one cycle", irq_high, irq_rises));
+    wait_not_busy(2000, "set and clear in one cycle");
+    read_expect(IRQ_STATUS, DONE, "set and clear in one cycle");
+    read_expect(GATHER_ERRORS, params[7], "set and clear in one cycle");
+    clear_interrupts();
+
+    // a run without gather errors leaves GATHER_ERROR set and copies its count of 0
+    run_kept("before a run without gather errors");
+    write_expect(IRQ_STATUS, DONE, 1'b0, "W1C of DONE");
+    load_case("single");
+    configure();
+    offset = sink.words.size();
+    start_run();
+    restart_stream();
+    wait_voxels(offset + case_voxels, "run without gather errors, GATHER_ERROR set");
+    wait_not_busy(2000, "run without gather errors, GATHER_ERROR set");
+    check_voxels(offset, 0, case_voxels, "run without gather errors, GATHER_ERROR set");
+    read_expect(IRQ_STATUS, params[9] | GATHER_ERROR, "run without gather errors, GATHER_ERROR set");
+    read_expect(GATHER_ERRORS, params[7], "run without gather errors, GATHER_ERROR set");
+    clear_interrupts();
+
+    // an aborted and a lost run with gather errors, after a run without
+    load_case("errors");
+    configure();
+    write_expect(IRQ_ENABLE, 32'hF, 1'b0, "IRQ_ENABLE");
+    gathers_before = source.gathers_done;
+    start_run();
+    restart_stream();
+    wait_gathers(gathers_before + case_stale + 21, "aborted run");
+    wait_mid_gather(100, "aborted run");
+    source.pause = 1'b1;
+    write_expect(CONTROL, ABORT, 1'b0, "ABORT");
+    wait_not_busy(2000, "aborted run");
+    read_expect(IRQ_STATUS, ABORTED, "aborted run with gather errors");
+    read_expect(GATHER_ERRORS, 32'h0, "aborted run with gather errors");
+    clear_interrupts();
+    gathers_before = source.gathers_done;
+    start_run();
+    restart_stream();
+    wait_gathers(gathers_before + case_stale + 21, "lost run");
+    wait_mid_gather(100, "lost run");
+    source.pause = 1'b1;
+    #(core_period * 0.3);
+    core_rst_n = 1'b0;
+    #(RESET_NS);
+    source.flush();
+    core_rst_n = 1'b1;
+    wait_not_busy(300, "lost run");
+    read_expect(IRQ_STATUS, LOST, "lost run with gather errors");
+    read_expect(GATHER_ERRORS, 32'h0, "lost run with gather errors");
+    clear_interrupts();
+
+    // core reset alone with GATHER_ERROR set, and the first cycle after it
+    run_kept("before the core reset");
+    write_expect(IRQ_ENABLE, GATHER_ERROR, 1'b0, "IRQ_ENABLE");
+    repeat (2) @(posedge fabric_clk);
+    irq_count_clear();
+    core_rst_n = 1'b0;
+    #(RESET_NS + 3.1);
+    core_rst_n = 1'b1;
+    host.clear();
+    @(posedge fabric_clk);
+    first_cycle_reads(DONE | GATHER_ERROR, GATHER_ERROR, params[7], "core reset alone");
+    if (irq_low != 0) fail($sformatf("irq low for %0d cycles in a core reset", irq_low));
+
+    // core reset in mid-run with GATHER_ERROR set from the run before
+    write_expect(IRQ_STATUS, DONE, 1'b0, "W1C of DONE");
+    repeat (4) @(posedge fabric_clk);
+    gathers_before = source.gathers_done;
+    start_run();
+    restart_stream();
+    wait_gathers(gathers_before + case_stale + 21, "core reset in a run");
+    wait_mid_gather(100, "core reset in a run");
+    source.pause = 1'b1;
+    #(core_period * 0.3);
+    core_rst_n = 1'b0;
+    #(RESET_NS);
+    source.flush();
+    core_rst_n = 1'b1;
+    host.clear();
+    @(posedge fabric_clk);
+    first_cycle_reads(LOST | GATHER_ERROR, GATHER_ERROR, params[7], "core reset in a run");
+    wait_not_busy(300, "core reset in a run");
+    read_expect(IRQ_STATUS, LOST | GATHER_ERROR, "core reset in a run");
+    read_expect(GATHER_ERRORS, params[7], "core reset in a run");
+    if (irq !== 1'b1) fail("irq low after a core reset with GATHER_ERROR set and enabled");
+    clear_interrupts();
+
+    // fabric reset alone with GATHER_ERROR set
+    run_kept("before the fabric reset");
+    write_expect(IRQ_ENABLE, 32'hF, 1'b0, "IRQ_ENABLE");
+    repeat (2) @(posedge fabric_clk);
+    if (irq !== 1'b1) fail("irq low before the fabric reset");
+    fabric_reset(RESET_NS);
+    host.clear();
+    first_cycle_reads(32'h0, 32'h0, 32'h0, "fabric reset alone");
+    repeat (4) @(posedge fabric_clk);
+
+    // fabric reset in mid-run with GATHER_ERROR set from the run before
+    configure();
+    run_kept("before the fabric reset in a run");
+    write_expect(IRQ_ENABLE, GATHER_ERROR, 1'b0, "IRQ_ENABLE");
+    gathers_before = source.gathers_done;
+    start_run();
+    restart_stream();
+    wait_gathers(gathers_before + case_stale + 21, "fabric reset in a run");
+    wait_mid_gather(100, "fabric reset in a run");
+    source.pause = 1'b1;
+    fabric_reset(RESET_NS);
+    host.clear();
+    first_cycle_reads(32'h0, 32'h0, 32'h0, "fabric reset in a run");
+    wait_not_busy(2000, "fabric reset in a run");
+    read_expect(IRQ_STATUS, 32'h0, "fabric reset in a run");
+    read_expect(GATHER_ERRORS, 32'h0, "fabric reset in a run");
+    if (irq !== 1'b0) fail("irq high after a fabric reset in a run");
+
+    // run_fin and ABORT meet: an ABORT written in each fabric cycle around the
+    // end of the last packet; each run ends ABORTED alone or DONE with GATHER_ERROR
+    configure();
+    aborted = 0;
+    done = 0;
+    for (int step = 68; step < 84; step++) begin
+      run_to_last_packet("ABORT at the end of the run", offset);
+      repeat (step) @(posedge fabric_clk);
+      write_expect(CONTROL, ABORT, 1'b0, "ABORT at the end of the run");
+      wait_not_busy(2000, "ABORT at the end of the run");
+      read_register(IRQ_STATUS, flags);
+      read_register(GATHER_ERRORS, count);
+      $display("ABORT written %0d fabric cycles after the last eight voxels began: IRQ_STATUS %h", step, flags);
+      if (flags === ABORTED) aborted++;
+      else if (flags === (DONE | GATHER_ERROR) && count === params[7]) done++;
+      else fail($sformatf("ABORT %0d fabric cycles after the last eight voxels began: IRQ_STATUS %h GATHER_ERRORS %h", step, flags, count));
+      clear_interrupts();
+    end
+    $display("ABORT at the end of the run: %0d ABORTED, %0d DONE", aborted, done);
+    if (aborted == 0 || done == 0) fail("ABORT at the end of the run: the sweep did not straddle the end");
+
+    // core reset seen in DONE_WAIT: DONE with GATHER_ERROR, or LOST alone
+    aborted = 0;
+    done = 0;
+    for (int step = 0; step < 6; step++) begin
+      run_to_last_packet("core reset at the end of the run", offset);
+      wait_voxels(offset + case_voxels, "core reset at the end of the run");
+      #(0.7 + 20.3 * step);
+      core_reset(RESET_NS);
+      wait_not_busy(300, "core reset at the end of the run");
+      read_register(IRQ_STATUS, flags);
+      if (flags === LOST) aborted++;
+      else if (flags === (DONE | GATHER_ERROR)) done++;
+      else fail($sformatf("core reset %0d ns after the last voxel: IRQ_STATUS %h", step, flags));
+      clear_interrupts();
+    end
+    $display("core reset at the end of the run: %0d LOST, %0d DONE", aborted, done);
+    if (done == 0) fail("core reset at the end of the run: no run reached DONE_WAIT");
+
+    // a run with gather errors after all this
+    sink.clear();
+    run_case("run with gather errors");
+  endtask
+
+  // a gather error count past 0xFFFF saturates and still raises GATHER_ERROR
+  task automatic test_gather_saturated();
+    int wrong;
+    gather_length_check = 1'b0;
+    load_case("saturated");
+    configure();
+    write_expect(IRQ_ENABLE, GATHER_ERROR, 1'b0, "IRQ_ENABLE");
+    start_run();
+    restart_stream();
+    wait_voxels(64 * case_tiles, "saturated count");
+    wait_not_busy(2000, "saturated count");
+    wrong = 0;
+    foreach (sink.lasts[i]) if (sink.lasts[i] !== (i % 64 == 63)) wrong++;
+    if (wrong != 0 || sink.words.size() != 64 * case_tiles)
+      fail($sformatf("saturated count: %0d voxels, %0d wrong last flags", sink.words.size(), wrong));
+    read_expect(IRQ_STATUS, params[9], "saturated count");
+    read_expect(GATHER_ERRORS, params[7], "saturated count");
+    repeat (2) @(posedge fabric_clk);
+    if (irq !== 1'b1) fail("saturated count: irq low");
+    $display("saturated count: %0d gathers, %0d voxels", source.gathers_done, sink.words.size());
+  endtask
+
+  // voxel beats by core cycle, and the time of the last beat of a packet
+  longint  core_cycle;
+  longint  beat_cycles[$];
+  realtime tlast_time;
+
+  initial core_cycle = 0;
+
+  always @(posedge core_clk) begin
+    core_cycle++;
+    if (voxel_tvalid === 1'b1 && voxel_tready === 1'b1) begin
+      beat_cycles.push_back(core_cycle);
+      if (voxel_tlast === 1'b1) tlast_time = $realtime;
+    end
+  end
+
+  // the writer stops with the given beat of the last packet offered, and then
+  // the weight unit holds the next voxel's result
+  task automatic stall_last_packet(input int offset, input int beat, input string what);
+    wait_voxels(offset + case_voxels - 64 + beat, what);
+    sink.stop = 1'b1;
+    repeat (40) @(posedge core_clk);
+    if (sink.words.size() != offset + case_voxels - 64 + beat)
+      fail($sformatf("%s: the writer stopped at beat %0d, expected %0d", what,
+                     sink.words.size() - offset - case_voxels + 64, beat));
+    if (voxel_tvalid !== 1'b1) fail($sformatf("%s: voxel_tvalid %b with beat %0d held", what, voxel_tvalid, beat));
+  endtask
+
+  // the result that waited in the weight unit follows the held beat at once
+  task automatic release_writer(input logic unit_held, input string what);
+    int first;
+    first = beat_cycles.size();
+    tlast_time = 1.0e15;
+    sink.stop = 1'b0;
+    for (int c = 0; c < 200 && beat_cycles.size() < first + (unit_held ? 2 : 1); c++) @(posedge core_clk);
+    if (unit_held && beat_cycles.size() < first + 2)
+      fail($sformatf("%s: %0d beats after the writer resumed", what, beat_cycles.size() - first));
+    else if (unit_held && beat_cycles[first + 1] - beat_cycles[first] > 2)
+      fail($sformatf("%s: the voxel after the held beat came %0d core cycles later, so the weight unit held none",
+                     what, beat_cycles[first + 1] - beat_cycles[first]));
+  endtask
+
+  // IRQ_STATUS, GATHER_ERRORS and STATUS unchanged while the writer holds a beat
+  task automatic expect_held(input logic [31:0] count, input string what);
+    logic [31:0] flags;
+    logic [31:0] errors;
+    logic [31:0] status;
+    for (int i = 0; i < 60; i++) begin
+      read_register(IRQ_STATUS, flags);
+      read_register(GATHER_ERRORS, errors);
+      read_register(STATUS, status);
+      if (flags !== 32'h0 || errors !== count || status !== (BUSY | RUNNING | CORE_ACTIVE)) begin
+        fail($sformatf("%s: IRQ_STATUS %h GATHER_ERRORS %h STATUS %h with a beat held, expected 0 %h %h", what,
+                       flags, errors, status, count, BUSY | RUNNING | CORE_ACTIVE));
+        break;
+      end
+    end
+    if (irq !== 1'b0) fail($sformatf("%s: irq high with a beat held", what));
+  endtask
+
+  // the first read that sees GATHER_ERROR starts after the last beat is taken
+  task automatic expect_copy_after_last(input string what);
+    logic [31:0] flags;
+    logic [31:0] errors;
+    realtime     started;
+    for (int i = 0; i < 400; i++) begin
+      started = $realtime;
+      read_register(IRQ_STATUS, flags);
+      if (flags[3]) break;
+    end
+    if (!flags[3]) begin
+      fail($sformatf("%s: GATHER_ERROR not set after the run", what));
+      return;
+    end
+    if (started < tlast_time)
+      fail($sformatf("%s: GATHER_ERROR read at %0.1f ns, before the last beat at %0.1f ns", what, started, tlast_time));
+    read_register(GATHER_ERRORS, errors);
+    if (errors !== params[7]) fail($sformatf("%s: GATHER_ERRORS %h, expected %h", what, errors, params[7]));
+    $display("%s: GATHER_ERROR read %0.1f ns after the last beat", what, started - tlast_time);
+  endtask
+
+  // ABORT, core reset and fabric reset while the weight unit holds a voxel,
+  // and the copy only after the last voxel word
+  task automatic test_weight_irq();
+    int          offset;
+    int          taken;
+    logic [31:0] count;
+
+    gather_length_check = 1'b0;
+    sink.ready_percent = 100;
+    source.pause = 1'b0;
+    load_case("errors");
+    configure();
+    write_expect(IRQ_ENABLE, 32'hF, 1'b0, "IRQ_ENABLE");
+    run_case("first run with gather errors");
+
+    // only error in the last gather of the last tile, the writer held in the
+    // last packet with the weight unit busy
+    load_case("late_error");
+    configure();
+    offset = sink.words.size();
+    start_run();
+    restart_stream();
+    stall_last_packet(offset, 60, "late error, writer held");
+    expect_held(32'h5, "late error, writer held");
+    release_writer(1'b1, "late error, writer held");
+    expect_copy_after_last("late error");
+    wait_voxels(offset + case_voxels, "late error");
+    wait_not_busy(2000, "late error");
+    check_voxels(offset, 0, case_voxels, "late error");
+    read_expect(IRQ_STATUS, params[9], "late error");
+    if (irq !== 1'b1) fail("late error: irq low with GATHER_ERROR enabled");
+    clear_interrupts();
+
+    // ABORT while the weight unit holds a voxel, and with the last beat held
+    load_case("errors");
+    configure();
+    for (int beat = 20; beat < 64; beat += 43) begin
+      offset = sink.words.size();
+      start_run();
+      restart_stream();
+      stall_last_packet(offset, beat, "ABORT with the writer held");
+      write_expect(CONTROL, ABORT, 1'b0, "ABORT");
+      repeat (20) @(posedge fabric_clk);
+      read_expect(STATUS, BUSY | CORE_ACTIVE, "ABORT with the writer held");
+      release_writer(beat < 62, "ABORT with the writer held");
+      wait_packet_end("ABORT with the writer held");
+      wait_not_busy(2000, "ABORT with the writer held");
+      check_voxels(offset, 0, 64, $sformatf("ABORT at beat %0d", beat));
+      read_expect(IRQ_STATUS, ABORTED, $sformatf("ABORT at beat %0d", beat));
+      read_expect(GATHER_ERRORS, 32'h1, $sformatf("ABORT at beat %0d", beat));
+      clear_interrupts();
+      repeat (100) @(posedge fabric_clk);
+      if (sink.words.size() != offset + 64) fail("ABORT with the writer held: a packet after the abort");
+    end
+
+    // the last beat held alone
+    offset = sink.words.size();
+    start_run();
+    restart_stream();
+    stall_last_packet(offset, 63, "last beat held");
+    expect_held(32'h1, "last beat held");
+    release_writer(1'b0, "last beat held");
+    expect_copy_after_last("last beat held");
+    wait_not_busy(2000, "last beat held");
+    check_voxels(offset, 0, case_voxels, "last beat held");
+    read_expect(IRQ_STATUS, params[9], "last beat held");
+    clear_interrupts();
+
+    // each reset alone with GATHER_ERROR set and enabled and the weight unit
+    // busy, in a run with and in a run without gather errors
+    for (int with_errors = 1; with_errors >= 0; with_errors--) begin
+      string what;
+      load_case("errors");
+      configure();
+      run_kept("before the resets");
+      count = params[7];
+      write_expect(IRQ_STATUS, DONE, 1'b0, "W1C of DONE");
+      write_expect(IRQ_ENABLE, GATHER_ERROR, 1'b0, "IRQ_ENABLE");
+      load_case(with_errors ? "errors" : "single");
+      configure();
+
+      // core reset: the packet is cut, the bits and the count stay
+      what = $sformatf("core reset, weight unit busy, %s", case_name);
+      offset = sink.words.size();
+      start_run();
+      restart_stream();
+      stall_last_packet(offset, 30, what);
+      irq_count_clear();
+      #(core_period * 0.3);
+      core_rst_n = 1'b0;
+      #1;
+      if (voxel_tvalid !== 1'b0 || gather_tready !== 1'b0)
+        fail($sformatf("%s: voxel_tvalid %b gather_tready %b just after core_rst_n fell", what, voxel_tvalid, gather_tready));
+      #(RESET_NS);
+      source.flush();
+      sink.stop = 1'b0;
+      core_rst_n = 1'b1;
+      host.clear();
+      @(posedge fabric_clk);
+      first_cycle_reads(LOST | GATHER_ERROR, GATHER_ERROR, count, what);
+      if (irq_low != 0) fail($sformatf("%s: irq low for %0d cycles", what, irq_low));
+      wait_not_busy(300, what);
+      read_expect(IRQ_STATUS, LOST | GATHER_ERROR, what);
+      taken = sink.words.size() - offset;
+      if (taken != 30) fail($sformatf("%s: %0d voxels taken, expected the 30 before the reset", what, taken));
+      write_expect(IRQ_STATUS, LOST, 1'b0, "W1C of LOST");
+
+      // a whole run after it, which starts with the weight unit idle
+      offset = sink.words.size();
+      start_run();
+      restart_stream();
+      wait_voxels(offset + case_voxels, what);
+      wait_not_busy(2000, what);
+      check_voxels(offset, 0, case_voxels, {what, ", next run"});
+      read_expect(IRQ_STATUS, params[9] | GATHER_ERROR, {what, ", next run"});
+      read_expect(GATHER_ERRORS, params[7], {what, ", next run"});
+      count = params[7];
+      write_expect(IRQ_STATUS, DONE, 1'b0, "W1C of DONE");
+      read_expect(IRQ_STATUS, GATHER_ERROR, {what, ", next run"});
+      if (irq !== 1'b1) fail($sformatf("%s: irq low with GATHER_ERROR set and enabled", what));
+
+      // fabric reset: the packet completes, both bits and the count clear
+      what = $sformatf("fabric reset, weight unit busy, %s", case_name);
+      offset = sink.words.size();
+      start_run();
+      restart_stream();
+      stall_last_packet(offset, 30, what);
+      if (irq !== 1'b1) fail($sformatf("%s: irq low before the reset", what));
+      fabric_reset(RESET_NS);
+      host.clear();
+      first_cycle_reads(32'h0, 32'h0, 32'h0, what);
+      release_writer(1'b1, what);
+      wait_packet_end(what);
+      wait_not_busy(2000, what);
+      check_voxels(offset, 0, 64, what);
+      read_expect(IRQ_STATUS, 32'h0, what);
+      read_expect(GATHER_ERRORS, 32'h0, what);
+      if (irq !== 1'b0) fail($sformatf("%s: irq high after the run", what));
+      repeat (100) @(posedge fabric_clk);
+      if (sink.words.size() != offset + 64) fail($sformatf("%s: a packet after the reset", what));
+      write_expect(IRQ_ENABLE, 32'hF, 1'b0, "IRQ_ENABLE");
+    end
+
+    // a last whole run with gather errors
+    load_case("errors");
+    configure();
+    run_case("last run with gather errors");
+  endtask
+
   initial begin
     failures = 0;
     gather_length_check = 1'b1;
@@ -1338,6 +1964,12 @@
       "reset_both":     test_reset_both();
       "handshake":      test_handshake();
       "done_handshake": test_done_handshake();
+      "gather_irq": begin
+        test_gather_irq();
+        test_weight_irq();
+      end
+      "weight_irq":     test_weight_irq();
+      "gather_saturated": test_gather_saturated();
       default:          fail($sformatf("unknown test %s", test));
     endcase
     repeat (20) @(posedge fabric_clk);
