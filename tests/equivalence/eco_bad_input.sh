#!/bin/sh
# Revision B equivalence on bad netlists. A copy of the final netlist with
# the gate before the read data's bit 2 changed must be reported as
# different. A copy with one label comparison of the guard inverted must
# not pass: its difference shows only many cycles after a write to CONTROL,
# and the check may end undecided on it, which fails as well.
set -u
cd "$(dirname "$0")/../.."
work=${TEST_DIR:-build/tests/equivalence_eco}
passed=0
failed=0

mkdir -p "$(dirname "$work")"
echo "revision B equivalence test: writing the job in $work"
if ! make --no-print-directory equivalence-eco-job ECO_EQUIV_DIR="$work" > "$work.log" 2>&1; then
    tail -20 "$work.log"
    echo "revision B equivalence test: FAIL, the job could not be written"
    echo "0 passed, 1 failed"
    exit 1
fi
cp "$work/in/final.v" "$work/final.v.good"

# Run the job on a netlist with one gate swapped. $1 names the case, $2
# the line, $3 the old and $4 the new cell, $5 the outcomes that count as
# caught.
run_case() {
    cp "$work/final.v.good" "$work/in/final.v"
    sed -i "$2s/$3/$4/" "$work/in/final.v"
    echo "revision B equivalence test: $1, line $2 changed from $3 to $4"
    make --no-print-directory equivalence-check EQUIV_DIR="$work" >> "$work.log" 2>&1
    status=$?
    sed 's/^/    /' "$work/verdict.txt"
    outcome=$(sed -n 's/^outcome //p' "$work/verdict.txt")
    if [ $status -ne 0 ] && echo " $5 " | grep -q " $outcome "; then
        echo "revision B equivalence test: PASS, $1 ended $outcome"
        passed=$((passed + 1))
    else
        echo "revision B equivalence test: FAIL, $1 ended $outcome with exit $status"
        failed=$((failed + 1))
    fi
}

# the read data's bit 2
set -- $(${PYTHON:-python3} tests/equivalence/eco_pick_gate.py "$work/final.v.good" 'u_registers.s_axil_rdata[2]')
if [ $# -eq 4 ]; then
    run_case "read data gate $2" "$1" "$3" "$4" "different"
else
    echo "revision B equivalence test: FAIL, no gate to change before the read data"
    failed=$((failed + 1))
fi

# the guard's first label comparison
line=$(awk '$1 ~ /^XNOR2x[0-9p]+_ASAP7/ && $2 ~ /^eco_label_guard_/ { print NR; exit }' "$work/final.v.good")
if [ -n "$line" ]; then
    master=$(sed -n "${line}p" "$work/final.v.good" | awk '{ print $1 }')
    run_case "guard comparison" "$line" "$master" "X${master#XN}" "different undecided"
else
    echo "revision B equivalence test: FAIL, no XNOR2 of the guard in the netlist"
    failed=$((failed + 1))
fi

cp "$work/final.v.good" "$work/in/final.v"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
