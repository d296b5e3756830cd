#!/usr/bin/env bash
# Four-state reset simulation of salina_rb

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
build_dir=${BUILD_DIR:-$root/build/tests/fourstate}
time_limit=${TIME_LIMIT:-120}

fail() {
  echo "FAIL fourstate: $*"
  exit 1
}

# Check tools and kit models
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
stdcell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_models=(
  "$stdcell_dir/sg13g2_stdcell.v"
  "$stdcell_dir/sg13g2_udp.v"
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
)
for model in "${kit_models[@]}"; do
  [ -f "$model" ] || fail "missing kit model $model"
done

# Collect the RTL, packages first
[ -f "$rtl_dir/salina_rb.sv" ] || fail "missing $rtl_dir/salina_rb.sv"
mapfile -t packages < <(ls "$rtl_dir"/*_pkg.sv 2>/dev/null)
mapfile -t modules < <(ls "$rtl_dir"/*.sv | grep -v '_pkg\.sv$')
echo "fourstate: ${#packages[@]} packages and ${#modules[@]} modules from $rtl_dir"

# Compile with Icarus
mkdir -p "$build_dir"
echo "fourstate: compiling with Icarus into $build_dir"
iverilog -g2012 -DFUNCTIONAL -s salina_rb_x_tb -o "$build_dir/salina_rb_x_tb.vvp" \
  "${packages[@]}" "${modules[@]}" "${kit_models[@]}" \
  "$root/tests/fourstate/salina_rb_x_tb.sv" >"$build_dir/compile.log" 2>&1
status=$?
echo "fourstate: $(grep -c 'sorry:' "$build_dir/compile.log") Icarus limitation notes in $build_dir/compile.log"
grep -v 'sorry:' "$build_dir/compile.log" | head -40
[ $status -eq 0 ] || fail "Icarus compile failed with status $status, see $build_dir/compile.log"

# Simulate with a time limit
echo "fourstate: simulating, limit ${time_limit} s"
start=$(date +%s)
timeout "$time_limit" vvp -n "$build_dir/salina_rb_x_tb.vvp" 2>&1 | tee "$build_dir/sim.log"
status=$?
echo "fourstate: simulation took $(( $(date +%s) - start )) s"
[ $status -ne 124 ] || fail "simulation exceeded ${time_limit} s"
[ $status -eq 0 ] || fail "vvp exited with status $status"

# Judge the log
grep -q '^FAIL' "$build_dir/sim.log" && fail "the testbench reported a failure"
grep -q '^PASS' "$build_dir/sim.log" || fail "the testbench printed no PASS line"
echo "PASS fourstate"
