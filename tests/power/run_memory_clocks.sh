#!/bin/sh
# The memory clocks around a core reset on a revision's RTL, then two broken copies of its top
# level, which must fail: memory_wake inverted, and bank 5's gates on the inverted memory_wake.
# Run from the revision's source tree.
set -eu

build=${BUILD_DIR:?BUILD_DIR is not set}
bench=$(cd "$(dirname "$0")" && pwd)/tb_memory_clocks.sv
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
stand_ins=$(cd "$(dirname "$0")/../units" && pwd)/sram_models.sv
mkdir -p "$build"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
for file in $files $bench $stand_ins $cells/primitives.v $cells/sky130_fd_sc_hd.v; do
  test -f "$file" || { echo "missing file $file"; exit 1; }
done

# $1 name, then the RTL files
run_copy() {
  name=$1
  shift
  verilator --binary --timing -j 4 -MAKEFLAGS OPT_FAST=-O0 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_memory_clocks -Mdir "$build/$name" \
    "$@" "$bench" "$stand_ins" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/$name.build.log" 2>&1 \
    || { tail -n 20 "$build/$name.build.log"; exit 1; }
  timeout 60 "$build/$name/Vtb_memory_clocks" > "$build/$name.log" 2>&1 || true
  grep -qx "BENCH PASS" "$build/$name.log" && ! grep -q "check failed\|BENCH FAIL" "$build/$name.log"
}

status=0
if run_copy good $files; then
  echo "memory clocks: good RTL passed"
else
  echo "memory clocks: good RTL failed, see $build/good.log"
  status=1
fi

# broken copies of the top level
mkdir -p "$build/broken"
top=rtl/harpy_tfm.sv
while IFS='|' read -r name script; do
  copy=$build/broken/$name.sv
  python3 -c "$script" "$top" "$copy"
  if cmp -s "$top" "$copy"; then
    echo "broken copy $name: no change made"
    exit 1
  fi
  if run_copy "$name" $(echo "$files" | sed "s#$top#$copy#"); then
    echo "broken copy $name passed, see $build/$name.log"
    status=1
  else
    echo "broken copy $name failed as it must: $(grep -m 1 "check failed\|BENCH FAIL" "$build/$name.log")"
  fi
done <<'END'
wake_inverted|import sys; s=open(sys.argv[1]).read(); s=s.replace("memory_wake <= 1'b1;", "memory_wake <= 1'bx;").replace("memory_wake <= 1'b0;", "memory_wake <= 1'b1;").replace("memory_wake <= 1'bx;", "memory_wake <= 1'b0;"); open(sys.argv[2], "w").write(s)
bank_gate_inverted|import sys; s=open(sys.argv[1]).read(); i=s.index("tfm_sram_512x32 u_bank_5 ("); j=s.index(".wake       (memory_wake)", i); s=s[:j]+".wake       (~memory_wake)"+s[j+len(".wake       (memory_wake)"):]; open(sys.argv[2], "w").write(s)
END

exit $status
