#!/bin/sh
# Lint of the control RTL, then the control unit test: once at
# the ideal unit timing, which also checks the tile period, and at three
# seeds with random unit timing, then again at three solver lanes.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/units/control}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/verilog
mkdir -p "$build"
cd "$root"

# the clock gate is the kit's cell, whose functional model needs its primitives
models="$cells/primitives.v $cells/sky130_fd_sc_hd.v"
for file in $cells/primitives.v $cells/sky130_fd_sc_hd.v; do
  test -f "$file" || { echo "missing model $file"; exit 1; }
done

cat > "$build/models.vlt" <<END
\`verilator_config
lint_off -file "$cells/*"
lint_off -rule UNUSEDPARAM -file "*tfm_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*tfm_id_strap.sv"
END

control="rtl/tfm_pkg.sv rtl/tfm_id_strap.sv rtl/tfm_regs.sv rtl/tfm_cdc.sv rtl/tfm_sync.sv rtl/tfm_reset_sync.sv rtl/tfm_clock_gate.sv rtl/tfm_sequencer.sv"
verilator --lint-only -Wall -Wno-MULTITOP --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  "$build/models.vlt" $control $models > "$build/lint.log" 2>&1 \
  || { cat "$build/lint.log"; echo "lint failed"; exit 1; }

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module tb_control -Mdir "$build/obj" "$build/models.vlt" $control tests/units/tb_control.sv $models \
  > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; exit 1; }

# at three lanes the loads and accumulations set the tile period
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module tb_control -GSOLVER_LANES=3 -Mdir "$build/obj_3" "$build/models.vlt" $control tests/units/tb_control.sv $models \
  > "$build/build_3.log" 2>&1 || { tail -n 20 "$build/build_3.log"; exit 1; }

passed=0
failed=0
for run in "ideal:" "jitter_1:+jitter=300 +verilator+seed+1" "jitter_2:+jitter=300 +verilator+seed+2" \
           "jitter_3:+jitter=1500 +verilator+seed+3" "lanes_3:" "lanes_3_jitter:+jitter=300 +verilator+seed+4"; do
  name=${run%%:*}
  args=${run#*:}
  binary=$build/obj/Vtb_control
  case $name in lanes_3*) binary=$build/obj_3/Vtb_control ;; esac
  if timeout 120 "$binary" $args > "$build/$name.log" 2>&1 \
     && grep -q "^PASS tb_control" "$build/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "run $name failed, see $build/$name.log"
    grep -m 5 "ERROR\|FAIL" "$build/$name.log" || true
  fi
done

echo "control unit test: $passed passed, $failed failed"
test "$failed" -eq 0
