#!/usr/bin/env bash
# Scan flush simulation of a salina_rb6 netlist

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-${NETLIST:-$root/build/flow/final.v}}
build_dir=${BUILD_DIR:-${TESTS_BUILD:-$root/build/tests}/scan}
time_limit=${TIME_LIMIT:-300}
compare_bits=${COMPARE_BITS:-256}
# Most flops by which the chains may differ: one for the flow's chains, more for an ECO's stitched flops
max_spread=${SCAN_MAX_SPREAD:-1}
whole_netlist=${WHOLE_NETLIST:-0}
clock_to_q=${CLOCK_TO_Q:-0.01}
chain_count=8
start_all=$(date +%s)

fail() {
  echo "scan: $*"
  echo "SCAN FLUSH FAIL"
  exit 1
}

# Check tools, netlist and kit models
command -v python3 >/dev/null || fail "python3 not found"
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
stdcell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_models=("$stdcell_dir/sg13g2_stdcell.v" "$stdcell_dir/sg13g2_udp.v")
if [ "$whole_netlist" = 1 ]; then
  kit_models+=(
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  )
fi
for model in "${kit_models[@]}"; do
  [ -f "$model" ] || fail "missing kit model $model"
done

# Use the flow's chain report beside the netlist when there is one
report=${SCAN_REPORT:-$(dirname "$netlist")/scan_chains.txt}
report_option=()
if [ -f "$report" ]; then
  report_option=(--report "$report")
elif [ -n "${SCAN_REPORT:-}" ]; then
  fail "missing scan report $report"
fi

# Trace the chains and write the simulation copy
mkdir -p "$build_dir"
rm -f "$build_dir/lengths.txt" "$build_dir/netlist.v" "$build_dir/scan_tb.vvp" "$build_dir/sim.log"
cone_option=(--cone)
[ "$whole_netlist" = 1 ] && cone_option=()

# Delay each flop's Q, or a flop behind a deeper clock tree takes the Q that changed on the same edge
delay_option=()
[ "$clock_to_q" != 0 ] && delay_option=(--clock-to-q "$clock_to_q")
echo "scan: tracing $chain_count chains in $netlist"
start=$(date +%s)
python3 "$root/tests/scan/trace_chains.py" "$netlist" --chains "$chain_count" --max-spread "$max_spread" "${report_option[@]}" \
  --lengths "$build_dir/lengths.txt" --copy "$build_dir/netlist.v" "${cone_option[@]}" "${delay_option[@]}" \
  2>&1 | tee "$build_dir/trace.log"
trace_status=$?
echo "scan: tracing took $(( $(date +%s) - start )) s"
[ -f "$build_dir/lengths.txt" ] || fail "the trace wrote no chain lengths"
[ -f "$build_dir/netlist.v" ] || fail "the trace wrote no simulation copy"
[ "$(wc -l <"$build_dir/lengths.txt")" -eq "$chain_count" ] || fail "the trace wrote a length for too few chains"
length_arguments=()
chain=0
while read -r length; do
  [[ "$length" =~ ^[0-9]+$ ]] || fail "cannot parse chain length '$length'"
  length_arguments+=("+length$chain=$length")
  chain=$((chain + 1))
done <"$build_dir/lengths.txt"

# Compile with Icarus
echo "scan: compiling with Icarus"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s salina_rb6_scan_tb -o "$build_dir/scan_tb.vvp" "$build_dir/netlist.v" \
  "${kit_models[@]}" "$root/tests/scan/salina_rb6_scan_tb.sv" >"$build_dir/compile.log" 2>&1
status=$?
grep -v 'sorry:' "$build_dir/compile.log" | head -20
[ $status -eq 0 ] || fail "Icarus compile failed with status $status, see $build_dir/compile.log"
echo "scan: compile took $(( $(date +%s) - start )) s"

# Shift with a time limit
echo "scan: simulating, limit ${time_limit} s"
start=$(date +%s)
timeout "$time_limit" vvp -n "$build_dir/scan_tb.vvp" "${length_arguments[@]}" +compare_bits="$compare_bits" 2>&1 |
  tee "$build_dir/sim.log"
status=$?
echo "scan: simulation took $(( $(date +%s) - start )) s"
[ $status -ne 124 ] || fail "simulation exceeded ${time_limit} s"
[ $status -eq 0 ] || fail "vvp exited with status $status"

# Judge the trace and the simulation
echo "scan: $(( $(date +%s) - start_all )) s in all"
[ $trace_status -eq 0 ] || fail "the chain trace failed, see $build_dir/trace.log"
grep -q '^FAIL' "$build_dir/sim.log" && fail "the testbench reported a failure"
[ "$(grep -c '^CHAIN [0-9]* PASS' "$build_dir/sim.log")" -eq "$chain_count" ] || fail "not every chain passed"
grep -q '^PASS' "$build_dir/sim.log" || fail "the testbench printed no PASS line"
echo "SCAN FLUSH PASS"
