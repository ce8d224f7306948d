#!/usr/bin/env bash
# Hold check on a bad input

set -u
cd "$(dirname "$0")/../.."
work=${MEMORY_HOLD_BAD_BUILD:-build/memory_hold_bad}
mkdir -p "$work/rtl"

# Skip a distance map read whose word the macro output already holds. The
# change is right with the project's models, so the bench must still pass in
# the reference pass, and wrong with the kit's model.
echo "memory_hold test: patching distance_buffer to skip repeated reads"
if ! patch -s -o - rtl/distance_buffer.sv tests/memory_hold/repeated_read_skip.patch > "$work/rtl/distance_buffer.sv"; then
  echo "memory_hold test: FAIL, the patch does not apply"
  exit 1
fi
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' |
      sed "s#rtl/distance_buffer.sv#$work/rtl/distance_buffer.sv#")
case $rtl in
  *"$work/rtl/distance_buffer.sv"*) ;;
  *) echo "memory_hold test: FAIL, rtl/distance_buffer.sv is not in the design's file list"; exit 1 ;;
esac

# run the whole check on the changed design, which must fail
echo "memory_hold test: running the check on $work, which must fail"
MEMORY_HOLD_BUILD=$work MEMORY_HOLD_RTL="$rtl" bash tests/memory_hold/run.sh > "$work/check.log" 2>&1
status=$?
grep -E '^memory_hold: (\+test=|[0-9]+ failure|pass)|^\[[a-z]+\] [0-9]+ passed' "$work/check.log" | sed 's/^/  /'
grep -m 4 '^memory_hold: FAIL' "$work/check.log" | sed 's/^/  /'
if [ $status -eq 0 ]; then
  echo "memory_hold test: FAIL, the check passed the changed design"
  exit 1
fi
if grep -q '^memory_hold: FAIL, reference pass' "$work/check.log" ||
   ! grep -q '^\[reference\] [0-9]* passed, 0 failed' "$work/check.log"; then
  echo "memory_hold test: FAIL, the changed design fails with the project's models too, so it is no hold test"
  exit 1
fi
if ! grep -q '^memory_hold: FAIL, invert pass' "$work/check.log"; then
  echo "memory_hold test: FAIL, the check failed for another reason"
  exit 1
fi
echo "memory_hold test: pass, the use of held words was caught"
