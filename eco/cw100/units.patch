diff -ruN a/tests/units/README.rst b/tests/units/README.rst
--- a/tests/units/README.rst	2026-12-25 05:11:28.175516849 +0000
+++ b/tests/units/README.rst	2026-12-25 05:27:19.511855421 +0000
@@ -97,9 +97,9 @@
      - 0, the weight of 2 (half rounded up, so 16,384 gives 1 and -16,384
        gives 0), and ``A`` itself
    * - 24 voxels with ``in_valid`` and ``out_ready`` high throughout
-     - a voxel taken and a result given every 15 cycles, measured
+     - a voxel taken and a result given every 19 cycles, measured
    * - every voxel
-     - its result first offered 15 cycles after the take
+     - its result first offered 19 cycles after the take
    * - every cycle
      - a result held until taken, ``in_ready`` equal to ``idle`` or a result
        taken, ``idle`` exactly when no voxel is in the unit
@@ -108,7 +108,7 @@
        ``out_valid`` and ``idle`` unchanged by ``out_ready``
    * - a stall of 60 cycles with the next voxel waiting
      - one voxel in the unit, ``in_ready`` low, then both taken in turn
-   * - core reset 1 to 15 cycles after a take, between clock edges
+   * - core reset 1 to 21 cycles after a take, between clock edges
      - idle with ``out_valid`` low at once and in the first cycle after the
        reset, the next voxel right
    * - the eight root steps of width 15 as the unit chains them, for every
@@ -197,3 +197,71 @@
 well under a second, so they are compiled without optimization. ``make
 units-revision REVISION=cw`` runs this script and then ``run_datapath.sh`` on
 the patched copy.
+
+Speed grade cw100
+-----------------
+
+This copy of the tests belongs to revision ``cw100``, whose weight unit takes
+19 cycles a voxel (15 in ``cw``), so the weight test above expects 19 wherever
+it counts cycles. Both benches run the core clock at 10 ns.
+
+The datapath test also checks in every cycle the request timing of the 10 ns
+pipeline, with the lane request of a voxel in cycle ``t``:
+
+.. list-table::
+   :header-rows: 1
+
+   * - signal
+     - expected
+   * - ``sample_valid`` of each lane
+     - high exactly in ``t + 4``, with ``sample`` zero for an outside request
+   * - partial-sum read port
+     - word 0 ``{half, voxel, 0}`` in ``t + 4`` and word 1 in ``t + 5``, none
+       for the first gather of a tile, and otherwise only the drain's granted
+       reads at ``drain_read_address``
+   * - partial-sum write port
+     - word 0 in ``t + 7`` and word 1 in ``t + 8``, all bytes, and no other
+       write
+   * - ``acc_done``
+     - exactly in the cycle of the word 1 write of voxel 63
+   * - ``oow_increment``
+     - the outside count of the request in ``t + 1``, and 0 in every cycle
+       that follows no request
+
+``run_weight.sh`` builds these broken copies as well:
+
+.. list-table::
+   :header-rows: 1
+
+   * - copy
+     - change
+     - test
+   * - ``offer_early``
+     - result offered 18 cycles after the take
+     - weight
+   * - ``offer_late``
+     - result offered 20 cycles after the take
+     - weight
+   * - ``latency_five``
+     - ``LANE_LATENCY`` of 5, with the lanes and the adder tree built for it
+     - datapath
+   * - ``lane_late``
+     - a lane's sample five cycles after its request
+     - datapath
+   * - ``read_early``
+     - both partial-sum reads a cycle early
+     - datapath
+   * - ``done_early``
+     - ``acc_done`` with the word 0 write of voxel 63
+     - datapath
+   * - ``count_held``
+     - the outside count of the last request given in every cycle
+     - datapath
+
+The ``lane_late`` copy stops on the adder tree's own assertion that every
+sample arrives in its sum stage. ``latency_five`` keeps the units consistent
+with each other and the data right, so only the request timing of the test
+shows it.
+
+In this revision ``make units-revision`` also runs the solver unit tests of
+``tests/lane`` on the patched copy.
diff -ruN a/tests/units/run_weight.sh b/tests/units/run_weight.sh
--- a/tests/units/run_weight.sh	2026-12-25 05:11:28.175551305 +0000
+++ b/tests/units/run_weight.sh	2026-12-25 05:27:19.511306631 +0000
@@ -1,6 +1,6 @@
 #!/bin/sh
 # Lint of the coherence weight, its unit test at two seeds, then broken copies of the weight and
