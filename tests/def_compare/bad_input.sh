#!/bin/sh
# DEF comparison, trimming and stub branches on bad inputs: each changed
# copy of a good splice or trim must fail, and the good ones must pass.
set -u
python=${PYTHON:-python3}
work=${TEST_DIR:-build/checks/def_compare_bad}
here=$(dirname "$0")
lef=${TECH_LEF:-$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef}
cells=${CELL_LEF:-$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

compare() {
    $python scripts/def_compare.py "$here/start.def" "$1" --tech-lef "$lef" --touched "${2:-$here/touched.txt}"
}

trim() {
    $python scripts/def_splice.py trim --patched "$1" --touched "$here/trim_touched.txt" --tech-lef "$lef" \
        --lef "$cells" --out "$2" --report "$work/trimmed.txt"
}

compare_trimmed() {
    $python scripts/def_compare.py "$here/trim_start.def" "$1" --tech-lef "$lef" --lef "$cells" \
        --touched "$here/trim_touched.txt" --trimmed "$work/trimmed.txt"
}

expect_failure() {
    name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        echo "def_compare test $name: FAIL, the check passed"
        failed=$((failed + 1))
    elif grep -q "$EXPECTED" "$work/$name.log"; then
        echo "def_compare test $name: passed, the check failed as it should"
        passed=$((passed + 1))
    else
        echo "def_compare test $name: FAIL, the check stopped for another reason:"
        tail -n 3 "$work/$name.log"
        failed=$((failed + 1))
    fi
}

# make a changed copy of the good splice, or of the good trim
edit() {
    source=${3:-$here/changed.def}
    sed "$2" "$source" > "$work/$1.def"
    if cmp -s "$source" "$work/$1.def"; then
        echo "def_compare test $1: FAIL, the edit changed nothing"
        failed=$((failed + 1))
    fi
}

# the good splice passes
if compare "$here/changed.def" > "$work/good.log" 2>&1 &&
   grep -q "4 touched nets (1 gained, 2 lost, 1 new): 2 rerouted whole, 0 trimmed, 1 branched, 1 new" "$work/good.log"; then
    echo "def_compare test good: passed"
    passed=$((passed + 1))
else
    echo "def_compare test good: FAIL, the good splice did not pass"
    tail -n 3 "$work/good.log"
    failed=$((failed + 1))
fi

# an untouched net's segment moved
edit untouched_segment 's/NEW M3 ( 2097 5004 ) ( \* 1215 )/NEW M3 ( 2097 5004 ) ( * 1251 )/'
EXPECTED="net in is untouched and its wiring changed"
expect_failure untouched_segment compare "$work/untouched_segment.def"

# a touched net's M6 segment lengthened
edit touched_m6 's/NEW M6 ( 2300 7000 ) ( 14100 \* )/NEW M6 ( 2300 7000 ) ( 14136 * )/'
EXPECTED="net net_long (gained): wiring above M5 changed"
expect_failure touched_m6 compare "$work/touched_m6.def"

# a touched net's V5 via removed
edit touched_v5 '/NEW M5 ( 14100 7000 ) VIA56/d'
EXPECTED="net net_long (gained): wiring above M5 changed"
expect_failure touched_v5 compare "$work/touched_v5.def"

# a new net routed on M6
edit new_m6 's/+ ROUTED M2 ( 5205 1215 ) ( 8097 \* )/+ ROUTED M6 ( 5205 1215 ) ( 8097 * )/'
EXPECTED="net eco_new (new): wiring above M5 changed"
expect_failure new_m6 compare "$work/new_m6.def"

# a net that only gained pins lost a piece of its old wiring
edit gained_lost_wire '/NEW M2 ( 14061 1305 ) ( 14100 \* )/d'
EXPECTED="net net_long only gained pins and lost 1 shapes"
expect_failure gained_lost_wire compare "$work/gained_lost_wire.def"

# a cell moved by one site
edit cell_moved 's/u_load INVx1_ASAP7_75t_R + PLACED ( 8000 1080 )/u_load INVx1_ASAP7_75t_R + PLACED ( 8054 1080 )/'
EXPECTED="COMPONENTS: u_load changed"
expect_failure cell_moved compare "$work/cell_moved.def"

# a filler cell removed
edit filler_removed '/FILLER_0/d; s/COMPONENTS 6 ;/COMPONENTS 5 ;/'
EXPECTED="COMPONENTS: FILLER_0 removed"
expect_failure filler_removed compare "$work/filler_removed.def"

# a pin moved
edit pin_moved 's/+ PLACED ( 0 5004 ) E/+ PLACED ( 0 5040 ) E/'
EXPECTED="PINS: in changed"
expect_failure pin_moved compare "$work/pin_moved.def"

# a supply rail shortened
edit rail_shortened 's/( 1000 1350 ) ( 17200 1350 )/( 1000 1350 ) ( 17164 1350 )/'
EXPECTED="SPECIALNETS: VDD changed"
expect_failure rail_shortened compare "$work/rail_shortened.def"

# a touched net missing from the list
grep -v eco_new "$here/touched.txt" > "$work/unlisted.txt"
EXPECTED="net eco_new changed its pins and is not listed as touched"
expect_failure unlisted compare "$here/changed.def" "$work/unlisted.txt"

# wiring that can't be read
edit unreadable 's/NEW M1 ( 8097 1215 ) VIA12 ;/NEW M1 ( 8097 1215 ) VIA12_UNKNOWN ;/'
EXPECTED="ERROR, no comparison: unparsed wiring token 'VIA12_UNKNOWN'"
expect_failure unreadable compare "$work/unreadable.def"

# a file cut short
head -n 60 "$here/changed.def" > "$work/cut_short.def"
EXPECTED="ERROR, no comparison: .*no NETS section"
expect_failure cut_short compare "$work/cut_short.def"

# the good trim passes: the removed pin's via and the wire beyond the
# branch to the far pin go, the rest stays
if trim "$here/trim_patched.def" "$work/trimmed.def" > "$work/trim_good.log" 2>&1 &&
   compare_trimmed "$work/trimmed.def" >> "$work/trim_good.log" 2>&1 &&
   grep -q "1 trimmed, 0 branched, 1 new" "$work/trim_good.log" &&
   grep -q "ROUTED M2 ( 2135 1215 ) ( 5027 1215 )" "$work/trimmed.def"; then
    echo "def_compare test trim_good: passed"
    passed=$((passed + 1))
else
    echo "def_compare test trim_good: FAIL, the good trim did not pass"
    tail -n 3 "$work/trim_good.log"
    failed=$((failed + 1))
fi

# a trimmed net lost the wire that served a kept pin
edit trim_kept_wire '/NEW M3 ( 5027 1215 ) ( \* 2000 )/d' "$work/trimmed.def"
EXPECTED="net net_tree (trimmed): 1 pieces that serve remaining pins are gone"
expect_failure trim_kept_wire compare_trimmed "$work/trim_kept_wire.def"

# a trimmed net lost its M6 wire
edit trim_m6 '/NEW M6 ( 5027 2000 ) ( 14027 \* )/d' "$work/trimmed.def"
EXPECTED="net net_tree (lost): wiring above M5 changed"
expect_failure trim_m6 compare_trimmed "$work/trim_m6.def"

# a trimmed net kept the via of its removed pin
EXPECTED="net net_tree (trimmed): 2 pieces of its wiring serve no pin"
expect_failure trim_dangling compare_trimmed "$here/trim_patched.def"

# A net on M2 alone that loses the load at the far end of its wire would
# keep its M2 ending at u_a's via, inside the old wire, so it stays whole
# for the router.
sed '/NEW M2 ( 5027 1215 ) VIA23/,/NEW M1 ( 14027 1215 ) VIA12 ;/d; s/NEW M1 ( 9027 1215 ) VIA12$/& ;/;
     s/( u_a A ) ( u_far A )/( u_a A )/' "$here/trim_patched.def" > "$work/trim_line_end.def"
rm -f "$work/trimmed.txt"
if trim "$work/trim_line_end.def" "$work/trim_line_end_out.def" > "$work/trim_line_end.log" 2>&1 &&
   grep -q "^# net pieces" "$work/trimmed.txt" &&
   grep -q "net_tree is routed whole: trimming would leave 1 line ends in its old wire, the first on M2 at (5027 1215)" \
       "$work/trim_line_end.log" &&
   ! grep -q "^net_tree " "$work/trimmed.txt" &&
   grep -q "ROUTED M2 ( 2135 1215 ) ( 9027 \* )" "$work/trim_line_end_out.def"; then
    echo "def_compare test trim_line_end: passed"
    passed=$((passed + 1))
else
    echo "def_compare test trim_line_end: FAIL, the net was trimmed to a line end in its old wire"
    tail -n 3 "$work/trim_line_end.log"
    failed=$((failed + 1))
fi

# trimming that would cut the M6 wire to a removed far pin stops
edit trim_far_pin 's/( u_drv Y ) ( u_a A ) ( u_far A )/( u_drv Y ) ( u_a A ) ( u_b A )/; /eco_move/,/;$/d; s/^NETS 2 ;/NETS 1 ;/' \
    "$here/trim_patched.def"
EXPECTED="ERROR trimming would remove wiring above M5 from 1 nets: net_tree"
expect_failure trim_far_pin trim "$work/trim_far_pin.def" "$work/trim_far_pin_out.def"

# Stubs: trimming keeps the M6 wire to the removed far pin, and the new
# pin's branch must end on the stub's cut point.
stub_trim() {
    $python scripts/def_splice.py trim --patched "$1" --touched "$here/stub_touched.txt" --tech-lef "$lef" \
        --lef "$cells" --high-stubs branch --stubs "$work/stubs.txt" --out "$work/stub_trimmed.def" \
        --report "$work/stub_trimmed.txt"
}

stub_splice() {
    $python scripts/def_splice.py splice --patched "$work/stub_trimmed.def" --routed "$1" \
        --touched "$here/stub_touched.txt" --trimmed "$work/stub_trimmed.txt" --branches "$here/stub_branches.txt" \
        --out "$2"
}

stub_compare() {
    $python scripts/def_compare.py "$here/stub_start.def" "$1" --tech-lef "$lef" --lef "$cells" \
        --touched "$here/stub_touched.txt" --trimmed "$work/stub_trimmed.txt"
}

# the good stub: cut on M5 under the far V5 via, branch spliced, compare passes
if stub_trim "$here/stub_patched.def" > "$work/stub_good.log" 2>&1 &&
   grep -q "^net_tree M5 14027 2000 " "$work/stubs.txt" &&
   stub_splice "$here/stub_routed.def" "$work/stub_spliced.def" >> "$work/stub_good.log" 2>&1 &&
   stub_compare "$work/stub_spliced.def" >> "$work/stub_good.log" 2>&1 &&
   grep -q "1 trimmed nets keep 3 pieces above M5 .* now reached from 1 cut points" "$work/stub_good.log"; then
    echo "def_compare test stub_good: passed"
    passed=$((passed + 1))
else
    echo "def_compare test stub_good: FAIL, the good stub did not pass"
    tail -n 3 "$work/stub_good.log"
    failed=$((failed + 1))
fi

# the stub left without a branch
EXPECTED="net net_tree (trimmed): 1 stub ends join no branch and lead nowhere (on M5 at (14027 2000))"
expect_failure stub_open stub_compare "$work/stub_trimmed.def"

# a branch that ends on the via's metal beside the cut point, not on it
edit stub_beside '/eco_branch_0 (/,/;$/s/ 2000 )/ 2036 )/g' "$here/stub_routed.def"
stub_splice "$work/stub_beside.def" "$work/stub_beside_spliced.def" > "$work/stub_beside_splice.log" 2>&1
EXPECTED="net net_tree (trimmed): 1 stub ends join no branch and lead nowhere (on M5 at (14027 2000))"
expect_failure stub_beside stub_compare "$work/stub_beside_spliced.def"

# a branch that lost its port on the cut point
edit stub_port_lost 's/( PIN eco_stub_0 ) ( spare_1 A )/( spare_1 A )/' "$here/stub_routed.def"
EXPECTED="ERROR branch eco_branch_0 of net_tree lacks its stub port eco_stub_0"
expect_failure stub_port_lost stub_splice "$work/stub_port_lost.def" "$work/stub_port_lost_spliced.def"

# a net that keeps a stub and gains no pin to branch from
edit stub_no_pin 's/ ( spare_1 A ) + USE SIGNAL/ + USE SIGNAL/' "$here/stub_patched.def"
EXPECTED="ERROR 1 nets keep stubs above M5 that no new pin can reach: net_tree"
expect_failure stub_no_pin stub_trim "$work/stub_no_pin.def"

echo "def_compare tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
