#!/bin/sh
# Equivalence check on a bad netlist: a copy of the placed netlist with one
# AND gate turned into an OR must be reported as different.
set -u
cd "$(dirname "$0")/../.."
work=${TEST_DIR:-build/tests/equivalence}

mkdir -p "$(dirname "$work")"
echo "equivalence test: writing the job in $work"
if ! make --no-print-directory equivalence-job EQUIV_DIR="$work" > "$work.log" 2>&1; then
    tail -20 "$work.log"
    echo "equivalence test: FAIL, the job could not be written"
    exit 1
fi

# turn one two-input AND of a register's next-state logic into an OR
netlist=$work/in/placed.v
gate=$(${PYTHON:-python3} tests/equivalence/pick_gate.py "$netlist")
line=$(gate="$gate" awk '$2 == ENVIRON["gate"] && $1 ~ /^AND2x2_/ { print NR; exit }' "$netlist")
if [ -z "$gate" ] || [ -z "$line" ]; then
    echo "equivalence test: FAIL, no AND2x2 gate to change in $netlist"
    exit 1
fi
sed -i "${line}s/AND2x2_/OR2x2_/" "$netlist"
echo "equivalence test: gate $gate changed from AND2x2 to OR2x2"

echo "equivalence test: running the same job, which must report a difference"
if make --no-print-directory equivalence-check EQUIV_DIR="$work" >> "$work.log" 2>&1; then
    echo "equivalence test: FAIL, the netlist with $gate changed was proved equal"
    echo "0 passed, 1 failed"
    exit 1
fi
sed 's/^/    /' "$work/verdict.txt"
if grep -q '^outcome different$' "$work/verdict.txt" && grep -q '^differences [1-9]' "$work/verdict.txt"; then
    echo "equivalence test: PASS, the check failed and named a difference"
    echo "1 passed, 0 failed"
    exit 0
fi
echo "equivalence test: FAIL, the check ended without a difference"
echo "0 passed, 1 failed"
exit 1
