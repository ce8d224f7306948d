#!/bin/sh
# The source-tree check of the low-power variant on a bad input
#
# A copy of the patched tree gets a backup file, as a patch tool leaves
# one (edge_extractor.sv.orig). The check must pass on the tree as patched
# and fail on the copy.

set -u
cd "$(dirname "$0")/../.."

src=build/low_power/src
bad=${TEST_DIR:-build/low_power/source_tree_bad}
if [ ! -d "$src/rtl" ]; then
    echo "source tree bad input: $src is missing, run make low-power-src first"
    exit 1
fi
python3 scripts/check_source_tree.py "$src" low_power/design.json || exit 1

rm -rf "$bad"
mkdir -p "$bad"
cp -r "$src/rtl" "$bad/"
cp "$src/rtl/edge_extractor.sv" "$bad/rtl/edge_extractor.sv.orig"
# the copy's file list names the copy's files
sed "s|build/low_power/src|$bad|g" low_power/design.json > "$bad/design.json"
if python3 scripts/check_source_tree.py "$bad" "$bad/design.json"; then
    echo "source tree bad input: a tree with a backup file passed, the check is broken"
    exit 1
fi
echo "source tree bad input: a tree with a backup file failed, as it must"
