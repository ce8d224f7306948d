#!/usr/bin/env bash
# Bad inputs for the measurement harness and its summary

set -u
cd "$(dirname "$0")/../.."

build=build/measure/bad_input
missed=0

expect_failure() {
  local what=$1
  local status=$2
  local log=$3
  local pattern=${4:-FAIL}
  if [ "$status" -ne 0 ] && grep "FAIL" "$log" | grep -q "$pattern"; then
    echo "bad input: $what: failed as it should ($(grep -m 1 'FAIL' "$log" | cut -c1-110))"
  else
    echo "bad input: $what: NOT detected (status $status)"
    missed=$((missed + 1))
  fi
}

# every run times out
rm -rf "$build"
MEASURE_BUILD=$build MEASURE_RUN_SECONDS=0.05 bash tests/measure/run.sh holds mask_cycles > "$build.run.log" 2>&1
expect_failure "run.sh with a 0.05 s time-out" $? "$build.run.log"
if [ ! -x "$build/obj/measure" ]; then
  echo "bad input: FAIL, the harness was not built"
  exit 1
fi
holds=$(grep '^holds ' "$build/data/runs.txt" | cut -d' ' -f3-)

# harness: missing data and a short cycle limit
"$build/obj/measure" +data="$build/data/no_such_run" $holds > "$build/missing.log" 2>&1
expect_failure "harness without its hex files" $? "$build/missing.log"
# shellcheck disable=SC2086
"$build/obj/measure" +data="$build/data/holds" $holds +timeout_cycles=5000 > "$build/timeout.log" 2>&1
expect_failure "harness with a 5,000-cycle limit" $? "$build/timeout.log"

# a good log to spoil
mkdir -p "$build/spoilt"
# shellcheck disable=SC2086
"$build/obj/measure" +data="$build/data/holds" $holds > "$build/logs/holds.log" 2>&1
python3 tests/measure/summarize.py --data "$build/data" --logs "$build/logs" --line holds > "$build/good.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  echo "bad input: FAIL, the unspoilt holds run does not pass"
  cat "$build/good.log"
  exit 1
fi
echo "bad input: unspoilt holds run: $(cut -c1-110 "$build/good.log")"

spoil() {
  rm -rf "$build/spoilt"
  mkdir -p "$build/spoilt/data" "$build/spoilt/logs"
  cp -r "$build/data/holds" "$build/data/runs.txt" "$build/spoilt/data/"
  cp "$build/logs/holds.log" "$build/spoilt/logs/"
}

# summary: no end line, an unparsed line, trapezoids the log did not see
spoil
sed -i '/^MEASURE DONE/d' "$build/spoilt/logs/holds.log"
python3 tests/measure/summarize.py --data "$build/spoilt/data" --logs "$build/spoilt/logs" --line holds > "$build/done.log" 2>&1
expect_failure "log without its end line" $? "$build/done.log"

spoil
sed -i '0,/^MEASURE tile/s/^MEASURE tile \(.*\)/MEASURE tile \1 broken/' "$build/spoilt/logs/holds.log"
python3 tests/measure/summarize.py --data "$build/spoilt/data" --logs "$build/spoilt/logs" --line holds > "$build/parse.log" 2>&1
expect_failure "log with an unparsed field" $? "$build/parse.log"

spoil
python3 - "$build/spoilt/data/holds/traps.hex" <<'EOF'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
out = lines[:2]
for line in lines[2:]:
    value = int(line, 16)
    if not (value >> 63) & 1:
        # widen every trapezoid to column 127 on both rows
        value = (value & ~((127 << 20) | (127 << 6))) | (127 << 20) | (127 << 6)
    out.append(f"{value:017x}")
open(path, "w").write("\n".join(out) + "\n")
EOF
python3 tests/measure/summarize.py --data "$build/spoilt/data" --logs "$build/spoilt/logs" --line holds > "$build/formula.log" 2>&1
expect_failure "trapezoids wider than the measured ones" $? "$build/formula.log"

# a good log of the 20 ns run with the first beat in mask cycles
cycles=mask_cycles_20ns
cycles_args=$(grep "^mask_cycles $cycles " "$build/data/runs.txt" | cut -d' ' -f3-)
# shellcheck disable=SC2086
timeout 300 "$build/obj/measure" +data="$build/data/$cycles" $cycles_args > "$build/logs/$cycles.log" 2>&1
python3 tests/measure/summarize.py --data "$build/data" --logs "$build/logs" --line $cycles > "$build/cycles_good.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  echo "bad input: FAIL, the unspoilt $cycles run does not pass"
  cat "$build/cycles_good.log"
  exit 1
fi
echo "bad input: unspoilt $cycles run: $(cut -c1-110 "$build/cycles_good.log")"

spoil_cycles() {
  rm -rf "$build/spoilt"
  mkdir -p "$build/spoilt/data" "$build/spoilt/logs"
  cp -r "$build/data/$cycles" "$build/spoilt/data/"
  grep "^mask_cycles $cycles " "$build/data/runs.txt" > "$build/spoilt/data/runs.txt"
  cp "$build/logs/$cycles.log" "$build/spoilt/logs/"
}

spoil_cycles
python3 tests/measure/summarize.py --data "$build/spoilt/data" --logs "$build/spoilt/logs" --sweep mask_cycles > "$build/cycles_table.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  echo "bad input: FAIL, the unspoilt $cycles table does not pass"
  cat "$build/cycles_table.log"
  exit 1
fi
echo "bad input: unspoilt $cycles table: $(grep 'every period' "$build/cycles_table.log")"

# summary: a tile aborted at 4 mask cycles, a tile opened before its map at 5
sed -i '0,/gap=4 unit=mask/s/^\(MEASURE trial .*gap=4 unit=mask.*\)abort=0$/\1abort=1/' "$build/spoilt/logs/$cycles.log"
python3 tests/measure/summarize.py --data "$build/spoilt/data" --logs "$build/spoilt/logs" --sweep mask_cycles > "$build/cycles_abort.log" 2>&1
expect_failure "$cycles log with a tile aborted at 4 mask cycles" $? "$build/cycles_abort.log" "mask cycles or more"

spoil_cycles
sed -i '0,/gap=5 unit=mask/s/^\(MEASURE trial .*gap=5 unit=mask.*\) open_ns=[0-9.]* /\1 open_ns=0.000 /' "$build/spoilt/logs/$cycles.log"
python3 tests/measure/summarize.py --data "$build/spoilt/data" --logs "$build/spoilt/logs" --line $cycles > "$build/cycles_early.log" 2>&1
expect_failure "$cycles log with a tile opened early at 5 mask cycles" $? "$build/cycles_early.log" "mask cycles or more"

if [ $missed -ne 0 ]; then
  echo "bad input: FAIL, $missed bad input(s) not detected"
  exit 1
fi
echo "bad input: PASS, every bad input failed"
