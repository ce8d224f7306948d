#!/bin/sh
# Floorplan check on a bad input: a copy of the placed DEF with one macro
# turned by 90 degrees must fail.
set -e
placed=${PLACED_DEF:-build/flow/stonewall_epe_placed.def}
netlist=${SYNTH_NETLIST:-build/synth/stonewall_epe.v}
work=${TEST_DIR:-build/tests/floorplan}
mkdir -p "$work"

if [ ! -f "$placed" ] || [ ! -f "$netlist" ]; then
    echo "floorplan test: $placed or $netlist is missing, run make place first"
    exit 1
fi

echo "floorplan test: turning one macro to R90"
awk '!done && /fakeram_256x64/ && / \+ (FIXED|PLACED|FIRM) / {
         sub(/ (N|S|FN|FS) ;/, " W ;"); done = 1
     } { print }' "$placed" > "$work/rotated.def"
if cmp -s "$placed" "$work/rotated.def"; then
    echo "floorplan test: no macro line found to turn"
    exit 1
fi

echo "floorplan test: running the check, which must fail"
if PLACED_DEF="$work/rotated.def" SYNTH_NETLIST="$netlist" ${OPENROAD:-openroad} -exit -no_init \
       scripts/check_floorplan.tcl > "$work/rotated.log" 2>&1; then
    echo "floorplan test: FAIL, the check passed a macro at R90"
    exit 1
fi
if ! grep -q "^FAIL  macro_orientation" "$work/rotated.log"; then
    echo "floorplan test: FAIL, the check failed for another reason"
    tail -5 "$work/rotated.log"
    exit 1
fi
grep "^FAIL" "$work/rotated.log"
echo "floorplan test: pass, the rotated macro was caught"