-# of the adder tree, each of which must fail its test.
+# of the datapath, each of which must fail its test.
 set -eu
 
 root=$(cd "$(dirname "$0")/../.." && pwd)
@@ -93,10 +93,17 @@
 give_unready|tfm_coherence_weight.sv|s/assign give = out_valid \&\& out_ready;/assign give = out_valid;/|weight
 ready_valid|tfm_coherence_weight.sv|s/assign in_ready = !busy .. give;/assign in_ready = in_valid \&\& !(busy \&\& !give);/|weight
 reset_busy|tfm_coherence_weight.sv|/if (!core_rst_sync_n) begin/,/end else if/s/stage <= '0;/stage <= (RESULT + 1)'(1);/|weight
+offer_early|tfm_coherence_weight.sv|s/localparam int RESULT = 18;/localparam int RESULT = 17;/|weight
+offer_late|tfm_coherence_weight.sv|s/localparam int RESULT = 18;/localparam int RESULT = 19;/|weight
 zero_sign|tfm_adder_tree.sv|s/ \&\& sample\[lane\] != 16'h0000;/;/|datapath
-sign_first|tfm_adder_tree.sv|s/tag_first\[SIGN_WRITE_STAGE\] ? 9'(lane_sign_late) : /1'b0 ? 9'(lane_sign_late) : /|datapath
+sign_first|tfm_adder_tree.sv|s/tag_first\[WRITE_STAGE\] ? 9'(lane_sign_late) : /1'b0 ? 9'(lane_sign_late) : /|datapath
 overwrite|tfm_voxel_drain.sv|s/assign output_free = !voxel_tvalid .. voxel_tready;/assign output_free = 1'b1;/|datapath
 output_reset|tfm_voxel_drain.sv|/output register, tlast/,/always_ff/s/ or negedge core_rst_sync_n//|datapath
+latency_five|tfm_pkg.sv|s/localparam int LANE_LATENCY = 4;/localparam int LANE_LATENCY = 5;/|datapath
+lane_late|tfm_accum_lane.sv|s/localparam int WAIT_STAGES = LANE_LATENCY - 4;/localparam int WAIT_STAGES = LANE_LATENCY - 3;/|datapath
+read_early|tfm_adder_tree.sv|s/localparam int READ_STAGE = LANE_LATENCY;/localparam int READ_STAGE = LANE_LATENCY - 1;/|datapath
+done_early|tfm_adder_tree.sv|s/acc_done <= tag_valid\[WRITE_STAGE\] .. tag_last\[WRITE_STAGE\];/acc_done <= tag_valid[ADD_STAGE] \&\& tag_last[ADD_STAGE];/|datapath
+count_held|tfm_delay_fetch.sv|s/oow_increment <= lane_valid ? outside_count : 3'd0;/oow_increment <= outside_count;/|datapath
 END
 
 echo "weight unit test: $passed passed, $failed failed"
diff -ruN a/tests/units/tb_coherence_weight.sv b/tests/units/tb_coherence_weight.sv
--- a/tests/units/tb_coherence_weight.sv	2026-12-25 05:11:28.175585443 +0000
+++ b/tests/units/tb_coherence_weight.sv	2026-12-25 05:11:38.806412992 +0000
@@ -3,7 +3,7 @@
 module tb_coherence_weight;
 
   localparam int WATCHDOG_CYCLES = 400000;
-  localparam int UNIT_CYCLES = 15;
+  localparam int UNIT_CYCLES = 19;
   localparam int RANDOM_AMPLITUDES = 6;
   localparam int STEP_SAMPLES = 200000;
   localparam longint REACHABLE = 4718592;
@@ -19,7 +19,7 @@
   logic [23:0] out_amplitude;
   logic        idle;
 
