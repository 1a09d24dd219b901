diff -ruN a/tests/units/README.rst b/tests/units/README.rst
--- a/tests/units/README.rst
+++ b/tests/units/README.rst
@@ -54,3 +54,126 @@
 ``units.sdc`` constrains synthesis of each datapath unit on its own, with the
 block's port budgets on the stream ports and an estimate of 8.0 ns for the arrival
 of macro read data.
+
+Coherence weight (revision ``cw``)
+----------------------------------
+
+``tb_coherence_weight.sv`` tests the sequential weight unit against the
+specification's arithmetic, computed in 64-bit integers with the square root
+found by bisection. Voxels are offered with random gaps, each held with its
+data until taken, and ``out_ready`` stalls at random. Each result is compared
+in order with the reference, and the handshake is checked in every cycle.
+
+.. list-table::
+   :header-rows: 1
+
+   * - case
+     - expected outcome
+   * - every ``S`` from -144 to +144, each with the ends of ``A`` (0, +-1,
+       +-16,384, +-4,718,591, +-4,718,592, 8,388,607 and -8,388,608), six
+       random ``A`` of the reachable range and one random 24-bit ``A``
+     - every result equal to the reference
+   * - ``S`` of 0, +-1 and +-144 with the same ends of ``A``
+     - 0, the weight of 2 (half rounded up, so 16,384 gives 1 and -16,384
+       gives 0), and ``A`` itself
+   * - 24 voxels with ``in_valid`` and ``out_ready`` high throughout
+     - a voxel taken and a result given every 15 cycles, measured
+   * - every voxel
+     - its result first offered 15 cycles after the take
+   * - every cycle
+     - a result held until taken, ``in_ready`` equal to ``idle`` or a result
+       taken, ``idle`` exactly when no voxel is in the unit
+   * - ``in_valid`` and ``out_ready`` inverted for 1 ns in mid-cycle
+     - ``in_ready``, ``out_valid`` and ``idle`` unchanged by ``in_valid``,
+       ``out_valid`` and ``idle`` unchanged by ``out_ready``
+   * - a stall of 60 cycles with the next voxel waiting
+     - one voxel in the unit, ``in_ready`` low, then both taken in turn
+   * - core reset 1 to 15 cycles after a take, between clock edges
+     - idle with ``out_valid`` low at once and in the first cycle after the
+       reset, the next voxel right
+   * - the eight root steps of width 15 as the unit chains them, for every
+       ``u`` from 0 to 65,536
+     - root ``floor(sqrt(u * 65,536))``, the exact final remainder, and the
+       remainders of steps 1 to 7 within 15 bits
+   * - one root step at 200,000 points with ``p <= 16,384`` and
+       ``R <= 2p`` (corners included)
+     - the largest digit that leaves a remainder of at least zero, and that
+       remainder
+
+The reference itself is checked against worked values first. The last lines
+of a run are ``BENCH PASS`` or ``BENCH FAIL`` and ``weight: N passed, N
+failed, N words``.
+
+In this revision the datapath test also checks words 0 and 1 of every
+partial-sum entry, as written on port 0, against the model's sum and sign sum,
+and every voxel word against the weighted sum. It adds these cases:
+
+.. list-table::
+   :header-rows: 1
+
+   * - case
+     - expected outcome
+   * - ``voxel_tready`` held low for 80 cycles from beat 20 of a packet
+     - the weight unit busy and then holding its result, the pair register
+       waiting, no beat lost or repeated
+   * - the next drain started in the cycle after the ``voxel_tlast`` beat
+     - drain idle in that cycle, both packets right, ``voxel_tlast`` on voxel
+       63 of each
+   * - core reset with a beat held by the writer and the unit iterating
+     - ``voxel_tvalid`` low, drain and unit idle at once, no ``drain_done``,
+       and a volume start into the same half drained right
+   * - zero samples and outside contributions over the whole run
+     - both present, and at least one voxel with ``S`` of 0 and a nonzero sum
+
+``run_weight.sh`` lints the unit, runs its test at seeds 1 and 2, runs the
+datapath test once with random values for every unknown bit (Verilator's
+``--x-assign unique --x-initial unique``), and then builds broken copies,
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
+   * - ``take_held``
+     - a voxel taken while an untaken result is held
+     - weight
+   * - ``give_unready``
+     - the result given without ``out_ready``
+     - weight
+   * - ``ready_valid``
+     - ``in_ready`` gated by ``in_valid``
+     - weight
+   * - ``reset_busy``
+     - the unit busy after reset
+     - weight
+   * - ``zero_sign``
+     - a zero sample counted as positive
+     - datapath
+   * - ``sign_first``
+     - the first gather of a tile adds to word 1 instead of writing it
+     - datapath
+   * - ``overwrite``
+     - the unit's result loaded into the output register while the writer
+       holds it off
+     - datapath
+   * - ``output_reset``
+     - the output register reset at the clock edge only
+     - datapath
+
+The ``sign_first`` copy passes the datapath test when unknown read data is
+zero, because the macro stand-ins then return zero outside a read. With random
+unknowns it fails on the weight unit's range assertion. The benches run for
+well under a second, so they are compiled without optimization. ``make
+units-revision REVISION=cw`` runs this script and then ``run_datapath.sh`` on
+the patched copy.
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
@@ -19,7 +19,8 @@
 
 # the kit's macro models capture their inputs with blocking assignments, which this simulator
 # orders after the flops of the same edge, so the test runs on the stand-ins of sram_models.sv
-verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tb_datapath \
+# the test runs for well under a second, so its model is compiled without optimization
+verilator --binary --timing -j 3 -MAKEFLAGS OPT_FAST=-O0 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tb_datapath \
   -Mdir "$build/obj" tests/units/lint.vlt $rtl tests/units/sram_models.sv tests/units/tb_datapath.sv > "$build/build.log" 2>&1 \
   || { tail -n 20 "$build/build.log"; exit 1; }
 
diff -ruN a/tests/units/run_weight.sh b/tests/units/run_weight.sh
--- a/tests/units/run_weight.sh
+++ b/tests/units/run_weight.sh
@@ -0,0 +1,103 @@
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
+# the benches run for well under a second, so their models are compiled without optimization,
+# which takes a quarter of the build time
+build_bench() {
+  name=$1
+  top=$2
+  shift 2
+  verilator --binary --timing -j 3 -MAKEFLAGS OPT_FAST=-O0 -Wno-fatal -Wno-lint -Wno-style --assert --x-assign unique --x-initial unique --top-module "$top" \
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
+    grep -m 5 "got\|check failed\|watchdog\|^cycle" "$build/weight_seed_$seed.log" || true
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
+    echo "broken copy $name failed as it must: $(grep -m 1 "got\|check failed\|expected\|Assertion failed\|^cycle" "$build/$name.log" || echo "no message")"
+  fi
+done <<'END'
+rounding|tfm_coherence_weight.sv|s/16'h8000}/16'h7fff}/|weight
+scale|tfm_coherence_weight.sv|s/24'sd25891/24'sd25890/|weight
+root_digit|tfm_weight_root_step.sv|s/assign digit = {fits_first, fits_second};/assign digit = {fits_first, 1'b0};/|weight
+take_held|tfm_coherence_weight.sv|s/assign in_ready = !busy .. give;/assign in_ready = !(busy \&\& !out_valid);/|weight
+give_unready|tfm_coherence_weight.sv|s/assign give = out_valid \&\& out_ready;/assign give = out_valid;/|weight
+ready_valid|tfm_coherence_weight.sv|s/assign in_ready = !busy .. give;/assign in_ready = in_valid \&\& !(busy \&\& !give);/|weight
+reset_busy|tfm_coherence_weight.sv|/if (!core_rst_sync_n) begin/,/end else if/s/stage <= '0;/stage <= (RESULT + 1)'(1);/|weight
+zero_sign|tfm_adder_tree.sv|s/ \&\& sample\[lane\] != 16'h0000;/;/|datapath
+sign_first|tfm_adder_tree.sv|s/tag_first\[SIGN_WRITE_STAGE\] ? 9'(lane_sign_late) : /1'b0 ? 9'(lane_sign_late) : /|datapath
+overwrite|tfm_voxel_drain.sv|s/assign output_free = !voxel_tvalid .. voxel_tready;/assign output_free = 1'b1;/|datapath
+output_reset|tfm_voxel_drain.sv|/output register, tlast/,/always_ff/s/ or negedge core_rst_sync_n//|datapath
+END
+
+echo "weight unit test: $passed passed, $failed failed"
+test "$failed" -eq 0
diff -ruN a/tests/units/tb_coherence_weight.sv b/tests/units/tb_coherence_weight.sv
--- a/tests/units/tb_coherence_weight.sv
+++ b/tests/units/tb_coherence_weight.sv
@@ -0,0 +1,544 @@
+`timescale 1ns/1ps
+
+module tb_coherence_weight;
+
+  localparam int WATCHDOG_CYCLES = 400000;
+  localparam int UNIT_CYCLES = 15;
+  localparam int RANDOM_AMPLITUDES = 6;
+  localparam int STEP_SAMPLES = 200000;
+  localparam longint REACHABLE = 4718592;
+
+  logic        core_clk = 1'b0;
+  logic        core_rst_sync_n = 1'b0;
+  logic        in_valid = 1'b0;
+  logic        in_ready;
+  logic [23:0] in_amplitude = '0;
+  logic [8:0]  in_sign_sum = '0;
+  logic        out_valid;
+  logic        out_ready = 1'b0;
+  logic [23:0] out_amplitude;
+  logic        idle;
+
+  always #6.25 core_clk = !core_clk;
+
+  tfm_coherence_weight dut (
+    .core_clk       (core_clk),
+    .core_rst_sync_n(core_rst_sync_n),
+    .in_valid       (in_valid),
+    .in_ready       (in_ready),
+    .in_amplitude   (in_amplitude),
+    .in_sign_sum    (in_sign_sum),
+    .out_valid      (out_valid),
+    .out_ready      (out_ready),
+    .out_amplitude  (out_amplitude),
+    .idle           (idle)
+  );
+
+  // eight root steps as the unit uses them
+  logic [16:0] chain_radicand = '0;
+  logic [16:0] chain_root [9];
+  logic [16:0] chain_remainder [9];
+
+  assign chain_root[0] = 17'(chain_radicand[16]);
+  assign chain_remainder[0] = '0;
+
+  for (genvar k = 1; k <= 8; k++) begin : g_step
+    logic [3:0] bits;
+    logic [1:0] digit;
+
+    if (k <= 4) begin : g_bits
+      assign bits = chain_radicand[19 - 4 * k -: 4];
+    end else begin : g_zero
+      assign bits = 4'd0;
+    end
+
+    tfm_weight_root_step #(.WIDTH(15)) u_step (
+      .radicand_bits  (bits),
+      .remainder      (chain_remainder[k - 1][14:0]),
+      .root           (chain_root[k - 1][14:0]),
+      .remainder_next (chain_remainder[k]),
+      .digit          (digit)
+    );
+
+    assign chain_root[k] = {chain_root[k - 1][14:0], digit};
+  end
+
+  // one step alone, over the whole range of its contract
+  logic [3:0]  probe_bits = '0;
+  logic [14:0] probe_remainder = '0;
+  logic [14:0] probe_root = '0;
+  logic [16:0] probe_remainder_next;
+  logic [1:0]  probe_digit;
+
+  tfm_weight_root_step #(.WIDTH(15)) u_probe_step (
+    .radicand_bits  (probe_bits),
+    .remainder      (probe_remainder),
+    .root           (probe_root),
+    .remainder_next (probe_remainder_next),
+    .digit          (probe_digit)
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
+  // reference arithmetic in 64-bit integers, the root found by bisection
+  function automatic longint floor_root(input longint value);
+    longint low;
+    longint high;
+    longint middle;
+    low = 0;
+    high = 65537;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      if (middle * middle <= value) begin
+        low = middle;
+      end else begin
+        high = middle;
+      end
+    end
+    return low;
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
+  // root step tests
+  task automatic test_root_chain();
+    int wrong_root;
+    int wrong_remainder;
+    int too_wide;
+    longint want;
+    wrong_root = 0;
+    wrong_remainder = 0;
+    too_wide = 0;
+    for (int u = 0; u <= 65536; u++) begin
+      chain_radicand = 17'(u);
+      #1;
+      want = floor_root(longint'(u) * 65536);
+      if (longint'(chain_root[8]) != want) begin
+        wrong_root++;
+        if (wrong_root < 5) begin
+          $display("root of u %0d: got %0d expected %0d", u, chain_root[8], want);
+        end
+      end
+      if (longint'(chain_remainder[8]) != longint'(u) * 65536 - want * want) begin
+        wrong_remainder++;
+      end
+      for (int k = 1; k < 8; k++) begin
+        too_wide += int'(chain_remainder[k][16:15] != 2'b00);
+      end
+    end
+    check(wrong_root == 0, $sformatf("eight root steps against floor(sqrt(u * 65,536)), %0d of 65,537 wrong", wrong_root));
+    check(wrong_remainder == 0, $sformatf("remainder after step 8, %0d wrong", wrong_remainder));
+    check(too_wide == 0, $sformatf("remainders of steps 1 to 7 within 15 bits, %0d wider", too_wide));
+  endtask
+
+  task automatic test_root_step();
+    int wrong;
+    longint root;
+    longint remainder;
+    longint bits;
+    longint trial;
+    longint want_remainder;
+    int want_digit;
+    wrong = 0;
+    for (int n = 0; n < STEP_SAMPLES; n++) begin
+      case (n)
+        0: begin root = 0; remainder = 0; bits = 0; end
+        1: begin root = 0; remainder = 0; bits = 15; end
+        2: begin root = 16384; remainder = 32767; bits = 15; end
+        3: begin root = 16383; remainder = 32766; bits = 15; end
+        4: begin root = 16384; remainder = 0; bits = 0; end
+        5: begin root = 1; remainder = 2; bits = 15; end
+        default: begin
+          root = longint'($urandom_range(16384));
+          case ($urandom_range(2))
+            0: remainder = 2 * root;
+            1: remainder = 0;
+            default: remainder = longint'($urandom_range(32'(2 * root)));
+          endcase
+          bits = longint'($urandom_range(15));
+        end
+      endcase
+      if (remainder > 32767) begin
+        remainder = 32767;
+      end
+      want_digit = 0;
+      want_remainder = 16 * remainder + bits;
+      for (int d = 3; d >= 1; d--) begin
+        trial = 16 * remainder + bits - (8 * root * d + d * d);
+        if (trial >= 0) begin
+          want_digit = d;
+          want_remainder = trial;
+          break;
+        end
+      end
+      probe_root = 15'(root);
+      probe_remainder = 15'(remainder);
+      probe_bits = 4'(bits);
+      #1;
+      if (int'(probe_digit) != want_digit || longint'(probe_remainder_next) != want_remainder) begin
+        wrong++;
+        if (wrong < 5) begin
+          $display("root step p %0d R %0d bits %0d: got digit %0d remainder %0d expected %0d %0d",
+                   root, remainder, bits, probe_digit, probe_remainder_next, want_digit, want_remainder);
+        end
+      end
+    end
+    check(wrong == 0, $sformatf("root step for p <= 16,384 and R <= 2p, %0d of %0d wrong", wrong, STEP_SAMPLES));
+  endtask
+
+  // voxel source: valid held with its data until taken, random gaps
+  typedef struct {
+    longint amplitude;
+    longint sign_sum;
+    longint result;
+  } voxel_t;
+
+  voxel_t source[$];
+  voxel_t expected[$];
+  int     gap_percent = 0;
+  int     ready_percent = 100;
+
+  always @(posedge core_clk) begin
+    if (!core_rst_sync_n) begin
+      in_valid <= 1'b0;
+    end else begin
+      if (in_valid && in_ready) begin
+        void'(source.pop_front());
+      end
+      if (in_valid && !in_ready) begin
+        in_valid <= 1'b1;
+      end else if (source.size() != 0 && $urandom_range(99) >= gap_percent) begin
+        in_valid <= 1'b1;
+        in_amplitude <= 24'(source[0].amplitude);
+        in_sign_sum <= 9'(source[0].sign_sum);
+      end else begin
+        in_valid <= 1'b0;
+        in_amplitude <= 24'($urandom);
+        in_sign_sum <= 9'($urandom);
+      end
+    end
+    out_ready <= $urandom_range(99) < ready_percent;
+  end
+
+  // result and handshake monitor
+  int taken = 0;
+  int given = 0;
+  int in_unit = 0;
+  int dropped = 0;
+  int handovers = 0;
+  int wrong_words = 0;
+  int stray_words = 0;
+  int unheld = 0;
+  int ready_rule = 0;
+  int idle_rule = 0;
+  int early_results = 0;
+  int late_results = 0;
+  int stalled_results = 0;
+  int after_reset = 0;
+  int pending_take = -1;
+  logic        held_valid = 1'b0;
+  logic [23:0] held_word;
+  int take_cycles[$];
+  int give_cycles[$];
+
+  always @(posedge core_clk) begin
+    cycle <= cycle + 1;
+    if (cycle > WATCHDOG_CYCLES) begin
+      $error("watchdog: no end after %0d cycles", WATCHDOG_CYCLES);
+      $finish;
+    end
+
+    if (!core_rst_sync_n) begin
+      dropped += in_unit;
+      in_unit = 0;
+      expected.delete();
+      held_valid <= 1'b0;
+      pending_take = -1;
+      after_reset = 1;
+    end else begin
+      // rules on the state of this cycle
+      if (held_valid && !(out_valid && out_amplitude == held_word)) begin
+        unheld++;
+        if (unheld < 5) begin
+          $display("cycle %0d: result %0d not held until taken", cycle, $signed(held_word));
+        end
+      end
+      if (in_ready !== (idle || (out_valid && out_ready))) begin
+        ready_rule++;
+        if (ready_rule < 5) begin
+          $display("cycle %0d: in_ready %b with idle %b, out_valid %b, out_ready %b", cycle, in_ready, idle, out_valid, out_ready);
+        end
+      end
+      if (idle !== (in_unit == 0)) begin
+        idle_rule++;
+        if (idle_rule < 5) begin
+          $display("cycle %0d: idle %b with %0d voxels in the unit", cycle, idle, in_unit);
+        end
+      end
+      if (after_reset != 0) begin
+        check(idle && !out_valid && in_ready, "idle, no result and ready in the first cycle after reset");
+        after_reset = 0;
+      end
+
+      // first offer exactly 15 cycles after the take
+      if (pending_take >= 0) begin
+        if (out_valid) begin
+          if (cycle - pending_take < UNIT_CYCLES) begin
+            early_results++;
+            if (early_results < 5) begin
+              $display("cycle %0d: result after %0d cycles", cycle, cycle - pending_take);
+            end
+          end
+          pending_take = -1;
+        end else if (cycle - pending_take >= UNIT_CYCLES) begin
+          late_results++;
+          if (late_results < 5) begin
+            $display("cycle %0d: no result %0d cycles after the take", cycle, cycle - pending_take);
+          end
+          pending_take = -1;
+        end
+      end
+      stalled_results += int'(out_valid && !out_ready);
+      handovers += int'(out_valid && out_ready && in_valid && in_ready);
+
+      // results in order against the reference
+      if (out_valid && out_ready) begin
+        if (expected.size() == 0) begin
+          stray_words++;
+          $display("cycle %0d: result %0d with no voxel in the unit", cycle, $signed(out_amplitude));
+        end else begin
+          voxel_t voxel;
+          voxel = expected.pop_front();
+          if ($isunknown(out_amplitude) || longint'($signed(out_amplitude)) != voxel.result) begin
+            wrong_words++;
+            if (wrong_words < 6) begin
+              $display("S %0d A %0d: got %0d expected %0d", voxel.sign_sum, voxel.amplitude, $signed(out_amplitude), voxel.result);
+            end
+          end
+        end
+        given++;
+        in_unit--;
+        give_cycles.push_back(cycle);
+      end
+      if (in_valid && in_ready) begin
+        voxel_t voxel;
+        voxel.amplitude = longint'($signed(in_amplitude));
+        voxel.sign_sum = longint'($signed(in_sign_sum));
+        voxel.result = weighted(voxel.amplitude, voxel.sign_sum);
+        expected.push_back(voxel);
+        taken++;
+        in_unit++;
+        pending_take = cycle;
+        take_cycles.push_back(cycle);
+      end
+      held_valid <= out_valid && !out_ready;
+      held_word <= out_amplitude;
+    end
+  end
+
+  // in_ready, out_valid and idle must not follow in_valid, and out_valid and idle must not follow
+  // out_ready, so both are flipped for a moment in the middle of every cycle
+  int in_valid_paths = 0;
+  int out_ready_paths = 0;
+
+  always @(negedge core_clk) begin
+    if (core_rst_sync_n) begin
+      logic ready_before;
+      logic valid_before;
+      logic idle_before;
+      ready_before = in_ready;
+      valid_before = out_valid;
+      idle_before = idle;
+      in_valid = !in_valid;
+      #1;
+      in_valid_paths += int'(in_ready !== ready_before || out_valid !== valid_before || idle !== idle_before);
+      in_valid = !in_valid;
+      out_ready = !out_ready;
+      #1;
+      out_ready_paths += int'(out_valid !== valid_before || idle !== idle_before);
+      out_ready = !out_ready;
+    end
+  end
+
+  task automatic offer(input longint amplitude, input longint sign_sum);
+    voxel_t voxel;
+    voxel.amplitude = amplitude;
+    voxel.sign_sum = sign_sum;
+    source.push_back(voxel);
+  endtask
+
+  task automatic wait_empty();
+    do begin
+      @(posedge core_clk);
+    end while (source.size() != 0 || in_valid || in_unit != 0);
+  endtask
+
+  function automatic longint random_amplitude();
+    return longint'($urandom_range(32'(2 * REACHABLE))) - REACHABLE;
+  endfunction
+
+  longint ends[] = '{0, 1, -1, 16384, -16384, 4718591, -4718591, 4718592, -4718592, 8388607, -8388608};
+  longint exact_sums[] = '{0, 1, -1, 144, -144};
+  int     gap_choices[] = '{0, 0, 20, 60};
+  int     ready_choices[] = '{100, 100, 70, 20};
+
+  initial begin
+    int seed;
+    int first_take;
+    int first_give;
+    int min_interval;
+    int max_interval;
+    int interval;
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 1;
+    end
+    void'($urandom(seed));
+
+    // reference against worked values
+    check(weighted(16384, 1) == 1 && weighted(-16384, 1) == 0, "reference: half rounds up");
+    check(weighted(4718592, 1) == 144 && weighted(-4718592, -1) == -144, "reference: |S| of 1 gives a weight of 2");
+    check(weighted(8388607, 143) == 7401855 && weighted(-8388608, -143) == -7401856, "reference: S of 143 at the 24-bit limits");
+    check(weighted(4718592, 144) == 4718592 && weighted(-4718592, -144) == -4718592, "reference: full coherence keeps A");
+    check(weighted(4718592, 0) == 0, "reference: S of zero gives zero");
+
+    test_root_chain();
+    test_root_step();
+
+    repeat (5) @(posedge core_clk);
+    @(negedge core_clk);
+    core_rst_sync_n = 1'b1;
+    @(posedge core_clk);
+    #1;
+    check(!$isunknown({in_ready, out_valid, idle}) && idle && in_ready && !out_valid, "idle and ready after reset");
+
+    // steady stream: one voxel every 15 cycles
+    gap_percent = 0;
+    ready_percent = 100;
+    repeat (4) @(posedge core_clk);
+    first_take = take_cycles.size();
+    first_give = give_cycles.size();
+    for (int n = 0; n < 24; n++) begin
+      offer(random_amplitude(), longint'($urandom_range(288)) - 144);
+    end
+    wait_empty();
+    min_interval = 1 << 30;
+    max_interval = 0;
+    for (int n = first_take + 1; n < take_cycles.size(); n++) begin
+      interval = take_cycles[n] - take_cycles[n - 1];
+      min_interval = interval < min_interval ? interval : min_interval;
+      max_interval = interval > max_interval ? interval : max_interval;
+    end
+    for (int n = first_give + 1; n < give_cycles.size(); n++) begin
+      interval = give_cycles[n] - give_cycles[n - 1];
+      min_interval = interval < min_interval ? interval : min_interval;
+      max_interval = interval > max_interval ? interval : max_interval;
+    end
+    $display("steady stream: %0d voxels, %0d to %0d cycles between voxels", take_cycles.size() - first_take, min_interval, max_interval);
+    check(take_cycles.size() - first_take == 24 && min_interval == UNIT_CYCLES && max_interval == UNIT_CYCLES,
+          "steady stream: a voxel every 15 cycles in and out");
+
+    // the exact ends: S of 0, +-1 and +-144
+    foreach (ends[i]) begin
+      foreach (exact_sums[j]) begin
+        offer(ends[i], exact_sums[j]);
+      end
+    end
+    gap_percent = 30;
+    ready_percent = 50;
+    wait_empty();
+    check(wrong_words == 0, "S of 0, +-1 and +-144 at the ends of A");
+
+    // every sign sum, with the ends of A and random A, each under its own gaps and stalls
+    for (int s = -144; s <= 144; s++) begin
+      foreach (ends[i]) begin
+        offer(ends[i], s);
+      end
+      for (int n = 0; n < RANDOM_AMPLITUDES; n++) begin
+        offer(random_amplitude(), s);
+      end
+      offer(longint'($signed(24'($urandom))), s);
+      gap_percent = gap_choices[$urandom_range(3)];
+      ready_percent = ready_choices[$urandom_range(3)];
+      wait_empty();
+    end
+    check(wrong_words == 0, "every S from -144 to +144");
+
+    // a long stall with the next voxel waiting, then a take in the cycle of the result
+    ready_percent = 0;
+    gap_percent = 0;
+    offer(random_amplitude(), 100);
+    offer(random_amplitude(), -7);
+    repeat (60) @(posedge core_clk);
+    check(in_unit == 1 && out_valid && !in_ready && in_valid, "long stall: one voxel in the unit, the next one waiting");
+    ready_percent = 100;
+    wait_empty();
+
+    // core reset in every cycle of a voxel and with its result held
+    for (int k = 1; k <= UNIT_CYCLES + 2; k++) begin
+      ready_percent = 0;
+      gap_percent = 0;
+      offer(random_amplitude(), longint'($urandom_range(288)) - 144);
+      do begin
+        @(posedge core_clk);
+      end while (!(in_valid && in_ready));
+      repeat (k - 1) @(posedge core_clk);
+      // asserted between clock edges, once the mid-cycle probe has restored its inputs
+      @(negedge core_clk);
+      #3;
+      core_rst_sync_n = 1'b0;
+      #1;
+      check(idle && !out_valid, $sformatf("reset %0d cycles into a voxel: idle at once", k));
+      repeat (3) @(posedge core_clk);
+      @(negedge core_clk);
+      core_rst_sync_n = 1'b1;
+      ready_percent = 100;
+      offer(random_amplitude(), longint'($urandom_range(288)) - 144);
+      wait_empty();
+      check(wrong_words == 0, $sformatf("reset %0d cycles into a voxel: the next voxel right", k));
+    end
+
+    repeat (4) @(posedge core_clk);
+    check(taken == given + dropped && expected.size() == 0 && stray_words == 0,
+          $sformatf("no result lost or repeated, %0d in, %0d out, %0d cleared by reset", taken, given, dropped));
+    check(dropped == UNIT_CYCLES + 2, "one voxel cleared by each reset");
+    check(wrong_words == 0, $sformatf("weighted words against the reference, %0d wrong", wrong_words));
+    check(unheld == 0, "results held until taken");
+    check(ready_rule == 0, "in_ready high exactly when idle or a result is taken");
+    check(idle_rule == 0, "idle exactly when no voxel is in the unit");
+    check(early_results == 0 && late_results == 0, "every result offered 15 cycles after its take");
+    check(in_valid_paths == 0, $sformatf("in_ready, out_valid and idle independent of in_valid, %0d cycles not", in_valid_paths));
+    check(out_ready_paths == 0, $sformatf("out_valid and idle independent of out_ready, %0d cycles not", out_ready_paths));
+    check(stalled_results > 1000, $sformatf("results stalled by out_ready in %0d cycles", stalled_results));
+    check(handovers > 1000, $sformatf("a voxel taken in the cycle of the result before in %0d cycles", handovers));
+
+    $display("handshake: %0d cycles with a result stalled, %0d cycles with a result and a voxel taken together, %0d voxels cleared by reset",
+             stalled_results, handovers, dropped);
+    $display("%s", failed == 0 ? "BENCH PASS" : "BENCH FAIL");
+    $display("weight: %0d passed, %0d failed, %0d words", passed, failed, given);
+    $finish;
+  end
+
+endmodule
diff -ruN a/tests/units/tb_datapath.sv b/tests/units/tb_datapath.sv
--- a/tests/units/tb_datapath.sv
+++ b/tests/units/tb_datapath.sv
@@ -40,6 +40,8 @@
   logic        fetch_ending;
   logic        drain_start = 1'b0;
   logic        drain_half = 1'b0;
+  logic        chain_start = 1'b0;
+  logic        chain_half = 1'b0;
   logic        drain_done;
   logic        drain_idle;
   logic [2:0]  oow_increment;
@@ -266,8 +268,8 @@
   tfm_voxel_drain u_voxel_drain (
     .core_clk           (core_clk),
     .core_rst_sync_n    (core_rst_sync_n),
-    .drain_start        (drain_start),
-    .drain_half         (drain_half),
+    .drain_start        (drain_start || chain_start),
+    .drain_half         (chain_start ? chain_half : drain_half),
     .drain_done         (drain_done),
     .drain_idle         (drain_idle),
     .drain_read_valid   (drain_read_valid),
@@ -407,20 +409,74 @@
   logic [31:0] received[$];
   int          received_last[$];
   int          ready_percent = 70;
+  int          packet_beats = 0;
+  int          stall_beat = -1;
+  int          stall_cycles = 0;
+  int          stall_left = 0;
   logic        held_valid = 1'b0;
   logic [32:0] held_beat;
 
   always @(posedge core_clk) begin
-    voxel_tready <= $urandom_range(99) < ready_percent;
-    if (voxel_tvalid && voxel_tready) begin
-      received.push_back(voxel_tdata);
-      received_last.push_back(int'(voxel_tlast));
+    if (!core_rst_sync_n) begin
+      received.delete();
+      received_last.delete();
+      packet_beats = 0;
+      stall_left = 0;
+      held_valid <= 1'b0;
+    end else begin
+      if (voxel_tvalid && voxel_tready) begin
+        received.push_back(voxel_tdata);
+        received_last.push_back(int'(voxel_tlast));
+        packet_beats = voxel_tlast ? 0 : packet_beats + 1;
+      end
+      if (held_valid) begin
+        check(voxel_tvalid && {voxel_tlast, voxel_tdata} == held_beat, "voxel beat held until ready");
+      end
+      held_valid <= voxel_tvalid && !voxel_tready;
+      held_beat <= {voxel_tlast, voxel_tdata};
+    end
+
+    // one long stall once the packet has reached stall_beat
+    if (stall_beat >= 0 && packet_beats == stall_beat) begin
+      stall_left = stall_cycles;
+      stall_beat = -1;
+    end
+    if (stall_left != 0) begin
+      stall_left--;
+      voxel_tready <= 1'b0;
+    end else begin
+      voxel_tready <= $urandom_range(99) < ready_percent;
+    end
+  end
+
+  // the weight unit inside the drain, seen at its ports
+  int weight_stalls = 0;
+  int pair_waits = 0;
+  int busy_in_stall = 0;
+
+  always @(posedge core_clk) begin
+    if (core_rst_sync_n) begin
+      weight_stalls <= weight_stalls + int'(u_voxel_drain.u_weight.out_valid && !u_voxel_drain.u_weight.out_ready);
+      pair_waits <= pair_waits + int'(u_voxel_drain.u_weight.in_valid && !u_voxel_drain.u_weight.in_ready);
+      busy_in_stall <= busy_in_stall + int'(voxel_tvalid && !voxel_tready && !u_voxel_drain.u_weight.idle
+                                            && !u_voxel_drain.u_weight.out_valid);
     end
-    if (held_valid) begin
-      check(voxel_tvalid && {voxel_tlast, voxel_tdata} == held_beat, "voxel beat held until ready");
+  end
+
+  // a drain started in the cycle after the tlast beat of the packet before, the cycle of drain_done
+  int chain_next = -1;
+  int chain_idle = -1;
+
+  always @(posedge core_clk) begin
+    chain_start <= 1'b0;
+    if (chain_start) begin
+      chain_idle = int'(drain_idle);
+    end
+    if (chain_next >= 0 && voxel_tvalid && voxel_tready && voxel_tlast) begin
+      chain_start <= 1'b1;
+      chain_half <= 1'(chain_next);
+      chain_next = -1;
     end
-    held_valid <= voxel_tvalid && !voxel_tready;
-    held_beat <= {voxel_tlast, voxel_tdata};
   end
 
   // reference model
@@ -428,7 +484,9 @@
   logic [15:0] tx_time [2][64][4];
   logic [15:0] gather_sample [6][512];
   logic [31:0] expected [2][64];
+  int          expected_sign [2][64];
   int          expected_oow = 0;
+  int          expected_zero = 0;
 
   function automatic logic [15:0] contribution(input logic [15:0] ttx, input logic [15:0] trx, input int r, output bit outside);
     int position;
@@ -453,13 +511,20 @@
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
+        expected_zero += int'(!outside && y == 16'h0000);
       end
       expected[psum_half][v] = first ? total : expected[psum_half][v] + total;
+      expected_sign[psum_half][v] = first ? signs : expected_sign[psum_half][v] + signs;
     end
   endtask
 
@@ -581,28 +646,89 @@
     drain_start <= 1'b0;
   endtask
 
-  task automatic check_packet(input int psum_half, input string name);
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
+  int balanced_voxels = 0;
+
+  // the beats up to the first tlast make up the packet
+  task automatic check_packet(input int psum_half, input string name, input bit next_follows = 1'b0);
     int mismatches;
+    int entry_mismatches;
+    int beats;
+    logic [31:0] word;
     while (packets == packets_checked) begin
       @(posedge core_clk);
     end
     packets_checked++;
     mismatches = 0;
-    check(received.size() == 64, {name, ": 64 beats"});
-    for (int v = 0; v < 64 && v < received.size(); v++) begin
-      if (received[v] != expected[psum_half][v]) begin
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
+      balanced_voxels += int'(expected_sign[psum_half][v] == 0 && expected[psum_half][v] != 0);
+    end
+    check(entry_mismatches == 0, {name, ": partial sums and sign sums"});
+    beats = 0;
+    while (beats < received.size() && received_last[beats] == 0) begin
+      beats++;
+    end
+    beats = beats < received.size() ? beats + 1 : beats;
+    check(beats == 64, $sformatf("%s: 64 beats, got %0d", name, beats));
+    for (int v = 0; v < 64 && v < beats; v++) begin
+      word = weighted(expected[psum_half][v], expected_sign[psum_half][v]);
+      if (received[v] != word) begin
         mismatches++;
         if (mismatches < 5) begin
-          $display("%s voxel %0d: got %h expected %h", name, v, received[v], expected[psum_half][v]);
+          $display("%s voxel %0d: got %h expected %h", name, v, received[v], word);
         end
       end
       check(received_last[v] == int'(v == 63), {name, ": tlast on voxel 63 only"});
     end
     check(mismatches == 0, {name, ": voxel words"});
-    @(posedge core_clk);
-    check(drain_idle, {name, ": drain idle after the packet"});
-    received.delete();
-    received_last.delete();
+    if (!next_follows) begin
+      @(posedge core_clk);
+      check(drain_idle, {name, ": drain idle after the packet"});
+    end
+    repeat (beats) begin
+      void'(received.pop_front());
+      void'(received_last.pop_front());
+    end
   endtask
 
   // four gathers of a tile with the hand-overs overlapped: each load after
@@ -643,6 +769,9 @@
     int seed;
     int errors_before;
     int done_before;
+    int stalls_before;
+    int waits_before;
+    int busy_before;
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
@@ -751,6 +880,62 @@
     check_packet(0, "restart");
     check(source.size() == 0, "restart gather consumed");
 
+    // a long writer stall in mid-packet, with a weight in flight and a pair waiting
+    gather(512, 1'b0, 0, 1, 1'b1);
+    stalls_before = weight_stalls;
+    waits_before = pair_waits;
+    busy_before = busy_in_stall;
+    ready_percent = 100;
+    stall_beat = 20;
+    stall_cycles = 80;
+    start_drain(1);
+    check_packet(1, "writer stall");
+    check(weight_stalls - stalls_before >= 40 && pair_waits - waits_before >= 40 && busy_in_stall - busy_before != 0,
+          $sformatf("writer stall: unit busy in %0d stalled cycles, its result held %0d cycles, the pair held %0d cycles",
+                    busy_in_stall - busy_before, weight_stalls - stalls_before, pair_waits - waits_before));
+
+    // the drain of half 1 starts in the cycle after the tlast beat of half 0
+    gather(512, 1'b0, 1, 0, 1'b1);
+    gather(512, 1'b0, 2, 1, 1'b1);
+    chain_idle = -1;
+    chain_next = 1;
+    start_drain(0);
+    check_packet(0, "packet followed at once by the next", 1'b1);
+    check_packet(1, "packet right after the one before");
+    check(chain_idle == 1, "next drain started in the cycle after the tlast beat, with the drain idle");
+
+    // core reset while the unit iterates and the writer holds off a beat, then a volume start
+    // into the same half
+    gather(512, 1'b0, 3, 1, 1'b1);
+    ready_percent = 70;
+    stall_beat = 10;
+    stall_cycles = 40;
+    start_drain(1);
+    do begin
+      @(posedge core_clk);
+    end while (packet_beats < 10 || !(voxel_tvalid && !voxel_tready && !u_voxel_drain.u_weight.idle && !u_voxel_drain.u_weight.out_valid));
+    repeat ($urandom_range(0, 8)) @(posedge core_clk);
+    @(negedge core_clk);
+    #3;
+    check(voxel_tvalid && !u_voxel_drain.u_weight.idle && !u_voxel_drain.u_weight.out_valid,
+          "core reset: asserted with a beat held and the weight unit iterating");
+    core_rst_sync_n = 1'b0;
+    #1;
+    check(!voxel_tvalid && drain_idle && u_voxel_drain.u_weight.idle && !u_voxel_drain.u_weight.out_valid,
+          "core reset in mid-packet: stream, drain and weight unit idle at once");
+    repeat (16) @(posedge core_clk);
+    @(negedge core_clk);
+    core_rst_sync_n = 1'b1;
+    @(posedge core_clk);
+    check(received.size() == 0 && packets == packets_checked, "core reset: the cut packet dropped, no drain_done");
+    gather(512, 1'b1, 0, 1, 1'b1);
+    start_drain(1);
+    check_packet(1, "first packet after a core reset");
+
+    check(expected_zero != 0 && expected_oow != 0 && balanced_voxels != 0,
+          $sformatf("contributions of sign 0: %0d zero samples, %0d outside, %0d voxels with S of 0 and a nonzero sum",
+                    expected_zero, expected_oow, balanced_voxels));
+
     $display("%s", failed == 0 ? "BENCH PASS" : "BENCH FAIL");
     $display("datapath: %0d passed, %0d failed", passed, failed);
     $finish;
