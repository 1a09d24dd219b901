#!/bin/sh
set -e
build=${BUILD_DIR:-build/lane}
mkdir -p "$build"
python3 tests/lane/make_solver_vectors.py --check

verilator --binary --timing -Wno-fatal --top-module tb_solver_lane -Mdir "$build/solver_lane" \
  rtl/tfm_pkg.sv rtl/tfm_isqrt_step2.sv rtl/tfm_solver_lane.sv tests/lane/tb_solver_lane.sv > "$build/solver_lane.log" 2>&1
"$build/solver_lane/Vtb_solver_lane"

for lanes in 1 2 3; do
  verilator --binary --timing -Wno-fatal --top-module tb_ray_issue -GLANES=$lanes -Mdir "$build/ray_issue_$lanes" \
    rtl/tfm_pkg.sv rtl/tfm_ray_issue.sv tests/lane/tb_solver_case_pkg.sv tests/lane/tb_ray_issue.sv > "$build/ray_issue_$lanes.log" 2>&1
  for case in workload single edges; do
    "$build/ray_issue_$lanes/Vtb_ray_issue" +case=tests/cases/solver_$case.hex
  done
done

verilator --binary --timing -Wno-fatal --top-module tb_solver -GLANES=3 -Mdir "$build/solver" \
  rtl/tfm_pkg.sv rtl/tfm_isqrt_step2.sv rtl/tfm_solver_lane.sv rtl/tfm_ray_issue.sv \
  rtl/tfm_time_writer.sv tests/lane/tb_solver_case_pkg.sv tests/lane/tb_solver.sv > "$build/solver.log" 2>&1
for case in workload single edges; do
  "$build/solver/Vtb_solver" +case=tests/cases/solver_$case.hex
done
