#!/bin/sh
# Compact revision B equivalence on bad netlists
#
# Each case swaps two input pins of one gate in a copy of the job's
# netlist. The gate before the read data's bit 2 must give a difference.
# The gate before the tile's guard register must not pass: its effect
# shows only after a tile start, so the check may also end undecided,
# which fails as well.
set -u
cd "$(dirname "$0")/../.."
test_dir=${TEST_DIR:-build/equivalence_compact_eco_test}
work=$test_dir/job
log=$test_dir/test.log
python=${PYTHON:-python3}
passed=0
failed=0

mkdir -p "$test_dir"
: > "$log"
echo "compact revision B equivalence test: writing the job in $work"
if ! make --no-print-directory equivalence-compact-eco-job COMPACT_ECO_EQUIV_DIR="$work" >> "$log" 2>&1; then
    tail -20 "$log"
    echo "compact revision B equivalence test: FAIL, the job could not be written"
    echo "0 passed, 1 failed"
    exit 1
fi
cp "$work/in/netlist.v" "$test_dir/netlist.v.good"

# Swap two pins of the nearest gate before a register and run the job.
# $1 names the case, $2 the register, $3 the outcomes that count as caught.
run_case() {
    if ! picked=$($python tests/equivalence/compact_eco_pick_gate.py "$test_dir/netlist.v.good" "$2" "$work/in/netlist.v"); then
        echo "compact revision B equivalence test: FAIL, $1 has no gate to change"
        failed=$((failed + 1))
        return
    fi
    set -- "$1" "$2" "$3" $picked
    echo "compact revision B equivalence test: $1, gate $4 ($5) with pins $6 and $8 swapped"
    rm -f "$work/verdict.txt"
    make --no-print-directory equivalence-check EQUIV_DIR="$work" >> "$log" 2>&1
    status=$?
    sed 's/^/    /' "$work/verdict.txt" 2>/dev/null
    outcome=$(sed -n 's/^outcome //p' "$work/verdict.txt" 2>/dev/null)
    if [ $status -ne 0 ] && echo " $3 " | grep -q " $outcome "; then
        echo "compact revision B equivalence test: PASS, $1 ended $outcome"
        passed=$((passed + 1))
    else
        echo "compact revision B equivalence test: FAIL, $1 ended ${outcome:-without a verdict} with exit $status"
        failed=$((failed + 1))
    fi
}

run_case "read data bit 2" 'u_registers.s_axil_rdata[2]' "different"
run_case "tile guard" 'u_status.tile_guard' "different undecided"

cp "$test_dir/netlist.v.good" "$work/in/netlist.v"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
