#!/bin/sh
# Compact derivative: after detailed routing, balance the clock leaves and
# repair hold on the routed design, in place of the routed database.
set -e
results=$1
layout=$2
if [ ! -f "$results/5_route.odb" ]; then
    echo "compact route: $results/5_route.odb is missing"
    exit 1
fi
cp "$results/5_route.odb" "$results/5_route_unbalanced.odb"
PROJECT=$(pwd) BALANCE_IN="$results/5_route_unbalanced.odb" BALANCE_OUT="$results/5_route_balanced.odb" \
    $layout -exit -no_init flow/compact/clock_balance.tcl > "$results/clock_balance.log" 2>&1 \
    || { tail -n 20 "$results/clock_balance.log"; exit 1; }
grep "^clock balance:" "$results/clock_balance.log" | grep -v "aim" | tail -n 4
PROJECT=$(pwd) BALANCE_IN="$results/5_route_balanced.odb" BALANCE_OUT="$results/5_route.odb" \
    $layout -exit -no_init flow/compact/hold_repair.tcl > "$results/hold_repair.log" 2>&1 \
    || { tail -n 20 "$results/hold_repair.log"; exit 1; }
grep "worst slack\|RSZ-0032\|Number of violations" "$results/hold_repair.log" | tail -n 4
