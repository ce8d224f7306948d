#!/bin/sh
# Target measurement on bad inputs: every edited copy of the final DEF must
# fail, and fail on the target that the edit breaks.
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

# Two banks, about 4 points of the start: a layout judged in a reference
# outline may start up to 3 points under 52% (the low-power variant starts
# at 49.88%), and one bank (about 2 points) took it into the own outline's
# band, so that case passed (run release_6).
echo "targets test: adding two banks to a copy of the netlist"
awk '!done && /^ *fakeram_256x64 [^ ]+ *\(/ { print "  fakeram_256x64 extra_bank_0 ();"; print "  fakeram_256x64 extra_bank_1 ();"; done = 1 } { print }' \
    "$netlist" > "$work/extra_bank.v"
if cmp -s "$netlist" "$work/extra_bank.v"; then
    echo "targets test: no bank instance found in $netlist"
    exit 1
fi

# Without a reference the start is held to 52% within a point, and in a
# reference outline to at most 53%. The layout serves as its own reference.
for outline in own reference; do
    if [ "$outline" = own ]; then given=""; bound="52 within a point"; else given="$final"; bound="at most 53"; fi
    echo "targets test: running the measurement on the extra bank ($outline outline), which must fail"
    if FINAL_DEF="$final" REFERENCE_DEF="$given" SYNTH_NETLIST="$work/extra_bank.v" SPEF_DIR="$spef_dir" \
           ${OPENROAD:-openroad} -exit -no_init scripts/measure_targets.tcl > "$work/extra_bank_$outline.log" 2>&1; then
        echo "targets test: FAIL, the measurement passed a netlist with an extra bank"
        exit 1
    fi
    if ! grep "^FAIL  start_utilization" "$work/extra_bank_$outline.log" | grep -qF "($bound"; then
        echo "targets test: FAIL, the measurement failed for another reason"
        tail -5 "$work/extra_bank_$outline.log"
        exit 1
    fi
    grep "^FAIL" "$work/extra_bank_$outline.log"
    echo "targets test: pass, the extra bank was caught ($bound)"
done

table=${PIN_TABLE:-}
if [ -z "$table" ]; then
    echo "targets test: no PIN_TABLE given, the pin table cases are not run"
else
    echo "targets test: exchanging two bits of the first bus in a copy of the pin table"
    awk '!/^#/ && !done && $6 ~ /\[[0-9]+\]$/ {
             if (held == "") { held = $0; next }
             first = held; split(first, a, " "); name = $6; sub(/[^ ]+$/, a[6]); sub(/[^ ]+$/, name, first)
             print first; done = 1
         } { print }' "$table" > "$work/swapped_table.txt"
    if cmp -s "$table" "$work/swapped_table.txt" || [ "$(wc -l < "$table")" != "$(wc -l < "$work/swapped_table.txt")" ]; then
        echo "targets test: no two bus bits found to exchange in $table"
        exit 1
    fi
    diff "$table" "$work/swapped_table.txt" | grep '^[<>]' || true

    echo "targets test: running the measurement with that table, which must fail"
    if FINAL_DEF="$final" PIN_TABLE="$work/swapped_table.txt" SYNTH_NETLIST="$netlist" SPEF_DIR="$spef_dir" \
           ${OPENROAD:-openroad} -exit -no_init scripts/measure_targets.tcl > "$work/swapped_table.log" 2>&1; then
        echo "targets test: FAIL, the measurement passed a table out of bit order"
        exit 1
    fi
    if ! grep "^FAIL  pin_table_order" "$work/swapped_table.log" | grep -q "out of bit order"; then
        echo "targets test: FAIL, the measurement failed for another reason"
        tail -5 "$work/swapped_table.log"
        exit 1
    fi
    grep "^FAIL" "$work/swapped_table.log"
    echo "targets test: pass, the table out of bit order was caught"

    # the first two pins of the west edge, as the table lists them
    first=$(awk '!/^#/ && $1 == "west" && $2 == 1 { print $6 }' "$table")
    second=$(awk '!/^#/ && $1 == "west" && $2 == 2 { print $6 }' "$table")
    echo "targets test: exchanging the places of $first and $second in the layout"
    awk -v first="$first" -v second="$second" '
        FNR == NR && /^PINS / { pins = 1 }
        FNR == NR && /^END PINS/ { pins = 0 }
        FNR == NR && pins && /^ *- / { name = $2 }
        FNR == NR && pins && /(PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/ {
            for (i = 1; i < NF; i++) if ($i == "PLACED" || $i == "FIXED") place[name] = $(i + 2) " " $(i + 3)
        }
        FNR == NR { next }
        /^PINS / { pins = 1 }
        /^END PINS/ { pins = 0 }
        pins && /^ *- / { name = $2 }
        pins && /(PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/ && (name == first || name == second) {
            other = name == first ? second : first
            sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " place[other] " )"); swapped++
        }
        { print }
        END { if (swapped != 2) exit 1 }
    ' "$final" "$final" > "$work/swapped_pins.def" || { echo "targets test: $first or $second not found in $final"; exit 1; }

    echo "targets test: running the measurement on the swapped pins, which must fail"
    if FINAL_DEF="$work/swapped_pins.def" SYNTH_NETLIST="$netlist" SPEF_DIR="$spef_dir" \
           ${OPENROAD:-openroad} -exit -no_init scripts/measure_targets.tcl > "$work/swapped_pins.log" 2>&1; then
        echo "targets test: FAIL, the measurement passed two swapped pins"
        exit 1
    fi
    if ! grep "^FAIL  pin_table_order" "$work/swapped_pins.log" | grep -qF "west edge differs from place 1: $second, table $first"; then
        echo "targets test: FAIL, the measurement failed for another reason"
        tail -5 "$work/swapped_pins.log"
        exit 1
    fi
    grep "^FAIL" "$work/swapped_pins.log"
    echo "targets test: pass, the swapped pins were caught"

    echo "targets test: moving the pixel input stage to the east edge"
    awk '/^ *- u_extractor\.u_input\..* \+ (PLACED|FIXED) \( [0-9]+ [0-9]+ \)/ {
             y = 60000 + (moved % 40) * 270; moved++
             sub(/\( [0-9]+ [0-9]+ \)/, "( 190000 " y " )")
         } { print }' "$final" > "$work/far_capture.def"
    if cmp -s "$final" "$work/far_capture.def"; then
        echo "targets test: no cell of the pixel input stage found to move"
        exit 1
    fi

    echo "targets test: running the measurement, which must fail"
    if FINAL_DEF="$work/far_capture.def" SYNTH_NETLIST="$netlist" SPEF_DIR="$spef_dir" \
           ${OPENROAD:-openroad} -exit -no_init scripts/measure_targets.tcl > "$work/far_capture.log" 2>&1; then
        echo "targets test: FAIL, the measurement passed a far pixel capture"
        exit 1
    fi
    pixel_line=$(grep "^info  capture_pixel " "$work/far_capture.log" || true)
    far_count=$(echo "$pixel_line" | awk '{ print $3 }')
    input_count=$(echo "$pixel_line" | awk '{ print $5 }')
    if ! grep -q "^FAIL  capture_distance" "$work/far_capture.log" || [ -z "$far_count" ] \
           || [ "$far_count" != "$input_count" ] || [ "$far_count" -eq 0 ]; then
        echo "targets test: FAIL, the measurement failed for another reason or kept a pixel input near"
        echo "$pixel_line"
        tail -5 "$work/far_capture.log"
        exit 1
    fi
    echo "$pixel_line"
    echo "targets test: pass, the far pixel captures were caught"
