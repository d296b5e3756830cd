#!/bin/bash
# Pair check on views without the derate split
set -o pipefail

views=${VIEWS_BUILD:-build/views}
out=${PAIR_BUILD:-build/pair}/without_split
mkdir -p "$out"

# Merge each corner's model with its own constraints measured without derates, as write_timing_model alone
# would give them
for corner in slow fast; do
    work=$views/work/salina_rb6_$corner
    tclsh flow/merge_liberty.tcl "$work.model.lib" "$work.plain.tsv" "$work.plain.tsv" "$work.outputs.tsv" \
        "$work.conditions" "$out/salina_rb6_$corner.lib" "$out/salina_rb6_${corner}_early.lib" \
        || { echo "FAIL cannot write the views without the split"; exit 1; }
done

# Expect the pair check to fail on them
if scripts/pair_check --views "$views" --liberty "$out/salina_rb6_{corner}.lib" --out "$out" slow fast; then
    echo "FAIL the pair check passed views written without the derate split"
    exit 1
fi
echo "PASS the pair check rejected views written without the derate split"