-  always #6.25 core_clk = !core_clk;
+  always #5 core_clk = !core_clk;
 
   tfm_coherence_weight dut (
     .core_clk       (core_clk),
@@ -303,7 +303,7 @@
         after_reset = 0;
       end
 
-      // first offer exactly 15 cycles after the take
+      // first offer exactly 19 cycles after the take
       if (pending_take >= 0) begin
         if (out_valid) begin
           if (cycle - pending_take < UNIT_CYCLES) begin
@@ -434,7 +434,7 @@
     #1;
     check(!$isunknown({in_ready, out_valid, idle}) && idle && in_ready && !out_valid, "idle and ready after reset");
 
-    // steady stream: one voxel every 15 cycles
+    // steady stream: one voxel every 19 cycles
     gap_percent = 0;
     ready_percent = 100;
     repeat (4) @(posedge core_clk);
@@ -458,7 +458,7 @@
     end
     $display("steady stream: %0d voxels, %0d to %0d cycles between voxels", take_cycles.size() - first_take, min_interval, max_interval);
     check(take_cycles.size() - first_take == 24 && min_interval == UNIT_CYCLES && max_interval == UNIT_CYCLES,
-          "steady stream: a voxel every 15 cycles in and out");
+          "steady stream: a voxel every 19 cycles in and out");
 
     // the exact ends: S of 0, +-1 and +-144
     foreach (ends[i]) begin
@@ -528,7 +528,7 @@
     check(unheld == 0, "results held until taken");
     check(ready_rule == 0, "in_ready high exactly when idle or a result is taken");
     check(idle_rule == 0, "idle exactly when no voxel is in the unit");
-    check(early_results == 0 && late_results == 0, "every result offered 15 cycles after its take");
+    check(early_results == 0 && late_results == 0, "every result offered 19 cycles after its take");
     check(in_valid_paths == 0, $sformatf("in_ready, out_valid and idle independent of in_valid, %0d cycles not", in_valid_paths));
     check(out_ready_paths == 0, $sformatf("out_valid and idle independent of out_ready, %0d cycles not", out_ready_paths));
     check(stalled_results > 1000, $sformatf("results stalled by out_ready in %0d cycles", stalled_results));
diff -ruN a/tests/units/tb_datapath.sv b/tests/units/tb_datapath.sv
--- a/tests/units/tb_datapath.sv	2026-12-25 05:11:28.175613707 +0000
+++ b/tests/units/tb_datapath.sv	2026-12-25 05:19:48.920446355 +0000
@@ -9,7 +9,7 @@
   logic core_clk = 1'b0;
   logic core_rst_sync_n = 1'b0;
 
-  always #6.25 core_clk = ~core_clk;
+  always #5 core_clk = ~core_clk;
 
   // stream and control signals
   logic        gather_tvalid;
@@ -372,6 +372,122 @@
     end
   end
 
