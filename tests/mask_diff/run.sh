#!/bin/sh
# Mask list on small layouts: a wire added on M2 passes, one on M6 fails
set -e
work=${MASK_DIFF_TEST_DIR:-build/tests/mask_diff}
python=${PYTHON_EXE:-python3}
layers=${FLOW_HOME:?}/platforms/asap7/KLayout/asap7.lyp
rm -rf "$work"
mkdir -p "$work"

# write a start and two changed layouts
$python - "$work" <<'PYTHON'
import sys
import klayout.db as db
work = sys.argv[1]
def write(name, extra):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    cell = layout.create_cell("cell")
    cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 100, 1000))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, 0, 5000, 40))
    top.shapes(layout.layer(60, 0)).insert(db.Box(0, 0, 40, 5000))
    for layer, box in extra:
        top.shapes(layout.layer(layer, 0)).insert(box)
    layout.write(f"{work}/{name}.gds")
write("start", [])
write("metal2", [(20, db.Box(0, 200, 3000, 240))])
write("metal6", [(60, db.Box(200, 0, 240, 3000))])
PYTHON

echo "mask diff test: a wire added on M2"
$python scripts/mask_diff.py "$work/start.gds" "$work/metal2.gds" --layers "$layers" \
    --allowed M1 M2 M3 M4 M5 V1 V2 V3 V4 --out "$work/metal2.txt" > "$work/metal2.log"
grep -q "masks changed: M2$" "$work/metal2.log" || { cat "$work/metal2.log"; echo "mask diff test: FAIL, M2 not listed"; exit 1; }

echo "mask diff test: a wire added on M6 must fail"
if $python scripts/mask_diff.py "$work/start.gds" "$work/metal6.gds" --layers "$layers" \
    --allowed M1 M2 M3 M4 M5 V1 V2 V3 V4 > "$work/metal6.log"; then
    cat "$work/metal6.log"; echo "mask diff test: FAIL, a change on M6 passed"; exit 1
fi
grep -q "changed outside .*: M6" "$work/metal6.log" || { cat "$work/metal6.log"; exit 1; }
echo "mask diff test: PASS"
