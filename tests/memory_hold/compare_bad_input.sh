#!/usr/bin/env bash
# The hold check's comparison with the reference pass, on bad inputs
#
# The bad-input test of the whole check (bad_input.sh) fails through the
# bench's own checks, so it does not show that the comparison of output
# signatures and access counts fails on its own. This test writes the three
# passes' logs itself, every entry a bench pass with the checker's complete
# report, and lets run.sh judge them without running the bench: identical
# logs must pass, and each changed log must fail on its entry alone.

set -u
cd "$(dirname "$0")/../.."
work=${MEMORY_HOLD_COMPARE_BUILD:-build/memory_hold_compare}
table=tests/memory_hold/access_shares.txt

mapfile -t entries < <(bash tb/run_bench.sh --list)
if [ ${#entries[@]} -lt 2 ]; then
  echo "memory_hold compare test: FAIL, the bench lists fewer than two entries"
  exit 1
fi
mapfile -t rows < <(grep '^stonewall_epe_tb\.' "$table")
if [ ${#rows[@]} -ne 20 ]; then
  echo "memory_hold compare test: FAIL, $table holds ${#rows[@]} port rows, not 20"
  exit 1
fi

# Three passes of identical logs, each entry a bench pass with the report
write_logs() {
  rm -rf "${work:?}"
  local pass entry base log
  for pass in reference invert scramble; do
    mkdir -p "$work/$pass/logs"
    echo 0 > "$work/$pass.status"
    for entry in "${entries[@]}"; do
      base=$(echo "$entry" | sed 's/^+//; s/ +/,/g').log
      log=$work/$pass/logs/$base
      {
        echo "bench: $entry"
        echo "- memory_hold pattern $pass, 16 instances, 20 ports"
        echo "- memory_hold access instance port clock cycles enabled reads writes share % replaced"
        printf -- '- memory_hold access %s\n' "${rows[@]}"
        echo "- memory_hold outputs signature 0123456789abcdef over 5000 samples"
        echo "BENCH PASS"
      } > "$log"
    done
  done
}

judge() {
  MEMORY_HOLD_JUDGE_ONLY=1 MEMORY_HOLD_BUILD=$work bash tests/memory_hold/run.sh > "$work.log" 2>&1
}

failed=0
entry=${entries[1]}
base=$(echo "$entry" | sed 's/^+//; s/ +/,/g').log

# expect_one_failure CASE PASS TEXT: the judge fails with exactly one
# failure, on the given pass and entry, with the given reason
expect_one_failure() {
  if judge; then
    echo "memory_hold compare test: FAIL, $1 passed"
    failed=1
    return
  fi
  if ! grep -q "^memory_hold: FAIL, $2 pass: $entry $3" "$work.log" ||
     ! grep -q '^memory_hold: 1 failure(s)$' "$work.log"; then
    echo "memory_hold compare test: FAIL, $1 failed for another reason:"
    grep '^memory_hold: ' "$work.log" | grep -v '^memory_hold: +' | head -n 5 | sed 's/^/  /'
    failed=1
    return
  fi
  echo "memory_hold compare test: pass, $1 was caught"
}

echo "memory_hold compare test: identical logs of ${#entries[@]} entries, which must pass"
write_logs
if judge; then
  echo "memory_hold compare test: pass, identical logs passed"
else
  echo "memory_hold compare test: FAIL, identical logs failed:"
  grep '^memory_hold: FAIL' "$work.log" | head -n 5 | sed 's/^/  /'
  failed=1
fi

echo "memory_hold compare test: invert pass of $entry with another output signature, which must fail"
write_logs
sed -i 's/signature 0123456789abcdef/signature 0123456789abcdee/' "$work/invert/logs/$base"
expect_one_failure "the changed signature" invert "moved from the reference"

echo "memory_hold compare test: scramble pass of $entry with one more enabled edge at one port, which must fail"
write_logs
awk '/^- memory_hold access stonewall/ && !done { $8 = $8 + 1; done = 1 } { print }' \
  "$work/scramble/logs/$base" > "$work/changed.log" && mv "$work/changed.log" "$work/scramble/logs/$base"
expect_one_failure "the changed access count" scramble "moved from the reference"

echo "memory_hold compare test: invert pass of $entry without the signature line, which must fail"
write_logs
sed -i '/outputs signature/d' "$work/invert/logs/$base"
expect_one_failure "the missing signature" invert "has no complete checker report"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "memory_hold compare test: pass"