fi

reference=${REFERENCE_DEF:-}
if [ -z "$reference" ]; then
    echo "targets test: no REFERENCE_DEF given, the reference cases are not run"
    exit 0
fi

echo "targets test: giving a reference that does not exist"
if FINAL_DEF="$final" REFERENCE_DEF="$work/absent.def" SYNTH_NETLIST="$netlist" SPEF_DIR="$spef_dir" \
       ${OPENROAD:-openroad} -exit -no_init scripts/measure_targets.tcl > "$work/absent.log" 2>&1; then
    echo "targets test: FAIL, the measurement passed without its reference"
    exit 1
fi
if ! grep -q "measure: $work/absent.def is missing" "$work/absent.log"; then
    echo "targets test: FAIL, the measurement failed for another reason"
    tail -5 "$work/absent.log"
    exit 1
fi
echo "targets test: pass, the missing reference stopped the measurement"

# Rewrite the placement of the first signal pin. The mode "move" shifts it
# by three routing tracks along its edge, and "swap" exchanges its place
# with the next signal pin on the same edge and layer. The edited pins'
# names are written to the third argument.
edit_pins() {
    awk -v mode="$1" -v names="$3" '
        function edge(x, y) {
            if ((y < top - y ? y : top - y) < (x < right - x ? x : right - x)) return "X"
            return "Y"
        }
        FNR == NR && /^DIEAREA / { right = $7; top = $8 }
        FNR == NR && /^TRACKS / {
            for (i = 1; i <= NF; i++) {
                if ($i == "STEP") pitch = $(i + 1)
                if ($i == "LAYER") for (j = i + 1; j <= NF && $j != ";"; j++) step[$2 " " $j] = pitch
            }
        }
        FNR == NR && /^PINS / { pins = 1 }
        FNR == NR && /^END PINS/ { pins = 0 }
        FNR == NR && pins && /^ *- / { name = $2; layer = ""; signal = $0 !~ /SPECIAL|USE (POWER|GROUND)/ }
        FNR == NR && pins && signal && / LAYER / { for (i = 1; i < NF; i++) if ($i == "LAYER") layer = $(i + 1) }
        FNR == NR && pins && signal && /(PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/ {
            for (i = 1; i < NF; i++) if ($i == "PLACED" || $i == "FIXED") { x = $(i + 2); y = $(i + 3) }
            if (!first_line) {
                first_line = FNR; first_name = name; first_x = x; first_y = y; first_layer = layer
            } else if (mode == "swap" && !second_line && layer == first_layer && edge(x, y) == edge(first_x, first_y) \
                       && (x != first_x || y != first_y)) {
                second_line = FNR; second_name = name; second_x = x; second_y = y
            }
        }
        FNR == NR { next }
        FNR == 1 && mode == "move" {
            shift = 3 * step[edge(first_x, first_y) " " first_layer]
            second_x = first_x + (edge(first_x, first_y) == "X" ? shift : 0)
            second_y = first_y + (edge(first_x, first_y) == "Y" ? shift : 0)
            print first_name > names
        }
        FNR == 1 && mode == "swap" && second_line { print first_name > names; print second_name > names }
        FNR == first_line && (mode == "move" || second_line) { sub("\\( " first_x " " first_y " \\)", "( " second_x " " second_y " )") }
        FNR == second_line { sub("\\( " second_x " " second_y " \\)", "( " first_x " " first_y " )") }
        { print }
    ' "$final" "$final" > "$2"
}

echo "targets test: moving one pin by three tracks along its edge"
rm -f "$work/moved.names"
edit_pins move "$work/moved.def" "$work/moved.names"
if cmp -s "$final" "$work/moved.def"; then
    echo "targets test: no signal pin found to move"
    exit 1
fi
moved=$(cat "$work/moved.names")
echo "targets test: moved $moved"

echo "targets test: running the measurement against the reference, which must fail"
if FINAL_DEF="$work/moved.def" REFERENCE_DEF="$reference" SYNTH_NETLIST="$netlist" SPEF_DIR="$spef_dir" \
       ${OPENROAD:-openroad} -exit -no_init scripts/measure_targets.tcl > "$work/moved.log" 2>&1; then
    echo "targets test: FAIL, the measurement passed a moved pin"
    exit 1
fi
if ! grep "^FAIL  pins" "$work/moved.log" | grep -qF "$moved at"; then
    echo "targets test: FAIL, the measurement failed for another reason"
    tail -5 "$work/moved.log"
    exit 1
fi
grep "^FAIL" "$work/moved.log"
echo "targets test: pass, the moved pin was caught"

echo "targets test: swapping two pins on one edge"
rm -f "$work/swapped.names"
edit_pins swap "$work/swapped.def" "$work/swapped.names"
if cmp -s "$final" "$work/swapped.def"; then
    echo "targets test: no two signal pins found to swap"
    exit 1
fi
first=$(head -1 "$work/swapped.names")
second=$(tail -1 "$work/swapped.names")
echo "targets test: swapped $first and $second"

echo "targets test: running the measurement against the reference, which must fail"
if FINAL_DEF="$work/swapped.def" REFERENCE_DEF="$reference" SYNTH_NETLIST="$netlist" SPEF_DIR="$spef_dir" \
       ${OPENROAD:-openroad} -exit -no_init scripts/measure_targets.tcl > "$work/swapped.log" 2>&1; then
    echo "targets test: FAIL, the measurement passed two swapped pins"
    exit 1
fi
order_line=$(grep "^FAIL  pin_order" "$work/swapped.log" || true)
case "$order_line" in
    *"$first and $second swapped"* | *"$second and $first swapped"*) ;;
    *)
        echo "targets test: FAIL, the measurement failed for another reason"
        tail -5 "$work/swapped.log"
        exit 1 ;;
