#!/bin/sh
# Lint of the datapath units, the datapath unit test at three seeds, then a broken copy of the
# gather loader, which must fail it.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/units/datapath}
macros=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$build"
cd "$root"

rtl="rtl/tfm_pkg.sv rtl/tfm_sram_512x32.sv rtl/tfm_sram_256x32.sv rtl/tfm_gather_load.sv rtl/tfm_accum_lane.sv rtl/tfm_delay_fetch.sv rtl/tfm_adder_tree.sv rtl/tfm_voxel_drain.sv"

for file in $macros/sky130_sram_2kbyte_1rw1r_32x512_8.v $macros/sky130_sram_1kbyte_1rw1r_32x256_8.v; do
  test -f "$file" || { echo "missing macro model $file"; exit 1; }
done

verilator --lint-only -Wall --timing -Wno-MULTITOP tests/units/lint.vlt $rtl \
  $macros/sky130_sram_2kbyte_1rw1r_32x512_8.v $macros/sky130_sram_1kbyte_1rw1r_32x256_8.v

# the kit's macro models capture their inputs with blocking assignments, which this simulator
# orders after the flops of the same edge, so the test runs on the stand-ins of sram_models.sv
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tb_datapath \
  -Mdir "$build/obj" tests/units/lint.vlt $rtl tests/units/sram_models.sv tests/units/tb_datapath.sv > "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; exit 1; }

passed=0
failed=0
for seed in 1 2 3; do
  if timeout 120 "$build/obj/Vtb_datapath" +seed=$seed > "$build/seed_$seed.log" 2>&1 \
     && grep -q "^BENCH PASS" "$build/seed_$seed.log" && ! grep -q "BENCH FAIL" "$build/seed_$seed.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "seed $seed failed, see $build/seed_$seed.log"
    grep -m 5 "Error\|check failed\|watchdog" "$build/seed_$seed.log" || true
  fi
done

# a loader that holds gather_tready low in a discard with no start or abort behind it, as if the
# discard stopped with the run, must fail the end-of-volume case
mkdir -p "$build/broken"
copy=$build/broken/discard_held.sv
sed 's/ || (state_next == DISCARD);/ || (state_next == DISCARD \&\& (start_pending || load_start || load_abort));/' \
  rtl/tfm_gather_load.sv > "$copy"
changed=$(diff rtl/tfm_gather_load.sv "$copy" | grep -c '^>' || true)
test "$changed" -eq 1 || { echo "broken copy of the loader: $changed lines changed"; exit 1; }
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tb_datapath \
  -Mdir "$build/broken/obj" tests/units/lint.vlt $(echo "$rtl" | sed "s#rtl/tfm_gather_load.sv#$copy#") \
  tests/units/sram_models.sv tests/units/tb_datapath.sv > "$build/broken/build.log" 2>&1 \
  || { tail -n 20 "$build/broken/build.log"; exit 1; }
log=$build/broken/seed_1.log
if timeout 120 "$build/broken/obj/Vtb_datapath" +seed=1 > "$log" 2>&1 && grep -q "^BENCH PASS" "$log"; then
  failed=$((failed + 1))
  echo "broken copy discard_held passed, see $log"
elif grep -q "check failed: end of volume: tready high throughout the discard" "$log"; then
  passed=$((passed + 1))
  echo "broken copy discard_held failed as it must: $(grep -m 1 "check failed" "$log")"
else
  failed=$((failed + 1))
  echo "broken copy discard_held failed elsewhere: $(grep -m 1 "check failed\|Error\|watchdog" "$log" || echo "no message")"
fi

echo "datapath unit test: $passed passed, $failed failed"
test "$failed" -eq 0
