#!/bin/sh
# Compact derivative, revision B: reference netlist after synthesis
set -e
dir=$1
list=${2:-compact/inverted_registers.txt}
python=${PYTHON:-python3}
if [ ! -f "$dir/stonewall_epe.v" ]; then
    echo "compact revision B synthesis: $dir/stonewall_epe.v is missing"
    exit 1
fi

# Store the listed registers inverted, as the derivative's synthesis does,
# and add no spare cells: the change is cut from this netlist and goes onto
# the spares of the derivative's layout. The netlist as synthesized is kept.
mv "$dir/stonewall_epe.v" "$dir/stonewall_epe_synthesized.v"
$python scripts/invert_registers.py apply "$dir/stonewall_epe_synthesized.v" "$list" "$dir/stonewall_epe.v"

# write the start area by cause
$python scripts/area_by_cause.py "$dir/stonewall_epe.v" > "$dir/area_by_cause.txt"
tail -n 2 "$dir/area_by_cause.txt"
