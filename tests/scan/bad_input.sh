#!/bin/sh
# Scan shift check on bad inputs
set -u
cd "$(dirname "$0")/../.."
good=${SCAN_BUILD:-build/checks/scan}
work=${TEST_DIR:-build/checks/scan_bad}
mkdir -p "$work"

if [ ! -s "$good/placed.v" ] || [ ! -s "$good/chain_order.txt" ]; then
    echo "scan test: $good/placed.v or its chain order is missing, run make scan-shift first"
    exit 1
fi

# Rewrite one pin of the flop at a chain position in a copy of the netlist.
rewire() {
    python3 - "$good/placed.v" "$good/chain_order.txt" "$1" "$2" "$3" "$4" "$5" <<'EOF'
import re, sys
netlist, order, chain, position, pin, net, out = sys.argv[1:]
flop = next(line.split(" ", 2)[2].rstrip("\n") for line in open(order)
            if line.split(" ", 2)[:2] == [chain, position])
text = open(netlist).read()
match = re.search(re.escape(flop) + r"\s*\((.*?)\);", text, re.S)
body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", match.group(1))
if count != 1:
    sys.exit(f"scan test: no {pin} pin on {flop}")
open(out, "w").write(text[:match.start(1)] + body + text[match.end(1):])
print(f"scan test: {flop} .{pin}({net})")
EOF
}

failures=0

# Expect the check to fail on the given chain, and only on it and the
# flops that the fault leaves off every chain.
expect_failure() {
    name=$1 chain=$2 netlist=$3
    echo "scan test: $name, running the check, which must fail"
    if scripts/scan_shift --netlist "$netlist" --build "$work/$name" > "$work/$name.log" 2>&1; then
        echo "scan test: FAIL, the check passed with $name"
        failures=$((failures + 1))
        return
    fi
    grep -E "^FAIL|^      |^scan_shift: [0-9]+ passed" "$work/$name.log"
    if ! grep -q "^FAIL  chain $chain\$" "$work/$name.log" ||
       grep "^FAIL  chain" "$work/$name.log" | grep -qv "^FAIL  chain $chain\$"; then
        echo "scan test: FAIL, the check did not fail on chain $chain alone"
        failures=$((failures + 1))
        return
    fi
    echo "scan test: pass, $name was caught"
}

# cut the link into the 500th flop of chain 3
rewire 3 500 SI "" "$work/cut.v" || exit 1
expect_failure cut 3 "$work/cut.v"

# Hold one flop of chain 14 out of shift. The trace still finds the chain,
# so only the simulation can see this.
rewire 14 40 SE "1'b0" "$work/enable.v" || exit 1
expect_failure enable 14 "$work/enable.v"

[ $failures -eq 0 ]
