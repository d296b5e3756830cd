#!/usr/bin/env bash
# Port equivalence of a table cut against one mutation

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
mutation=${1:?usage: [CUT=table_path|table_port|table_back] [INIT=shared|zero] run.sh MUTATION|none [proved|differs|unpaired]}
expect=${2:-proved}
cut=${CUT:-table_path}
reset_steps=${RESET_STEPS:-16}
init=${INIT:-shared}

# Choose the units and the miter of the cut.
# table_back checks one RTL against itself with a request that differs during reset, so its patch, if any,
# goes into both copies.
case "$cut" in
  table_path)
    units=(rb_reset_sync rb_clock_gate rb_axi_slave rb_table_bridge rb_table_front rb_sram_256x16 rb_sram_256x64
           rb_lane rb_scale rb_geometry)
    build=${FORMAL_BUILD:-$root/build/formal}/$mutation
    top=rb_table_path ; miter=table_path_miter ; srams=yes ; resets=yes ; patch_sides=mutated ;;
  table_port)
    units=(rb_reset_sync rb_clock_gate rb_axi_slave rb_table_bridge)
    build=${FORMAL_BUILD:-$root/build/formal}/table_port_$mutation
    top=rb_table_port ; miter=table_port_miter ; srams=no ; resets=yes ; patch_sides=mutated ;;
  table_back)
    units=(rb_clock_gate rb_table_front rb_sram_256x16 rb_sram_256x64 rb_geometry)
    build=${FORMAL_BUILD:-$root/build/formal}/table_back_$mutation
    top=rb_table_back ; miter=table_back_miter ; srams=yes ; resets=no ; patch_sides="original mutated" ;;
  *)
    echo "formal: FAIL, no cut $cut"
    exit 1 ;;
esac

case "$init" in
  shared|zero) ;;
  *)
    echo "formal: FAIL, no power-up model $init"
    exit 1 ;;
esac

patch_file=$root/tests/formal/mutants/$mutation.patch
if [ "$mutation" = none ] && [ "$cut" != table_back ]; then
  echo "formal: FAIL, cut $cut compares against a mutation"
  exit 1
fi
if [ "$mutation" != none ] && [ ! -f "$patch_file" ]; then
  echo "formal: FAIL, no mutation $patch_file"
  exit 1
fi

# Apply the mutation to a copy of the RTL
echo "formal: $cut $mutation, copying the RTL to $build"
rm -rf "$build"
mkdir -p "$build/original" "$build/mutated" "$build/rtl"
for unit in "${units[@]}"; do
  cp "$root/rtl/$unit.sv" "$build/original/"
  cp "$root/rtl/$unit.sv" "$build/mutated/"
  cp "$root/rtl/$unit.sv" "$build/rtl/"
