#!/usr/bin/env bash
# Four-state reset simulation of salina_rb6

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
testbench=${TESTBENCH:-$root/tests/fourstate/salina_rb6_x_tb.sv}
tests_build=${TESTS_BUILD:-$root/build/tests}
netlist=${1:-${NETLIST:-}}

# Pick the build folder and a longer limit for a gate-level run
if [ -n "$netlist" ]; then
  build_dir=${BUILD_DIR:-$tests_build/fourstate_netlist/$(basename "$netlist" .v)}
  time_limit=${TIME_LIMIT:-300}
else
  build_dir=${BUILD_DIR:-$tests_build/fourstate}
  time_limit=${TIME_LIMIT:-120}
fi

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
[ -f "$testbench" ] || fail "missing testbench $testbench"

# Clear the results of an earlier run
mkdir -p "$build_dir"
rm -f "$build_dir/salina_rb6_x_tb.vvp" "$build_dir/sim.log"

if [ -z "$netlist" ]; then

  # Collect the RTL, packages first
  [ -f "$rtl_dir/salina_rb6.sv" ] || fail "missing $rtl_dir/salina_rb6.sv"
  mapfile -t packages < <(ls "$rtl_dir"/*_pkg.sv 2>/dev/null)
  mapfile -t modules < <(ls "$rtl_dir"/*.sv | grep -v '_pkg\.sv$')
  echo "fourstate: ${#packages[@]} packages and ${#modules[@]} modules from $rtl_dir"
  design=("${packages[@]}" "${modules[@]}")
  defines=()
else

  # Copy the netlist with a delay on each flop's Q, or a flop behind a deeper clock tree takes the Q that changed
  # on the same edge
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  command -v python3 >/dev/null || fail "python3 not found"
  echo "fourstate: netlist $netlist"
  clock_to_q=${CLOCK_TO_Q:-0.01}
  delay_option=()
  [ "$clock_to_q" != 0 ] && delay_option=(--clock-to-q "$clock_to_q")
  python3 "$root/tests/cells/sim_netlist.py" "$netlist" "$build_dir/netlist.v" "${delay_option[@]}" ||
    fail "cannot copy $netlist"
  design=("$build_dir/netlist.v")
  defines=(-DNETLIST)
fi

# Compile with Icarus
echo "fourstate: compiling with Icarus into $build_dir"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s salina_rb6_x_tb -o "$build_dir/salina_rb6_x_tb.vvp" \
  "${design[@]}" "${kit_models[@]}" \
  "$testbench" >"$build_dir/compile.log" 2>&1
status=$?
echo "fourstate: $(grep -c 'sorry:' "$build_dir/compile.log") Icarus limitation notes in $build_dir/compile.log"
grep -v 'sorry:' "$build_dir/compile.log" | head -40
[ $status -eq 0 ] || fail "Icarus compile failed with status $status, see $build_dir/compile.log"
echo "fourstate: compile took $(( $(date +%s) - start )) s"

# Simulate with a time limit
echo "fourstate: simulating, limit ${time_limit} s"
start=$(date +%s)
timeout "$time_limit" vvp -n "$build_dir/salina_rb6_x_tb.vvp" 2>&1 | tee "$build_dir/sim.log"
status=$?
echo "fourstate: simulation took $(( $(date +%s) - start )) s"
[ $status -ne 124 ] || fail "simulation exceeded ${time_limit} s"
[ $status -eq 0 ] || fail "vvp exited with status $status"

# Judge the log
grep -q '^FAIL' "$build_dir/sim.log" && fail "the testbench reported a failure"
grep -q '^PASS' "$build_dir/sim.log" || fail "the testbench printed no PASS line"
echo "PASS fourstate"
