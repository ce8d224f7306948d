#!/bin/sh
# Pin table check on a bad input: a stale copy of the committed table must
# be reported as not current.
set -e
table=${PIN_TABLE:-compact/pin_table.txt}
work=${TEST_DIR:-build/tests/pin_table}
python=${PYTHON:-python3}
mkdir -p "$work"

echo "pin table test: checking the committed table"
$python scripts/pin_table.py --check "$table"

echo "pin table test: moving the last pin of the west edge to place 1 in a copy"
awk '!/^#/ && $1 == "west" { rows[++count] = $0; next } { print }
     END {
         if (count < 2) exit 1
         print rows[count]
         for (i = 1; i < count; i++) print rows[i]
     }' "$table" > "$work/stale.txt" || { echo "pin table test: no west edge pins in $table"; exit 1; }

echo "pin table test: checking the stale copy, which must fail"
if $python scripts/pin_table.py --check "$work/stale.txt" > "$work/stale.log" 2>&1; then
    echo "pin table test: FAIL, the check passed a stale table"
    exit 1
fi
if ! grep -q "is not current" "$work/stale.log"; then
    echo "pin table test: FAIL, the check failed for another reason"
    tail -5 "$work/stale.log"
    exit 1
fi
tail -1 "$work/stale.log"
echo "pin table test: pass, the stale table was caught"
