#!/bin/sh
# Revision B of the compact derivative: top-level testbench runs
set -u
cd "$(dirname "$0")/.."

design_json=${1:-compact_eco/design.json}
build=${BENCH_BUILD:-build/compact_eco/bench}
python=${PYTHON:-python3}

# These entries run the guard after their own checks, so their logs must
# show revision B's cases. Every other entry runs with GUARD at 0.
guard_runs="registers axil_reset"

if [ -z "${BENCH_SIM:-}" ]; then
    echo "bench: BENCH_SIM names no simulator"
    exit 1
fi
if [ -z "${BENCH_DESIGN_FILES:-}" ]; then
    echo "bench: BENCH_DESIGN_FILES is empty"
    exit 1
fi

# read the run list, bench files and first clock period
settings=$($python - "$design_json" <<'EOF'
import json
import sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(design["clocks"][0]["period_ns"])
print(" ".join(bench["files"]))
print(" ".join(bench["inc"]))
for run in bench["plusargs"]:
    print(run)
EOF
) || { echo "bench: $design_json can't be read"; exit 1; }
period=$(echo "$settings" | sed -n 1p)
bench_files=$(echo "$settings" | sed -n 2p)
bench_inc=$(echo "$settings" | sed -n 3p)
runs=$(echo "$settings" | sed -n '4,$p')
if [ -z "$runs" ]; then
    echo "bench: $design_json lists no runs"
    exit 1
fi

# write the file list: design, macro and cell models, then the bench
mkdir -p "$build/logs"
files=$build/files.f
: > "$files"
for file in $BENCH_DESIGN_FILES models/fakeram_256x64.v models/fakeregfile_128x64.v \
            models/fakeregfile_64x64.v models/fakeregfile_32x46.v models/cells/ICGx1_ASAP7_75t_R.v \
            models/cells/INVx1_ASAP7_75t_R.v models/cells/AO22x1_ASAP7_75t_R.v $bench_files; do
    if [ ! -f "$file" ]; then
        echo "bench: $file is missing"
        exit 1
    fi
    echo "$file" >> "$files"
done
for dir in $bench_inc; do
    echo "-I$dir" >> "$files"
done

echo "run list from $design_json:"
echo "$runs" | sed 's/^/  /'
echo "logs in $build/logs"

# run each entry; the simulator keeps its build in the cache between runs
passed=0
failed=0
start=$(date +%s)
while read -r run; do
    name=$(echo "$run" | sed 's/^+test=//; s/ +/,/g')
    test_name=$(echo "$run" | sed 's/^+test=\([^ ]*\).*/\1/')
    log=$build/logs/$name.log
    run_start=$(date +%s)
    # shellcheck disable=SC2086
    $BENCH_SIM --cache "$build/cache" -f "$files" $run "+period_ns=$period" > "$log" 2>&1 < /dev/null
    status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)

    # guard on where revision B's cases ran
    if grep -q '^case revision_b_' "$log"; then guard=on; else guard=off; fi
    expected=off
    case " $guard_runs " in *" $test_name "*) expected=on ;; esac

    verdict=PASS
    reason=""
    if [ $status -ne 0 ]; then
        verdict=FAIL; reason="exit $status"
    elif [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
        verdict=FAIL; reason="last line: $last"
    elif [ "$guard" != "$expected" ]; then
        verdict=FAIL; reason="guard $guard where $expected was expected"
    fi
    if [ $verdict = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    printf '%s  %-24s guard %-3s %4d s  %s\n' "$verdict" "$name" "$guard" "$(( $(date +%s) - run_start ))" "$reason"
    if [ $verdict = FAIL ]; then
        grep -m 3 -A 2 '^ERROR' "$log" | sed 's/^/      /'
    fi
    grep '^FIGURE' "$log" | sed 's/^/      /'
done <<EOF
$runs
EOF

echo "total run time $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
