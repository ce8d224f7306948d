#!/bin/sh
# Spare checks on bad inputs: a plan with a barred cell, a spare list
# without one type and a guard budget that the spares can't keep must
# each fail.
set -u
python=${PYTHON:-python3}
work=${SPARE_TEST_DIR:-build/spares_test}
rm -rf "$work"
mkdir -p "$work"
failed=0

expect_failure() {
    name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        echo "spare test $name: FAIL, the check passed"
        failed=1
    elif grep -q "$EXPECTED" "$work/$name.log"; then
        echo "spare test $name: passed, the check failed as it should"
    else
        echo "spare test $name: FAIL, the check stopped for another reason:"
        tail -n 3 "$work/$name.log"
        failed=1
    fi
}

# a plan with a barred cell
sed 's/NAND2x1_ASAP7_75t_R/NAND2xp5_ASAP7_75t_R/' compact/spares.txt > "$work/barred_plan.txt"
EXPECTED="NAND2xp5_ASAP7_75t_R is on the flow's dont-use list"
expect_failure barred_plan $python scripts/spare_cells.py "$SYNTH_NETLIST" "$work/barred_plan.txt" "$work/barred.v"

# a spare list without the guard's AO21x2
grep -v "AO21x2_ASAP7_75t_L" "$SPARE_LIST" > "$work/missing_type.txt"
EXPECTED="cells need a spare AO21x2_ASAP7_75t_L, the layout has 0"
expect_failure missing_type $python scripts/spare_assignment.py assign "$START_V" "$REVISED_V" "$START_DEF" "$REVISED_DEF" \
    "$work/missing_type.txt" "$LAYOUT_DEF" --report "$work/missing_type.rpt" --work "$work/missing_type"

# A revision B slack smaller than what the spares cost. The case must reach
# the estimate, so a spare of each type that the layout lacks (the
# derivative has no AND5 for revision B's AND5x1, a listed miss of the
# assignment itself) is added at the first guard spare's place.
$python scripts/spare_assignment.py assign "$START_V" "$REVISED_V" "$START_DEF" "$REVISED_DEF" \
    "$SPARE_LIST" "$LAYOUT_DEF" --report "$work/types.rpt" --work "$work/types" > "$work/types.log" 2>&1
cp "$SPARE_LIST" "$work/all_types.txt"
place=$(awk -F '\t' '$5 == "guard" { print $3 "\t" $4; exit }' "$SPARE_LIST")
if [ -z "$place" ]; then
    echo "spare test small_slack: FAIL, $SPARE_LIST has no guard spare"
    failed=1
fi
sed -n 's/^spare_assignment: FAIL \([0-9]*\) cells need a spare \([A-Za-z0-9_]*\)\( on \([a-z_]*\)\)\{0,1\}, the layout has [0-9]*$/\1 \2 \4/p' \
    "$work/types.log" | while read -r count master clock; do
    leaf=-
    [ "$clock" = axil_clk ] && leaf=axil_clk_test_leaf
    for index in $(seq "$count"); do
        printf 'spare_test_%s_%s\t%s\t%s\tguard\t%s\t-\n' "$master" "$index" "$master" "$place" "$leaf" >> "$work/all_types.txt"
    done
done
echo "spare test small_slack: $(( $(wc -l < "$work/all_types.txt") - $(wc -l < "$SPARE_LIST") )) spares added for types the layout lacks"
EXPECTED="guard paths lose more than revision B's slack"
expect_failure small_slack $python scripts/spare_assignment.py assign "$START_V" "$REVISED_V" "$START_DEF" "$REVISED_DEF" \
    "$work/all_types.txt" "$LAYOUT_DEF" --slack 10 --report "$work/small_slack.rpt" --work "$work/small_slack"

exit $failed
