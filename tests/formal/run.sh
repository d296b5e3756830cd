#!/usr/bin/env bash
# Port equivalence of the table path against one mutation

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
mutation=${1:?usage: run.sh MUTATION [proved|differs]}
expect=${2:-proved}
build=${FORMAL_BUILD:-$root/build/formal}/$mutation
reset_steps=${RESET_STEPS:-16}
patch_file=$root/tests/formal/mutants/$mutation.patch
units=(rb_reset_sync rb_clock_gate rb_axi_slave rb_table_bridge rb_table_front rb_sram_256x16 rb_sram_256x64 rb_lane
       rb_scale rb_geometry)

if [ ! -f "$patch_file" ]; then
  echo "formal: FAIL, no mutation $patch_file"
  exit 1
fi

# Apply the mutation to a copy of the RTL
echo "formal: $mutation, copying the RTL to $build"
rm -rf "$build"
mkdir -p "$build/original" "$build/mutated"
for unit in "${units[@]}"; do
  cp "$root/rtl/$unit.sv" "$build/original/"
  cp "$root/rtl/$unit.sv" "$build/mutated/"
done
if ! patch -s -d "$build/mutated" -p2 < "$patch_file"; then
  echo "formal: FAIL, $mutation.patch does not apply"
  exit 1
fi
if cmp -s <(cat "$build"/original/*.sv) <(cat "$build"/mutated/*.sv); then
  echo "formal: FAIL, $mutation.patch changed nothing"
  exit 1
fi

# Write the proof task
sources() {
  local side=$1
  local list="formal_cells.sv rb_table_path.sv"
  for unit in "${units[@]}"; do list="$list $side/$unit.sv"; done
  echo "$list"
}

files=""
for unit in "${units[@]}"; do
  files="$files
original/$unit.sv $build/original/$unit.sv
mutated/$unit.sv $build/mutated/$unit.sv"
done

connections=""
for side in original mutated; do
  short=${side:0:1}
  connections="$connections
connect -set bend_pins_$short u_$side.u_table_front.u_bend_ram.u_macro.probe
connect -set cot_pins_$short u_$side.u_table_front.u_cot_ram.u_macro.probe"
  for layer in 0 1 2 3; do
    connections="$connections
connect -set geometry${layer}_pins_$short u_$side.u_geometry$layer.u_ram.u_macro.probe"
  done
done
connections="$connections
connect -set u_mutated.u_table_front.u_bend_ram.u_macro.shared_read u_original.u_table_front.u_bend_ram.u_macro.shared_read
connect -set u_mutated.u_table_front.u_cot_ram.u_macro.shared_read u_original.u_table_front.u_cot_ram.u_macro.shared_read"
for layer in 0 1 2 3; do
  connections="$connections
connect -set u_mutated.u_geometry$layer.u_ram.u_macro.shared_read u_original.u_geometry$layer.u_ram.u_macro.shared_read"
done

cat > "$build/table_path.sby" <<SBY
[options]
mode prove
multiclock on
timeout ${FORMAL_TIMEOUT:-3600}

[engines]
${FORMAL_ENGINE:-abc &get; &scl; &lcorr; &scorr; &put; pdr}

[script]
read_slang --top rb_table_path --single-unit --ignore-timing $(sources original)
hierarchy -top rb_table_path
proc
memory_collect
memory_map
flatten
setundef -zero
rename rb_table_path original
design -stash original
read_slang --top rb_table_path --single-unit --ignore-timing $(sources mutated)
hierarchy -top rb_table_path
proc
memory_collect
memory_map
flatten
setundef -zero
rename rb_table_path mutated
design -stash mutated
design -copy-from original -as original original
design -copy-from mutated -as mutated mutated
read_verilog -formal -sv table_path_miter.sv
chparam -set RESET_STEPS $reset_steps table_path_miter
hierarchy -top table_path_miter
proc
flatten
$connections
setundef -undriven -anyseq
clk2fflogic
formalff -anyinit2ff
setundef -zero -init
opt_clean

[files]
$root/tests/formal/formal_cells.sv
$root/tests/formal/rb_table_path.sv
$root/tests/formal/table_path_miter.sv$files
SBY

# Run the proof
echo "formal: $mutation, proving port equivalence with abc pdr (rst_n held $reset_steps half cycles)"
start=$(date +%s)
( cd "$build" && sby -f table_path.sby > sby.log 2>&1 )
seconds=$(( $(date +%s) - start ))
status=$(cat "$build/table_path/status" 2>/dev/null | awk '{print $1}')
grep -E "summary|Assert failed|DONE" "$build/sby.log" | tail -n 8 | sed 's/^/    /'
case "$status" in
  PASS) verdict=proved ;;
  FAIL) verdict=differs ;;
  *) verdict=undecided ;;
esac
echo "formal: $mutation $verdict in $seconds s (sby status ${status:-none}, log $build/sby.log)"

# Judge the result against the expectation; an undecided proof is always a failure
if [ "$verdict" = "$expect" ]; then
  echo "formal: $mutation PASS"
  exit 0
fi
echo "formal: $mutation FAIL, expected $expect"
exit 1