done
if [ "$mutation" != none ]; then
  for side in $patch_sides; do
    if ! patch -s -f -d "$build/$side" -p2 < "$patch_file"; then
      echo "formal: FAIL, $mutation.patch does not apply to the $cut units"
      exit 1
    fi
  done
  if cmp -s <(cat "$build"/rtl/*.sv) <(cat "$build"/mutated/*.sv); then
    echo "formal: FAIL, $mutation.patch changed nothing"
    exit 1
  fi
fi

# Write the proof task
sources() {
  local side=$1
  local list="formal_cells.sv $top.sv"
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
if [ "$srams" = yes ]; then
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
fi

# Choose the power-up values.
# shared: every register starts at one free value that both copies share, except the registers in the free
# list, which start at values of their own in each copy.
# zero: every register starts at zero, except the free registers of the mutated copy. clk2fflogic holds each
# register in a sampling flop behind a multiplexer, so the flops are found in the cone.
free_file=${FREE_LIST:-$root/tests/formal/mutants/$mutation.free}
[ "$cut" = table_back ] && free_file=/dev/null
free_copy=""
[ -s "$free_file" ] && free_copy="free.txt $free_file"

init_select="*"
if [ "$init" = zero ] && [ -s "$free_file" ]; then
  count=0
  while read -r register; do
    [ -n "$register" ] || continue
    init_select="$init_select w:u_mutated.$register %ci4 t:\$ff %i %co1"
    count=$((count + 1))
    [ "$count" -gt 1 ] && init_select="$init_select %u"
  done < "$free_file"
  [ "$count" -gt 0 ] && init_select="$init_select %d"
fi

if [ "$init" = shared ]; then
  power_up="tcl power_up.tcl ${free_copy:+free.txt}
setundef -zero -init"
else
  power_up="setundef -zero -init $init_select"
fi

parameters=""
if [ "$resets" = yes ]; then
  parameters="chparam -set RESET_STEPS $reset_steps ${SETTLE_STEPS:+-set SETTLE_STEPS $SETTLE_STEPS }"
  parameters="$parameters${SYNC_RESET_STEP:+-set SYNC_RESET_STEP $SYNC_RESET_STEP }$miter"
elif [ -n "${WINDOW_STEPS:-}" ]; then
  parameters="chparam -set WINDOW_STEPS $WINDOW_STEPS $miter"
fi

cat > "$build/$cut.sby" <<SBY
[options]
mode prove
multiclock on
timeout ${FORMAL_TIMEOUT:-3600}

[engines]
${FORMAL_ENGINE:-abc &get; &scl; &lcorr; &scorr; &put; pdr}

[script]
read_slang --top $top --single-unit --ignore-timing $(sources original)
hierarchy -top $top
proc
memory_collect
memory_map
flatten
setundef -zero
rename $top original
design -stash original
read_slang --top $top --single-unit --ignore-timing $(sources mutated)
hierarchy -top $top
proc
memory_collect
memory_map
flatten
setundef -zero
rename $top mutated
design -stash mutated
design -copy-from original -as original original
design -copy-from mutated -as mutated mutated
read_verilog -formal -sv $miter.sv
$parameters
hierarchy -top $miter
proc
flatten
$connections
setundef -undriven -anyseq
clk2fflogic
formalff -anyinit2ff
$power_up
opt_clean

[files]
$root/tests/formal/formal_cells.sv
$root/tests/formal/$top.sv
$root/tests/formal/$miter.sv
$root/tests/formal/power_up.tcl
$free_copy$files
SBY

# Run the proof
if [ "$resets" = yes ]; then
  echo "formal: $cut $mutation, proving port equivalence with abc pdr, $init power-up (rst_n held $reset_steps half cycles)"
elif [ -n "${WINDOW_STEPS:-}" ]; then
  echo "formal: $cut $mutation, proving port equivalence with abc pdr, $init power-up (request free for $WINDOW_STEPS steps)"
else
  echo "formal: $cut $mutation, proving port equivalence with abc pdr, $init power-up"
fi
start=$(date +%s)
( cd "$build" && sby -f "$cut.sby" > sby.log 2>&1 )
seconds=$(( $(date +%s) - start ))
status=$(cat "$build/$cut/status" 2>/dev/null | awk '{print $1}')
grep -h "power-up:" "$build/$cut/model/design.log" 2>/dev/null | sed 's/^/    /'
grep -E "summary|Assert failed|DONE" "$build/sby.log" | tail -n 8 | sed 's/^/    /'
case "$status" in
  PASS) verdict=proved ;;
  FAIL) verdict=differs ;;
  *) verdict=undecided ;;
esac
if grep -q "power-up: FAIL" "$build/$cut/model/design.log" 2>/dev/null; then
  verdict=unpaired
fi
echo "formal: $cut $mutation $verdict in $seconds s (sby status ${status:-none}, log $build/sby.log)"

# Judge the result against the expectation; an undecided proof is always a failure
if [ "$verdict" = "$expect" ]; then
  echo "formal: $cut $mutation PASS"
  exit 0
fi
echo "formal: $cut $mutation FAIL, expected $expect"
exit 1
