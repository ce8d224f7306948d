#!/bin/sh
# Mutants of the tile pairing rules in tile control
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
source_rtl=$root/rtl/tile_control.sv
work=$root/build/unit/tile_control_mutants

# Each line is a mutant name and one sed command that must change exactly
# one line of the RTL.
mutants=$(cat <<'EOF'
pending_clear_inverted s/else if (found_now || abort_now)/else if (!(found_now || abort_now))/
spill_without_pending s/ && !pending && / \&\& /
spill_without_first_waiting s/ && !first_waiting;/;/
spill_without_fifo_full s/spill_now = fifo_full && /spill_now = /
dist_older_last_start s/dist_older <= (dist_state\[!pick_dist\] == EMPTY) ? pick_dist : !pick_dist;/dist_older <= pick_dist;/
found_slot_zero_first s/assign found_slot = (found_match == 2'b11) ? dist_older : found_match\[1\];/assign found_slot = !found_match[0];/
drop_slot_zero_first s/assign drop_slot  = (drop_match == 2'b11) ? dist_older : drop_match\[1\];/assign drop_slot  = !drop_match[0];/
blocked_never s/^    blocked = 1'b1;$/    blocked = 1'b0;/
abort_keeps_cut s/end else if (abort_now) begin/end else if (1'b0) begin/
probe_blocked_never s/probe_blocked = 1'b1;/probe_blocked = 1'b0;/
spill_without_lookup s/ && !lookup && / \&\& /
spill_without_seed_1_full s/seed_full_0 && seed_full_1 && (dist_state/seed_full_0 \&\& (dist_state/
spill_without_seed_0_full s/fifo_full && seed_full_0 && /fifo_full \&\& /
spill_without_map_0_full s/ && (dist_state\[0\] == FULL) && (dist_state\[1\] == FULL)$/ \&\& (dist_state[1] == FULL)/
spill_without_map_1_full s/(dist_state\[0\] == FULL) && (dist_state\[1\] == FULL)$/(dist_state[0] == FULL)/
spill_from_slot_zero s/dist_state\[dist_older\] <= EMPTY;/dist_state[0] <= EMPTY;/
pending_never_set s/pending <= 1'b1;/pending <= 1'b0;/
blocked_by_finished_only s/if (!(((dist_state\[i\] == FILLING) || (dist_state\[i\] == FULL)) && is_newer(dist_tile\[i\], lookup_tile)))/if (!((dist_state[i] == FULL) \&\& is_newer(dist_tile[i], lookup_tile)))/
EOF
)

# check the inputs
for tool in sed diff grep; do
  if ! command -v "$tool" > /dev/null; then
    echo "tile_control mutants: FAIL, $tool is not installed"
    exit 1
  fi
done
if [ ! -f "$source_rtl" ]; then
  echo "tile_control mutants: FAIL, $source_rtl is missing"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work/control"
copy=$work/tile_control.sv
cp "$source_rtl" "$copy"

# The unchanged copy must pass, or every mutant would count as killed.
echo "tile_control mutants: control run on an unchanged copy"
TILE_CONTROL_RTL=$copy TILE_CONTROL_BUILD=$work/control/obj \
  sh "$here/run.sh" > "$work/control/run.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -20 "$work/control/run.log"
  echo "tile_control mutants: FAIL, the unchanged RTL does not pass (exit $status)"
  exit 1
fi
echo "tile_control mutants: control passed"

killed=0
survived=0
broken=0
total=0
list=$work/list.txt
printf '%s\n' "$mutants" > "$list"
while read -r name expression; do
  [ -n "$name" ] || continue
  total=$((total + 1))
  directory=$work/$name
  mkdir -p "$directory"
  mutant=$directory/tile_control.sv

  # apply the mutation and require exactly one changed line
  if ! sed -e "$expression" "$copy" > "$mutant"; then
    echo "ERROR     $name: sed failed"
    broken=$((broken + 1))
    continue
  fi
  removed=$(diff "$copy" "$mutant" | grep -c '^<')
  added=$(diff "$copy" "$mutant" | grep -c '^>')
  if [ "$removed" -ne 1 ] || [ "$added" -ne 1 ]; then
    echo "ERROR     $name: pattern changed $removed line(s), one expected"
    broken=$((broken + 1))
    continue
  fi
  line=$(diff "$copy" "$mutant" | grep '^>' | sed 's/^> *//')

  # build and run the testbench against the mutant
  TILE_CONTROL_RTL=$mutant TILE_CONTROL_BUILD=$directory/obj \
    sh "$here/run.sh" > "$directory/run.log" 2>&1
  status=$?
  case $status in
    0)
      echo "SURVIVED  $name: $line"
      survived=$((survived + 1))
      ;;
    1)
      failures=$(grep -c '^  FAIL' "$directory/run.log")
      first=$(grep -m 1 '^  FAIL' "$directory/run.log" | sed 's/^  FAIL at [0-9]*: //')
      [ -n "$first" ] || first=$(tail -1 "$directory/run.log")
      echo "KILLED    $name: $failures failed check(s), first: $first"
      killed=$((killed + 1))
      ;;
    *)
      tail -5 "$directory/run.log"
      echo "ERROR     $name: testbench did not build or run (exit $status)"
      broken=$((broken + 1))
      ;;
  esac
done < "$list"

echo "tile_control mutants: $total mutants, $killed killed, $survived survived, $broken in error"
[ "$total" -gt 0 ] && [ $survived -eq 0 ] && [ $broken -eq 0 ]
