#!/usr/bin/env bash
# Row simulation of four salina_rb6 instances

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
testbench=${ROW_TB:-$root/tests/row/salina_rb6_row_tb.sv}
model=${MODEL:-$root/model/rb_model_pkg.sv}
build_dir=${BUILD_DIR:-${TESTS_BUILD:-$root/build/tests}/row}
build_jobs=${BUILD_JOBS:-4}
events=${EVENTS:-128}
seed=${SEED:-1}
time_limit=${TIME_LIMIT:-120}

fail() {
  echo "FAIL row: $*"
  exit 1
}

# Check tools, model and kit models
command -v verilator >/dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$model" ] || fail "missing reference model $model"
[ -f "$testbench" ] || fail "missing testbench $testbench"
stdcell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_models=(
  "$stdcell_dir/sg13g2_stdcell.v"
  "$stdcell_dir/sg13g2_udp.v"
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
)
for kit_model in "${kit_models[@]}"; do
  [ -f "$kit_model" ] || fail "missing kit model $kit_model"
done

# Collect the RTL, packages first
[ -f "$rtl_dir/salina_rb6.sv" ] || fail "missing $rtl_dir/salina_rb6.sv"
mapfile -t packages < <(ls "$rtl_dir"/*_pkg.sv 2>/dev/null)
mapfile -t modules < <(ls "$rtl_dir"/*.sv | grep -v '_pkg\.sv$')
echo "row: ${#packages[@]} packages and ${#modules[@]} modules from $rtl_dir"

# Build with Verilator
mkdir -p "$build_dir"
echo "row: building with Verilator into $build_dir ($build_jobs jobs)"
start=$(date +%s)
verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module salina_rb6_row_tb -j "$build_jobs" -Mdir "$build_dir/obj" \
  "$model" "${packages[@]}" "${modules[@]}" "${kit_models[@]}" "$testbench" \
  >"$build_dir/build.log" 2>&1
status=$?
grep -E '%(Error|Warning)' "$build_dir/build.log" | head -20
[ $status -eq 0 ] || fail "Verilator build failed with status $status, see $build_dir/build.log"
echo "row: build took $(( $(date +%s) - start )) s"

# Simulate with a time limit
echo "row: simulating $events events, seed $seed, limit ${time_limit} s"
start=$(date +%s)
timeout "$time_limit" "$build_dir/obj/Vsalina_rb6_row_tb" +events="$events" +seed="$seed" \
  +verilator+seed+"$seed" 2>&1 | tee "$build_dir/sim.log"
status=$?
echo "row: simulation took $(( $(date +%s) - start )) s"
[ $status -ne 124 ] || fail "simulation exceeded ${time_limit} s"
[ $status -eq 0 ] || fail "simulation exited with status $status"

# Judge the log
grep -q '^FAIL' "$build_dir/sim.log" && fail "the testbench reported a failure"
grep -q '^PASS' "$build_dir/sim.log" || fail "the testbench printed no PASS line"
echo "PASS row"
