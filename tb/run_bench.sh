#!/usr/bin/env bash
# Salina-RB testbench runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
rtl_dir=${BENCH_RTL:-rtl}
jobs=${BENCH_JOBS:-4}
defines=${BENCH_DEFINES:-}
period_ns=${PERIOD_NS:-7.142}

# Runs as sign-off groups them, with share_rate at full length. Each argument is one run: a comma list of tests,
# then any further plusargs, as in "first_event,share_ahead,share_held,share_late,share_rate +share_rate_events=100".
runs=(workload backpressure share share_timeout share_stall tables answers reset_clk reset_aclk reset_both
  empty,own_backlog,own_order first_event,share_ahead,share_held,share_late,share_rate)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Extra plusargs of a run, by its first test
extra_args() {
  case "${1%%,*}" in
    reset_clk | reset_aclk | reset_both | first_event | share_ahead | share_held) echo "+verilator+rand+reset+2" ;;
    *) echo "" ;;
  esac
}

sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$build"
cd "$root" || exit 1

# Build
echo "bench: building with Verilator in $build"
start=$(date +%s)
# shellcheck disable=SC2086
verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique -O1 -j "$jobs" $defines --Mdir "$build/obj" --top-module salina_rb6_tb -o bench \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  model/rb_model_pkg.sv tb/rb_bench_pkg.sv "$rtl_dir"/*.sv tb/salina_rb6_tb.sv > "$build/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$build/obj/bench" ]; then
  grep -m 5 "%Error" "$build/build.log"
  echo "bench: BUILD FAIL (see $build/build.log)"
  exit 1
fi
echo "bench: built in $(( $(date +%s) - start )) s"

# Runs
failed=0
total=0
for run in "${runs[@]}"; do
  read -r -a words <<< "$run"
  test=${words[0]}
  name=$(echo "${words[*]}" | tr ', =' '+__')
  log="$build/run.$name.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2046
  "$build/obj/bench" +verilator+seed+1 +test="$test" "${words[@]:1}" $(extra_args "$test") +period_ns="$period_ns" \
    > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
  mismatches=$(grep -c "^MISMATCH" "$log")
  if [ "$verdict" = "BENCH PASS" ] && [ $code -eq 0 ] && ! grep -q "%Error\|%Fatal" "$log"; then
    printf "bench: %-34s PASS  %6.1f s\n" "$run" "$seconds"
  else
    printf "bench: %-34s FAIL  %6.1f s  %s mismatches, exit %s (see %s)\n" "$run" "$seconds" "$mismatches" "$code" "$log"
    grep -m 3 "^MISMATCH" "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$log" | sed 's/^/    /'
done
printf "bench: %d runs, %d failed, %.1f s of simulation\n" "${#runs[@]}" "$failed" "$total"
[ $failed -eq 0 ]
