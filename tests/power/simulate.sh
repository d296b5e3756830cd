#!/usr/bin/env bash
# Gate-level workload run with an activity dump

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath "$1")
out=$(realpath -m "$2")
threads=${POWER_THREADS:-3}
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"
cd "$root" || exit 1

# Derive zero-delay models of the kit's cells
mkdir -p "$out/models"
python3 tests/power/cell_models.py "$cells/sg13g2_stdcell.v" "$out/models/sg13g2_stdcell_zero_delay.v" || exit 1

# Build the bench around the netlist unless the same sources were built before
# The bench and the model come from TB_ROOT, a patched copy of the sources, when one is given
tb_root=${TB_ROOT:-.}
sources=(tests/power/primitives.v "$out/models/sg13g2_stdcell_zero_delay.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
         "$tb_root/model/rb_model_pkg.sv" "$tb_root/tb/rb_bench_pkg.sv" "$netlist" "$tb_root/tb/salina_rb6_tb.sv"
         tests/power/salina_rb6_power_tb.sv)
hash=$(cat tests/power/trace.vlt tests/power/cell_models.py "$0" "${sources[@]}" | sha256sum | cut -c1-64)
if [ -x "$out/obj/sim" ] && [ "$(cat "$out/build.hash" 2>/dev/null)" = "$hash" ]; then
    echo "simulate: $netlist already built in $out/obj"
else
    echo "simulate: building $netlist with Verilator, $threads jobs, log in $out/build.log"
    start=$(date +%s)
    rm -f "$out/build.hash"
    verilator --binary --timing --trace --trace-underscore -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
        -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j "$threads" --Mdir "$out/obj" \
        --top-module salina_rb6_power_tb -o sim tests/power/trace.vlt "${sources[@]}" > "$out/build.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$out/obj/sim" ]; then
        grep -m 5 "%Error" "$out/build.log"
        echo "simulate: BUILD FAIL (see $out/build.log)"
        exit 1
    fi
    echo "$hash" > "$out/build.hash"
    echo "simulate: built in $(( $(date +%s) - start )) s"
fi

# Run the sustained workload and dump every net of the netlist
echo "simulate: running +test=workload, log in $out/workload.log"
start=$(date +%s)
"$out/obj/sim" +verilator+seed+1 +test=workload +period_ns=7.142 +vcd="$out/workload.vcd" > "$out/workload.log" 2>&1
code=$?
echo "simulate: ran in $(( $(date +%s) - start )) s, exit $code, dump of $(du -h "$out/workload.vcd" 2>/dev/null | cut -f1)"
if [ $code -ne 0 ] || [ "$(grep -E '^BENCH (PASS|FAIL)' "$out/workload.log" | tail -n 1)" != "BENCH PASS" ]; then
    grep -m 5 "^MISMATCH" "$out/workload.log"
    echo "simulate: the workload run did not pass on $netlist"
    exit 1
fi
grep "^FIGURE" "$out/workload.log"
