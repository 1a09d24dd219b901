diff -ruN a/tests/units/README.rst b/tests/units/README.rst
--- a/tests/units/README.rst
+++ b/tests/units/README.rst
@@ -54,3 +54,52 @@
 ``units.sdc`` constrains synthesis of each datapath unit on its own, with the
 block's port budgets on the stream ports and an estimate of 8.0 ns for the arrival
 of macro read data.
+
+Coherence weight (revision ``cw``)
+----------------------------------
+
+``tb_coherence_weight.sv`` drives the weight unit with every sign sum from -144
+to +144, each with 15 extreme sums at one voxel a cycle (0, +-1, +-2, 32,767
+and -32,768, 65,535 and -65,536, +-4,718,591, +-4,718,592, which is the
+largest reachable magnitude, and the 24-bit limits), and with 40 random sums of the reachable range with random gaps. It
+compares every result with the specification's arithmetic in 64-bit integers,
+whose square root is found by search rather than by the restoring method. The
+last lines of a run are ``BENCH PASS`` or ``BENCH FAIL`` and ``weight: N
+passed, N failed, N words``.
+
+In this revision the datapath test also checks words 0 and 1 of every
+partial-sum entry, as written on port 0, against the model's sum and sign sum,
+and every voxel word against the weighted sum.
+
+``run_weight.sh`` lints the unit, runs its test at seeds 1 and 2, runs the
+datapath test once with random values for every unknown bit (Verilator's
+``--x-assign unique --x-initial unique``), and then builds five broken copies,
+each of which must fail:
+
+.. list-table::
+   :header-rows: 1
+
+   * - copy
+     - change
+     - test
+   * - ``rounding``
+     - rounding constant 32,767 instead of 32,768
+     - weight
+   * - ``scale``
+     - constant 25,890 instead of 25,891
+     - weight
+   * - ``root_digit``
+     - second root bit of every step stuck at 0
+     - weight
+   * - ``zero_sign``
+     - a zero sample counted as positive
+     - datapath
+   * - ``sign_first``
+     - the first gather of a tile adds to word 1 instead of writing it
+     - datapath
+
+The ``sign_first`` copy passes the datapath test when unknown read data is
+zero, because the macro stand-ins then return zero outside a read. With random
+unknowns it fails on the weight unit's range assertion. ``make units-revision
+REVISION=cw`` runs this script and then ``run_datapath.sh`` on the patched
+copy.
diff -ruN a/tests/units/run_datapath.sh b/tests/units/run_datapath.sh
--- a/tests/units/run_datapath.sh
+++ b/tests/units/run_datapath.sh
@@ -8,7 +8,7 @@
 mkdir -p "$build"
 cd "$root"
 
-rtl="rtl/tfm_pkg.sv rtl/tfm_sram_512x32.sv rtl/tfm_sram_256x32.sv rtl/tfm_gather_load.sv rtl/tfm_accum_lane.sv rtl/tfm_delay_fetch.sv rtl/tfm_adder_tree.sv rtl/tfm_voxel_drain.sv"
+rtl="rtl/tfm_pkg.sv rtl/tfm_sram_512x32.sv rtl/tfm_sram_256x32.sv rtl/tfm_gather_load.sv rtl/tfm_accum_lane.sv rtl/tfm_delay_fetch.sv rtl/tfm_adder_tree.sv rtl/tfm_voxel_drain.sv rtl/tfm_coherence_weight.sv rtl/tfm_weight_root_step.sv"
 
 for file in $macros/sky130_sram_2kbyte_1rw1r_32x512_8.v $macros/sky130_sram_1kbyte_1rw1r_32x256_8.v; do
   test -f "$file" || { echo "missing macro model $file"; exit 1; }
@@ -19,7 +19,7 @@
 
 # the kit's macro models capture their inputs with blocking assignments, which this simulator
 # orders after the flops of the same edge, so the test runs on the stand-ins of sram_models.sv
-verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tb_datapath \
+verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tb_datapath \
   -Mdir "$build/obj" tests/units/lint.vlt $rtl tests/units/sram_models.sv tests/units/tb_datapath.sv > "$build/build.log" 2>&1 \
   || { tail -n 20 "$build/build.log"; exit 1; }
 
diff -ruN a/tests/units/run_weight.sh b/tests/units/run_weight.sh
--- a/tests/units/run_weight.sh
+++ b/tests/units/run_weight.sh
@@ -0,0 +1,95 @@
+#!/bin/sh
+# Lint of the coherence weight, its unit test at two seeds, then broken copies of the weight and
+# of the adder tree, each of which must fail its test.
+set -eu
+
+root=$(cd "$(dirname "$0")/../.." && pwd)
+build=${BUILD_DIR:-$root/build/units/weight}
+macros=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros/verilog
+mkdir -p "$build"
+cd "$root"
+
+weight="rtl/tfm_coherence_weight.sv rtl/tfm_weight_root_step.sv"
+datapath="rtl/tfm_pkg.sv rtl/tfm_sram_512x32.sv rtl/tfm_sram_256x32.sv rtl/tfm_gather_load.sv rtl/tfm_accum_lane.sv rtl/tfm_delay_fetch.sv rtl/tfm_adder_tree.sv rtl/tfm_voxel_drain.sv $weight"
+
+verilator --lint-only -Wall -Wno-MULTITOP tests/units/lint.vlt $weight
+
+# $1 name, $2 top, then the files
+# unknown values are random, so that read data outside a read cycle of the macro stand-ins is
+# never a helpful zero
+build_bench() {
+  name=$1
+  top=$2
+  shift 2
+  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --assert --x-assign unique --x-initial unique --top-module "$top" \
+    -Mdir "$build/$name" tests/units/lint.vlt "$@" > "$build/$name.build.log" 2>&1 \
+    || { tail -n 20 "$build/$name.build.log"; exit 1; }
+}
+
+# $1 name, $2 binary, $3 seed: passes when the last lines say BENCH PASS and nothing failed
+run_bench() {
+  timeout 120 "$2" +seed="$3" +verilator+rand+reset+2 +verilator+seed+"$3" > "$build/$1.log" 2>&1 \
+    && grep -q "^BENCH PASS" "$build/$1.log" && ! grep -q "BENCH FAIL\|check failed" "$build/$1.log"
+}
+
+# $1 source, $2 copy, $3 sed expression that must change exactly one line
+break_copy() {
+  sed "$3" "$1" > "$2"
+  changed=$(diff "$1" "$2" | grep -c '^>' || true)
+  test "$changed" -eq 1 || { echo "broken copy of $1: $changed lines changed by '$3'"; exit 1; }
+}
+
+passed=0
+failed=0
+
+build_bench weight tb_coherence_weight $weight tests/units/tb_coherence_weight.sv
+for seed in 1 2; do
+  if run_bench "weight_seed_$seed" "$build/weight/Vtb_coherence_weight" $seed; then
+    passed=$((passed + 1))
+  else
+    failed=$((failed + 1))
+    echo "weight seed $seed failed, see $build/weight_seed_$seed.log"
+    grep -m 5 "got\|check failed\|watchdog" "$build/weight_seed_$seed.log" || true
+  fi
+done
+
+# the datapath test with random unknowns, as its broken copies run below
+build_bench datapath tb_datapath $datapath tests/units/sram_models.sv tests/units/tb_datapath.sv
+if run_bench datapath_random "$build/datapath/Vtb_datapath" 1; then
+  passed=$((passed + 1))
+else
+  failed=$((failed + 1))
+  echo "datapath with random unknowns failed, see $build/datapath_random.log"
+fi
+
+# each broken copy must fail: name, file, change, bench
+mkdir -p "$build/broken"
+while IFS='|' read -r name file change bench; do
+  copy=$build/broken/$name.sv
+  break_copy "rtl/$file" "$copy" "$change"
+  if [ "$bench" = weight ]; then
+    files=$(echo "$weight" | sed "s#rtl/$file#$copy#")
+    build_bench "$name" tb_coherence_weight $files tests/units/tb_coherence_weight.sv
+    binary=$build/$name/Vtb_coherence_weight
+  else
+    files=$(echo "$datapath" | sed "s#rtl/$file#$copy#")
+    build_bench "$name" tb_datapath $files tests/units/sram_models.sv tests/units/tb_datapath.sv
+    binary=$build/$name/Vtb_datapath
+  fi
+  if run_bench "$name" "$binary" 1; then
+    failed=$((failed + 1))
+    echo "broken copy $name passed, see $build/$name.log"
+  else
+    passed=$((passed + 1))
+    echo "broken copy $name failed as it must: $(grep -m 1 "got\|check failed\|expected\|Assertion failed" "$build/$name.log" || echo "no message")"
+  fi
+done <<'END'
+rounding|tfm_coherence_weight.sv|s/41'sd32768/41'sd32767/|weight
+scale|tfm_coherence_weight.sv|s/30'd25891/30'd25890/|weight
+root_digit|tfm_weight_root_step.sv|s/assign digit = {fits_first, fits_second};/assign digit = {fits_first, 1'b0};/|weight
+zero_sign|tfm_adder_tree.sv|s/ \&\& sample\[lane\] != 16'h0000;/;/|datapath
+sign_first|tfm_adder_tree.sv|s/tag_first\[SIGN_WRITE_STAGE\] ? 9'(lane_sign_late) : /1'b0 ? 9'(lane_sign_late) : /|datapath
+END
+
+echo "weight unit test: $passed passed, $failed failed"
+test "$failed" -eq 0
diff -ruN a/tests/units/tb_coherence_weight.sv b/tests/units/tb_coherence_weight.sv
--- a/tests/units/tb_coherence_weight.sv
+++ b/tests/units/tb_coherence_weight.sv
@@ -0,0 +1,164 @@
+`timescale 1ns/1ps
+
+module tb_coherence_weight;
+
+  localparam int WATCHDOG_CYCLES = 200000;
+  localparam int RANDOM_AMPLITUDES = 40;
+
+  logic        core_clk = 1'b0;
+  logic        core_rst_sync_n = 1'b0;
+  logic        in_valid = 1'b0;
+  logic [23:0] in_amplitude = '0;
+  logic [8:0]  in_sign_sum = '0;
+  logic        out_valid;
+  logic [23:0] out_amplitude;
+
+  always #6.25 core_clk = !core_clk;
+
+  tfm_coherence_weight dut (
+    .core_clk       (core_clk),
+    .core_rst_sync_n(core_rst_sync_n),
+    .in_valid       (in_valid),
+    .in_amplitude   (in_amplitude),
+    .in_sign_sum    (in_sign_sum),
+    .out_valid      (out_valid),
+    .out_amplitude  (out_amplitude)
+  );
+
+  int passed = 0;
+  int failed = 0;
+  int cycle = 0;
+
+  task automatic check(input bit condition, input string what);
+    if (condition) begin
+      passed++;
+    end else begin
+      failed++;
+      $error("check failed: %s", what);
+    end
+  endtask
+
+  // the specification's arithmetic in 64-bit integers, with the root found by search
+  function automatic longint floor_root(input longint value);
+    longint root;
+    root = longint'($sqrt(real'(value)));
+    while (root * root > value) begin
+      root--;
+    end
+    while ((root + 1) * (root + 1) <= value) begin
+      root++;
+    end
+    return root;
+  endfunction
+
+  function automatic longint weighted(input longint amplitude, input longint sign_sum);
+    longint q;
+    longint m;
+    longint u;
+    longint r;
+    longint w;
+    q = sign_sum * sign_sum;
+    m = (q * 25891) >> 13;
+    u = 65536 - m;
+    r = floor_root(u * 65536);
+    w = 65536 - r;
+    return (amplitude * w + 32768) >>> 16;
+  endfunction
+
+  // expected words in order
+  longint expected[$];
+  longint sign_sums[$];
+  longint amplitudes[$];
+  int     mismatches = 0;
+
+  always @(posedge core_clk) begin
+    cycle <= cycle + 1;
+    if (cycle > WATCHDOG_CYCLES) begin
+      $error("watchdog: no end after %0d cycles", WATCHDOG_CYCLES);
+      $finish;
+    end
+    if (core_rst_sync_n && out_valid) begin
+      if (expected.size() == 0) begin
+        check(1'b0, "no output without an input");
+      end else begin
+        longint want;
+        longint sign_sum;
+        longint amplitude;
+        want = expected.pop_front();
+        sign_sum = sign_sums.pop_front();
+        amplitude = amplitudes.pop_front();
+        if (longint'($signed(out_amplitude)) != want) begin
+          mismatches++;
+          if (mismatches < 6) begin
+            $display("S %0d A %0d: got %0d expected %0d", sign_sum, amplitude, $signed(out_amplitude), want);
+          end
+        end
+      end
+    end
+  end
+
+  // one input, with a gap of up to max_gap cycles before it
+  task automatic send(input longint amplitude, input longint sign_sum, input int max_gap);
+    int gap;
+    gap = max_gap == 0 ? 0 : $urandom_range(max_gap);
+    if (gap != 0) begin
+      in_valid <= 1'b0;
+      repeat (gap) @(posedge core_clk);
+    end
+    in_valid <= 1'b1;
+    in_amplitude <= 24'(amplitude);
+    in_sign_sum <= 9'(sign_sum);
+    expected.push_back(weighted(amplitude, sign_sum));
+    sign_sums.push_back(sign_sum);
+    amplitudes.push_back(amplitude);
+    @(posedge core_clk);
+  endtask
+
+  longint extremes[] = '{0, 1, -1, 2, -2, 32767, -32768, 65535, -65536,
+                         4718592, -4718592, 4718591, -4718591, 8388607, -8388608};
+
+  initial begin
+    int seed;
+    int sent;
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 1;
+    end
+    void'($urandom(seed));
+
+    repeat (5) @(posedge core_clk);
+    core_rst_sync_n <= 1'b1;
+    @(posedge core_clk);
+    check(!$isunknown(out_valid) && !out_valid, "no output after reset");
+
+    // every sign sum with the extreme amplitudes, one a cycle
+    sent = 0;
+    for (int s = -144; s <= 144; s++) begin
+      foreach (extremes[i]) begin
+        send(extremes[i], s, 0);
+        sent++;
+      end
+    end
+
+    // every sign sum with random amplitudes of the reachable range, with gaps
+    for (int s = -144; s <= 144; s++) begin
+      for (int n = 0; n < RANDOM_AMPLITUDES; n++) begin
+        longint amplitude;
+        amplitude = longint'($urandom_range(9437184)) - 4718592;
+        send(amplitude, s, n % 4 == 0 ? 3 : 0);
+        sent++;
+      end
+    end
+    in_valid <= 1'b0;
+
+    repeat (40) @(posedge core_clk);
+    check(expected.size() == 0, $sformatf("every input gave an output, %0d left", expected.size()));
+    check(mismatches == 0, $sformatf("weighted words against the formula, %0d of %0d wrong", mismatches, sent));
+    check(weighted(4718592, 144) == 4718592 && weighted(-4718592, -144) == -4718592, "reference: full coherence keeps A");
+    check(weighted(4718592, 0) == 0, "reference: S of zero gives zero");
+
+    $display("%s", failed == 0 ? "BENCH PASS" : "BENCH FAIL");
+    $display("weight: %0d passed, %0d failed, %0d words", passed, failed, sent);
+    $finish;
+  end
+
+endmodule
diff -ruN a/tests/units/tb_datapath.sv b/tests/units/tb_datapath.sv
--- a/tests/units/tb_datapath.sv
+++ b/tests/units/tb_datapath.sv
@@ -428,6 +428,7 @@
   logic [15:0] tx_time [2][64][4];
   logic [15:0] gather_sample [6][512];
   logic [31:0] expected [2][64];
+  int          expected_sign [2][64];
   int          expected_oow = 0;
 
   function automatic logic [15:0] contribution(input logic [15:0] ttx, input logic [15:0] trx, input int r, output bit outside);
@@ -453,13 +454,19 @@
   task automatic model_accumulate(input int transmit, input int delay_half, input int tx_half, input int psum_half, input bit first);
     for (int v = 0; v < 64; v++) begin
       logic [31:0] total;
+      logic [15:0] y;
+      int signs;
       bit outside;
       total = 0;
+      signs = 0;
       for (int r = 0; r < 6; r++) begin
-        total = total + 32'($signed(contribution(tx_time[tx_half][v][transmit], rx_time[delay_half][v][r], r, outside)));
+        y = contribution(tx_time[tx_half][v][transmit], rx_time[delay_half][v][r], r, outside);
+        total = total + 32'($signed(y));
+        signs += $signed(y) > 0 ? 1 : $signed(y) < 0 ? -1 : 0;
         expected_oow += int'(outside);
       end
       expected[psum_half][v] = first ? total : expected[psum_half][v] + total;
+      expected_sign[psum_half][v] = first ? signs : expected_sign[psum_half][v] + signs;
     end
   endtask
 
@@ -581,19 +588,66 @@
     drain_start <= 1'b0;
   endtask
 
+  // revision cw: the coherence weight in 64-bit integers, the root found by search
+  function automatic longint floor_root(input longint value);
+    longint root;
+    root = longint'($sqrt(real'(value)));
+    while (root * root > value) begin
+      root--;
+    end
+    while ((root + 1) * (root + 1) <= value) begin
+      root++;
+    end
+    return root;
+  endfunction
+
+  function automatic logic [31:0] weighted(input logic [31:0] amplitude, input int sign_sum);
+    longint q;
+    longint m;
+    longint w;
+    q = longint'(sign_sum) * longint'(sign_sum);
+    m = (q * 25891) >> 13;
+    w = 65536 - floor_root((65536 - m) * 65536);
+    return 32'((longint'($signed(amplitude)) * w + 32768) >>> 16);
+  endfunction
+
+  // words 0 and 1 of every entry as written on port 0
+  logic [31:0] psum_written [256];
+
+  always @(posedge core_clk) begin
+    if (psum_p0_enable && psum_p0_write) begin
+      psum_written[psum_p0_address] <= psum_p0_wdata;
+    end
+  end
+
   task automatic check_packet(input int psum_half, input string name);
     int mismatches;
+    int entry_mismatches;
+    logic [31:0] word;
     while (packets == packets_checked) begin
       @(posedge core_clk);
     end
     packets_checked++;
     mismatches = 0;
+    entry_mismatches = 0;
+    for (int v = 0; v < 64; v++) begin
+      if (psum_written[{1'(psum_half), 6'(v), 1'b0}] != expected[psum_half][v]
+          || psum_written[{1'(psum_half), 6'(v), 1'b1}] != 32'(expected_sign[psum_half][v])) begin
+        entry_mismatches++;
+        if (entry_mismatches < 5) begin
+          $display("%s voxel %0d: words %h %h, expected %h %h", name, v, psum_written[{1'(psum_half), 6'(v), 1'b0}],
+                   psum_written[{1'(psum_half), 6'(v), 1'b1}], expected[psum_half][v], 32'(expected_sign[psum_half][v]));
+        end
+      end
+    end
+    check(entry_mismatches == 0, {name, ": partial sums and sign sums"});
     check(received.size() == 64, {name, ": 64 beats"});
     for (int v = 0; v < 64 && v < received.size(); v++) begin
-      if (received[v] != expected[psum_half][v]) begin
+      word = weighted(expected[psum_half][v], expected_sign[psum_half][v]);
+      if (received[v] != word) begin
         mismatches++;
         if (mismatches < 5) begin
-          $display("%s voxel %0d: got %h expected %h", name, v, received[v], expected[psum_half][v]);
+          $display("%s voxel %0d: got %h expected %h", name, v, received[v], word);
         end
       end
       check(received_last[v] == int'(v == 63), {name, ": tlast on voxel 63 only"});
