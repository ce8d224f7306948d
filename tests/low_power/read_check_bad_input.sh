#!/bin/sh
# Read-data check of the low-power variant on a bad input
#
# A copy of the variant's distance buffer no longer enables its banks for
# the EPE unit's reads, so the EPE unit takes words that no enabled read
# loaded. The locked bench must fail, and the read-data check must say so.

set -u
cd "$(dirname "$0")/../.."

src=build/low_power/src
bad=${TEST_DIR:-build/low_power/read_check_bad}
if [ ! -d "$src/rtl" ]; then
    echo "read check bad input: $src is missing, run make low-power-src first"
    exit 1
fi

echo "read check bad input: copying the variant's sources into $bad"
rm -rf "$bad"
mkdir -p "$bad/src"
cp -r "$src/rtl" "$bad/src/"
sed -i 's/macro_enable\[s\]\[b\] <= use_dt\[s\]\[b\] | use_epe\[s\]\[b\];/macro_enable[s][b] <= use_dt[s][b];/' "$bad/src/rtl/distance_buffer.sv"
if cmp -s "$src/rtl/distance_buffer.sv" "$bad/src/rtl/distance_buffer.sv"; then
    echo "read check bad input: the edit did not apply"
    exit 1
fi

files=$(python3 -c 'import json; print(" ".join(json.load(open("low_power/design.json"))["files"]))' | sed "s|build/low_power/src|$bad/src|g")
echo "read check bad input: building and running the bench"
BENCH_BUILD="$bad/bench" BENCH_DESIGN_FILES="$files models/cells/ICGx8DC_ASAP7_75t_R.v" \
    bash tb/run_bench.sh > "$bad/bench.log" 2>&1
status=$?
tail -n 3 "$bad/bench.log"
messages=$(grep -l "read data used" "$bad"/bench/logs/*.log 2>/dev/null | wc -l)
if [ $status -ne 0 ] && [ "$messages" -gt 0 ]; then
    grep -h -m 1 "read data used" "$bad"/bench/logs/*.log | head -n 3
    echo "read check bad input: the bench failed and the check fired in $messages runs, as it must"
    exit 0
fi
echo "read check bad input: bench exit $status, check fired in $messages runs; the bad input was not caught"
exit 1
