#!/bin/sh
# Target measurement on a bad input: a copy of the final DEF with one cell
# moved into the monitor keep-out must fail.
set -e
final=${FINAL_DEF:-build/flow/results/asap7/stonewall_epe/base/6_final.def}
netlist=${SYNTH_NETLIST:-build/flow/results/asap7/stonewall_epe/base/1_2_yosys.v}
spef_dir=${SPEF_DIR:-build/views/revision_a}
work=${TEST_DIR:-build/tests/targets}
mkdir -p "$work"

if [ ! -f "$final" ] || [ ! -f "$netlist" ]; then
    echo "targets test: $final or $netlist is missing, run make final first"
    exit 1
fi

echo "targets test: moving one tap cell into the keep-out"
awk '!done && / TAPCELL_ASAP7_75t_R .*\+ (PLACED|FIXED) \( [0-9]+ [0-9]+ \)/ {
         sub(/\( [0-9]+ [0-9]+ \)/, "( 4000 4320 )"); done = 1
     } { print }' "$final" > "$work/intruder.def"
if cmp -s "$final" "$work/intruder.def"; then
    echo "targets test: no tap cell line found to move"
    exit 1
fi

echo "targets test: running the measurement, which must fail"
if FINAL_DEF="$work/intruder.def" SYNTH_NETLIST="$netlist" SPEF_DIR="$spef_dir" ${OPENROAD:-openroad} -exit -no_init \
       scripts/measure_targets.tcl > "$work/intruder.log" 2>&1; then
    echo "targets test: FAIL, the measurement passed a cell in the keep-out"
    exit 1
fi
if ! grep -q "^FAIL  keepout_cells" "$work/intruder.log"; then
    echo "targets test: FAIL, the measurement failed for another reason"
    tail -5 "$work/intruder.log"
    exit 1
fi
grep "^FAIL" "$work/intruder.log"
echo "targets test: pass, the cell in the keep-out was caught"

echo "targets test: packing the EPE unit's cells into a 10 um square"
awk '/^ *- u_epe\..* \+ (PLACED|FIXED) \( [0-9]+ [0-9]+ \)/ {
         x = 150000 + (packed % 40) * 250; y = 100000 + int(packed / 40) * 400; packed++
         sub(/\( [0-9]+ [0-9]+ \)/, "( " x " " y " )")
     } { print }' "$final" > "$work/packed.def"
if cmp -s "$final" "$work/packed.def"; then
    echo "targets test: no cell of the EPE unit found to move"
    exit 1
fi

echo "targets test: running the measurement, which must fail"
if FINAL_DEF="$work/packed.def" SYNTH_NETLIST="$netlist" SPEF_DIR="$spef_dir" ${OPENROAD:-openroad} -exit -no_init \
       scripts/measure_targets.tcl > "$work/packed.log" 2>&1; then
    echo "targets test: FAIL, the measurement passed a packed EPE unit"
    exit 1
fi
if ! grep -q "^FAIL  epe_density" "$work/packed.log"; then
    echo "targets test: FAIL, the measurement failed for another reason"
    tail -5 "$work/packed.log"
    exit 1
fi
grep "^FAIL" "$work/packed.log"
echo "targets test: pass, the packed EPE unit was caught"
