#!/bin/sh
# Compact derivative: after synthesis, store the registers of the committed
# list inverted and add the spare cells. The netlist as synthesized is kept
# beside the result, and the start area by cause is written next to it.
set -e
dir=$1
list=${2:-compact/inverted_registers.txt}
python=${PYTHON:-python3}
if [ ! -f "$dir/stonewall_epe.v" ]; then
    echo "compact synthesis: $dir/stonewall_epe.v is missing"
    exit 1
fi
mv "$dir/stonewall_epe.v" "$dir/stonewall_epe_synthesized.v"
$python scripts/invert_registers.py apply "$dir/stonewall_epe_synthesized.v" "$list" "$dir/stonewall_epe.v"

# add the planned spare cells and their ties
spares=${SPARE_PLAN:-compact/spares.txt}
$python scripts/spare_cells.py "$dir/stonewall_epe.v" "$spares" "$dir/stonewall_epe_spares.v" > "$dir/spare_cells.txt" \
    || { cat "$dir/spare_cells.txt"; exit 1; }
cat "$dir/spare_cells.txt"
mv "$dir/stonewall_epe_spares.v" "$dir/stonewall_epe.v"

$python scripts/area_by_cause.py "$dir/stonewall_epe.v" > "$dir/area_by_cause.txt"
tail -n 2 "$dir/area_by_cause.txt"