+  // request timing at 10 ns: the sample four cycles after its request, the partial-sum words read
+  // four and five cycles after it and written seven and eight, acc_done with the word 1 write of
+  // voxel 63, and the outside count in the cycle after the request
+  typedef struct packed {
+    logic       valid;
+    logic       first;
+    logic       last;
+    logic       half;
+    logic [5:0] voxel;
+    logic [5:0] inside_lanes;
+  } request_t;
+
+  request_t requests [9];
+  int latency_faults = 0;
+  int read_faults = 0;
+  int write_faults = 0;
+  int done_faults = 0;
+  int count_faults = 0;
+  int timed_reads = 0;
+  int timed_writes = 0;
+  int timed_dones = 0;
+  int timed_counts = 0;
+
+  always @(posedge core_clk) begin
+    if (!core_rst_sync_n) begin
+      foreach (requests[k]) begin
+        requests[k] = '0;
+      end
+    end else begin
+      request_t sample_request;
+      request_t read_request;
+      request_t write_request;
+      request_t count_request;
+      logic     read_due;
+      logic     write_due;
+      logic     drain_grant;
+      logic     read_word;
+      logic     write_word;
+      int       outside;
+
+      for (int k = 8; k > 0; k--) begin
+        requests[k] = requests[k - 1];
+      end
+      requests[0] = {lane_valid, tag_first, tag_last, tag_half, tag_voxel, lane_inside};
+
+      // lane latency
+      sample_request = requests[4];
+      for (int r = 0; r < 6; r++) begin
+        if (sample_valid[r] !== sample_request.valid
+            || (sample_request.valid && !sample_request.inside_lanes[r] && sample[r] !== 16'h0000)) begin
+          latency_faults++;
+          if (latency_faults < 5) begin
+            $display("cycle %0d: lane %0d sample_valid %b, sample %h, with a request %0s four cycles before", cycle, r,
+                     sample_valid[r], sample[r], sample_request.valid ? (sample_request.inside_lanes[r] ? "inside" : "outside") : "absent");
+          end
+        end
+      end
+
+      // partial-sum reads, none for the first gather of a tile
+      read_word = requests[5].valid && !requests[5].first;
+      read_request = read_word ? requests[5] : requests[4];
+      read_due = read_word || (requests[4].valid && !requests[4].first);
+      drain_grant = drain_read_valid && drain_read_ready;
+      if (read_due) begin
+        timed_reads++;
+        if (!psum_p1_enable || psum_p1_address !== {read_request.half, read_request.voxel, read_word} || drain_grant) begin
+          read_faults++;
+          if (read_faults < 5) begin
+            $display("cycle %0d: partial-sum read %b at %h, drain grant %b, expected word %0d of voxel %0d", cycle,
+                     psum_p1_enable, psum_p1_address, drain_grant, read_word, read_request.voxel);
+          end
+        end
+      end else if (psum_p1_enable !== drain_grant || (drain_grant && psum_p1_address !== drain_read_address)) begin
+        read_faults++;
+        if (read_faults < 5) begin
+          $display("cycle %0d: partial-sum read %b at %h with no read of the tree due, drain grant %b at %h", cycle,
+                   psum_p1_enable, psum_p1_address, drain_grant, drain_read_address);
+        end
+      end
+
+      // partial-sum writes
+      write_word = requests[8].valid;
+      write_request = write_word ? requests[8] : requests[7];
+      write_due = write_word || requests[7].valid;
+      timed_writes += int'(write_due);
+      if (psum_p0_enable !== write_due || (write_due && (psum_p0_write !== 1'b1 || psum_p0_mask !== 4'hf
+          || psum_p0_address !== {write_request.half, write_request.voxel, write_word}))) begin
+        write_faults++;
+        if (write_faults < 5) begin
+          $display("cycle %0d: partial-sum write %b at %h, expected %0s", cycle, psum_p0_enable, psum_p0_address,
+                   write_due ? $sformatf("word %0d of voxel %0d", write_word, write_request.voxel) : "none");
+        end
+      end
+
+      // end of the accumulation
+      timed_dones += int'(acc_done);
+      if (acc_done !== (requests[8].valid && requests[8].last)) begin
+        done_faults++;
+        if (done_faults < 5) begin
+          $display("cycle %0d: acc_done %b, word 1 write of voxel 63 %b", cycle, acc_done, requests[8].valid && requests[8].last);
+        end
+      end
+
+      // outside count
+      count_request = requests[1];
+      outside = count_request.valid ? 6 - $countones(count_request.inside_lanes) : 0;
+      timed_counts += int'(outside != 0);
+      if (oow_increment !== 3'(outside)) begin
+        count_faults++;
+        if (count_faults < 5) begin
+          $display("cycle %0d: oow_increment %0d, expected %0d from the request the cycle before", cycle, oow_increment, outside);
+        end
+      end
+    end
+  end
+
   // last gather of a volume without its tlast, through the discard to the idle loader
   typedef enum int {
     END_OFF,
@@ -1069,6 +1185,15 @@
           $sformatf("contributions of sign 0: %0d zero samples, %0d outside, %0d voxels with S of 0 and a nonzero sum",
                     expected_zero, expected_oow, balanced_voxels));
 
+    check(latency_faults == 0, $sformatf("every sample four cycles after its request, zero when outside, %0d faults", latency_faults));
+    check(read_faults == 0 && timed_reads != 0,
+          $sformatf("partial-sum reads four and five cycles after the request, the drain in the others, %0d of %0d wrong", read_faults, timed_reads));
+    check(write_faults == 0 && timed_writes != 0,
+          $sformatf("partial-sum writes seven and eight cycles after the request and no others, %0d of %0d wrong", write_faults, timed_writes));
+    check(done_faults == 0 && timed_dones != 0, $sformatf("acc_done with the word 1 write of voxel 63, %0d of %0d wrong", done_faults, timed_dones));
+    check(count_faults == 0 && timed_counts != 0,
+          $sformatf("outside count one cycle after its request, %0d wrong of %0d nonzero", count_faults, timed_counts));
+
     $display("%s", failed == 0 ? "BENCH PASS" : "BENCH FAIL");
     $display("datapath: %0d passed, %0d failed", passed, failed);
     $finish;
