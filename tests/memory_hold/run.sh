#!/usr/bin/env bash
# Macro read-data hold check over every bench entry

set -u
cd "$(dirname "$0")/../.."

out=${MEMORY_HOLD_BUILD:-build/memory_hold}
default_rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "memory_hold: FAIL, design.json has no file list"
  exit 1
}
rtl=${MEMORY_HOLD_RTL:-$default_rtl}
checker="tests/memory_hold/memory_hold.sv tests/memory_hold/memory_hold_binds.sv"
time_limit=${MEMORY_HOLD_TIMEOUT:-10800}
passes="reference:0 invert:1 scramble:2"

for file in $rtl $checker tb/run_bench.sh; do
  if [ ! -f "$file" ]; then
    echo "memory_hold: FAIL, $file is missing"
    exit 1
  fi
done
# MEMORY_HOLD_JUDGE_ONLY=1 runs nothing and judges the logs and status files
# already in the build folder (the comparison's own test,
# compare_bad_input.sh), so it needs no simulator.
judge_only=${MEMORY_HOLD_JUDGE_ONLY:-0}
tools="verilator python3 bc timeout"
if [ "$judge_only" = 1 ]; then
  tools="python3"
fi
for tool in $tools; do
  if ! command -v "$tool" > /dev/null; then
    echo "memory_hold: FAIL, $tool is not installed"
    exit 1
  fi
done

mapfile -t entries < <(bash tb/run_bench.sh --list)
if [ ${#entries[@]} -eq 0 ]; then
  echo "memory_hold: FAIL, the bench lists no entries"
  exit 1
fi

# Build and run the three passes side by side, one core each. The
# reference pass replaces no word and gives the behaviour to compare with.
if [ "$judge_only" = 1 ]; then
  echo "memory_hold: judging the logs in $out without running the bench"
  if [ ! -d "$out" ]; then
    echo "memory_hold: FAIL, $out does not exist"
    exit 1
  fi
else
  echo "memory_hold: ${#entries[@]} bench entries, passes reference, invert and scramble, into $out"
  mkdir -p "$out"
  start=$(date +%s)
  for pass in $passes; do
    name=${pass%%:*}
    pattern=${pass##*:}
    rm -rf "${out:?}/$name/logs" "$out/$name.status"
    (
      BENCH_BUILD="$out/$name" BENCH_JOBS=1 \
      BENCH_DESIGN_FILES="+define+MEMORY_HOLD_PATTERN=$pattern $rtl $checker" \
        timeout "$time_limit" bash tb/run_bench.sh 2>&1 |
        sed -u -e '/^run list:$/d' -e '/^  +/d' -e "s/^/[$name] /"
      echo "${PIPESTATUS[0]}" > "$out/$name.status"
    ) &
  done
  wait
  echo "memory_hold: passes finished in $(( $(date +%s) - start )) s"
fi

failures=0
fail() {
  echo "memory_hold: FAIL, $1"
  failures=$((failures + 1))
}

for pass in $passes; do
  name=${pass%%:*}
  status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
  case $status in
    0) ;;
    124) fail "$name pass timed out after $time_limit s" ;;
    *) fail "$name pass: the bench failed (status $status)" ;;
  esac
done

summary() {
  grep '^- memory_hold access stonewall' "$1" | awk '{ print $4, $5, $6, $7, $8, $9, $10 }'
  grep '^- memory_hold outputs signature' "$1"
}

# Judge every entry of every pass. A passing entry must carry the checker's
# whole report, because a bench failure aborts before the report is printed.
# The replacing passes must keep the reference's access counts and output
# signature.
for entry in "${entries[@]}"; do
  base=$(echo "$entry" | sed 's/^+//; s/ +/,/g').log
  line=$(printf '%-28s' "$entry")
  for pass in $passes; do
    name=${pass%%:*}
    log=$out/$name/logs/$base
    if [ ! -f "$log" ]; then
      fail "$name pass: no log for $entry"
      line="$line  $name: no log"
      continue
    fi
    verdict=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
      fail "$name pass: $entry failed the bench: $(grep -m 1 '^ERROR' "$log" || echo "$verdict")"
      line="$line  $name: fail"
      continue
    fi
    if ! grep -q "^- memory_hold pattern [a-z]*, 16 instances, 20 ports$" "$log" ||
       [ "$(grep -cE '^- memory_hold access stonewall.* [0-9]+\.[0-9]{2} +([0-9]+|-)$' "$log")" != 20 ] ||
       ! grep -q '^- memory_hold outputs signature' "$log"; then
      fail "$name pass: $entry has no complete checker report (16 instances, 20 ports, signature)"
      line="$line  $name: no report"
      continue
    fi
    if [ "$name" = reference ]; then
      line="$line  $name: pass"
      continue
    fi
    windows=$(grep '^- memory_hold access stonewall' "$log" | awk '$12 ~ /^[0-9]+$/ { n += $12 } END { print n + 0 }')
    reference=$out/reference/logs/$base
    if [ ! -f "$reference" ] || ! diff <(summary "$reference") <(summary "$log") > "$out/$name.$base.diff"; then
      fail "$name pass: $entry moved from the reference (see $out/$name.$base.diff)"
      grep '^[<>]' "$out/$name.$base.diff" 2>/dev/null | head -n 6 | sed 's/^/      /'
      line="$line  $name: moved"
      continue
    fi
    line="$line  $name: pass, $windows hold windows"
  done
  echo "memory_hold: $line"
done

# Keep the workload's table when the frozen design was checked. It comes
# from the invert pass, whose counts equal the reference's.
workload=$out/invert/logs/test=workload.log
if [ "$judge_only" != 1 ] && [ "$rtl" = "$default_rtl" ] && [ $failures -eq 0 ] && [ -f "$workload" ]; then
  {
    echo "# Generated by tests/memory_hold/run.sh from the invert pass of +test=workload; do not edit."
    echo "# Counts run from time 0 to the end of the run, reset and drain included."
    grep '^- memory_hold access' "$workload" | sed 's/^- memory_hold access //'
  } > tests/memory_hold/access_shares.txt
  echo "memory_hold: workload access shares written to tests/memory_hold/access_shares.txt"
fi
if [ -f "$workload" ]; then
  grep '^- memory_hold access' "$workload" | sed 's/^- memory_hold access /  /'
fi

if [ $failures -ne 0 ]; then
  echo "memory_hold: $failures failure(s)"
  exit 1
fi
echo "memory_hold: pass, no use of a read word after a disabled edge was seen in ${#entries[@]} entries"
