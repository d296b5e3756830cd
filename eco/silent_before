#!/usr/bin/env bash
# Release 1.1 with a silent readout

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=${1:-$root/eco/layer_disable.patch}
work=${SILENT_BEFORE_BUILD:-$root/build/eco/silent_before}
jobs=${BENCH_JOBS:-4}

if [ ! -f "$patch_file" ]; then
  echo "silent_before: FAIL, no patch at $patch_file"
  exit 1
fi
patch_file=$(cd "$(dirname "$patch_file")" && pwd)/$(basename "$patch_file")

# Copy the released sources, apply the patch, and put back the released RTL and model, so that only the
# testbench part of the patch remains
echo "silent_before: released rtl/ and model/ with the testbench of $patch_file"
rm -rf "$work/src"
mkdir -p "$work/src"
cp -r "$root/rtl" "$root/model" "$root/tb" "$work/src/"
if ! patch -s -p1 -d "$work/src" < "$patch_file"; then
  echo "silent_before: FAIL, the patch does not apply"
  exit 1
fi
rm -rf "$work/src/rtl" "$work/src/model"
cp -r "$root/rtl" "$root/model" "$work/src/"

# Run the silent workload with layer 0 left in service; the bench reports its figures without judging them
BENCH_BUILD="$work/bench" BENCH_JOBS="$jobs" BENCH_DEFINES=-DBENCH_MODEL_RELEASE_1_1 \
  "$work/src/tb/run_bench.sh" silent_before
status=$?

log="$work/bench/run.silent_before.log"
throughput=$(awk '$1 == "FIGURE" && $2 == "silent_throughput_pct" {print $3}' "$log" 2>/dev/null)
if [ $status -ne 0 ] || [ -z "$throughput" ]; then
  echo "silent_before: FAIL (see $log)"
  exit 1
fi
echo "silent_before: throughput $throughput% on release 1.1 with layer 0's readout silent"
