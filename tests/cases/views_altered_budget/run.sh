#!/bin/bash
# View budget check on a views SDC with one budget altered
set -o pipefail

views=${VIEWS_BUILD:-build/views}
out=$views/work/budgets_altered
source_sdc=$views/salina_rb6_slow.func.sdc
altered=$out/salina_rb6_slow.func.sdc
mkdir -p "$out"
[ -s "$source_sdc" ] || { echo "FAIL $source_sdc does not exist"; exit 1; }

# Copy the views SDC with the setup budget of the request and answer inputs raised by 2 ps
awk '
    !done && /^set_input_delay .* -max 3\.6 \[get_ports \{req_ready / { sub(/ -max 3\.6 /, " -max 3.602 "); done = 1 }
    { print }
    END { exit !done }
' "$source_sdc" > "$altered" || { echo "FAIL no request input budget of 3.6 ns in $source_sdc"; exit 1; }
echo "altered $altered:"
diff "$source_sdc" "$altered"

# Expect the check to fail on the budget and on nothing else
scripts/view_budgets --views "$views" --sdc "$out" --out "$out" --modes func --corners slow | tee "$out/run.log"
if [ $? -eq 0 ]; then
    echo "FAIL the view budget check passed a views SDC with an altered budget"
    exit 1
fi
if ! grep -q 'ports differ by more than' "$out/run.log" || grep -q 'cannot\|missing\|stopped\|no port' "$out/run.log"; then
    echo "FAIL the view budget check failed for another reason than the altered budget, see $out/run.log"
    exit 1
fi
echo "PASS the view budget check rejected the altered budget: $(grep 'ports differ by more than' "$out/run.log")"
