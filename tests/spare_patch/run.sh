#!/bin/sh
# Spare patch of the label guard on the compact derivative
set -u
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}
work=${SPARE_PATCH_TEST_DIR:-build/tests/spare_patch}
recipe=compact_eco/registers.txt
if [ -z "${SPARE_PATCH_ARGS:-}" ]; then
    echo "spare patch test: FAIL, SPARE_PATCH_ARGS names no inputs (run make compact-eco-patch-test)"
    echo "0 passed, 1 failed"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# run the script on a recipe; $1 names the case, $2 the recipe
run_patch() {
    # shellcheck disable=SC2086
    $python scripts/spare_patch.py $SPARE_PATCH_ARGS --recipe "$2" \
        --patch "$work/$1.patch" --report "$work/$1.txt" > "$work/$1.log" 2>&1
}

# the recipe as it stands must pass
echo "spare patch test: committed recipe"
if run_patch committed "$recipe" && grep -q "spare_patch: PASS" "$work/committed.log"; then
    echo "spare patch test: passed, $(grep 'spares used' "$work/committed.log" | sed 's/^spare_patch: //')"
    passed=$((passed + 1))
else
    echo "spare patch test: FAIL, the committed recipe failed:"
    tail -n 3 "$work/committed.log"
    failed=$((failed + 1))
fi

# $1 names the case, $2 the recipe, $3 the message that must stop it
expect_failure() {
    echo "spare patch test: $1"
    if run_patch "$1" "$2"; then
        echo "spare patch test: FAIL, $1 passed"
        failed=$((failed + 1))
    elif grep -qF "$3" "$work/$1.log"; then
        echo "spare patch test: passed, $1 failed as it should:"
        grep "FAIL" "$work/$1.log" | sed 's/^/    /'
        passed=$((passed + 1))
    else
        echo "spare patch test: FAIL, $1 stopped for another reason:"
        tail -n 3 "$work/$1.log"
        failed=$((failed + 1))
    fi
}

# a recipe that names a net the netlist lacks
sed 's/A2=net223 /A2=net223_missing /' "$recipe" > "$work/missing_net.txt"
expect_failure missing_net "$work/missing_net.txt" "no net net223_missing in the netlist"

# a second read data gate of the same type, which the islands near the
# register block can't hold
cp "$recipe" "$work/extra_ao22.txt"
# island 41, the only island within 25 um of the register block, holds one AO22
for index in 1 2; do
    echo "cell read_spare_$index AO22 island u_registers.s_axil_rdata[2]\$_SDFFE_PP0P_ 25 A1=_018555_ A2=+read_guard_n B1=_018650_ B2=_018650_ Y=+read_spare_$index" \
        >> "$work/extra_ao22.txt"
done
expect_failure extra_ao22 "$work/extra_ao22.txt" "read_spare_2 finds no free AO22 spare in island within 25 um"

# a guard line that puts the label inverter on a buffer spare, on a spare
# that an avoid line keeps free, and on a cell that the guard lacks
sed 's/^guard _085_ spare_island_17_002 /guard _085_ spare_island_17_005 /' "$recipe" > "$work/guard_function.txt"
expect_failure guard_function "$work/guard_function.txt" \
    "spare spare_island_17_005 (BUFx4_ASAP7_75t_R) is not of the function of guard cell _085_ (INVx1_ASAP7_75t_L)"
sed 's/^guard _085_ spare_island_17_002 /guard _085_ spare_registers_00_000 /' "$recipe" > "$work/guard_avoided.txt"
expect_failure guard_avoided "$work/guard_avoided.txt" "spare_registers_00_000 is no free spare"
sed 's/^guard _085_ /guard _985_ /' "$recipe" > "$work/guard_missing.txt"
expect_failure guard_missing "$work/guard_missing.txt" "the guard has no cell _985_"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