esac
grep "^FAIL" "$work/swapped.log"
echo "targets test: pass, the swapped pins were caught"

echo "targets test: raising the die's top edge and narrowing one M9 strap"
awk '/^DIEAREA \( -?[0-9]+ -?[0-9]+ \) \( -?[0-9]+ -?[0-9]+ \) ;/ { $8 += 270 }
     /^SPECIALNETS / { special = 1 }
     special && !narrowed && / M9 [0-9]+ \+ SHAPE STRIPE \( -?[0-9]+ -?[0-9]+ \) \( / {
         for (i = 1; i < NF; i++) if ($i == "M9") { $(i + 1) = int($(i + 1) / 2); break }
         narrowed = 1
     }
     { print }' "$final" > "$work/outline.def"
changed=$(diff "$final" "$work/outline.def" | grep -c '^>' || true)
if [ "$changed" != 2 ]; then
    echo "targets test: no die area or M9 strap found to change"
    exit 1
fi

echo "targets test: running the measurement against the reference, which must fail"
if FINAL_DEF="$work/outline.def" REFERENCE_DEF="$reference" SYNTH_NETLIST="$netlist" SPEF_DIR="$spef_dir" \
       ${OPENROAD:-openroad} -exit -no_init scripts/measure_targets.tcl > "$work/outline.log" 2>&1; then
    echo "targets test: FAIL, the measurement passed a changed outline and strap"
    exit 1
fi
if ! grep -q "^FAIL  outline " "$work/outline.log" || ! grep -q "^FAIL  power_straps" "$work/outline.log"; then
    echo "targets test: FAIL, the measurement failed for another reason"
    tail -5 "$work/outline.log"
    exit 1
fi
grep "^FAIL" "$work/outline.log"
echo "targets test: pass, the changed outline and strap were caught"
