#!/bin/sh
# Reset X check on a bad input
set -u
cd "$(dirname "$0")/../.."
work=${TEST_DIR:-build/checks/xcheck_bad}
mkdir -p "$work"

# Remove the reset of the result queue's count, which decides m_res_tvalid.
# The valid and ready flops themselves are cleared by the handshake hold
# before the reset, so a count is the flop whose missing reset shows.
echo "xcheck test: removing the reset of count in result_output"
pattern="^      count         <= 4'd0;\$"
if [ "$(grep -c "$pattern" rtl/result_output.sv)" != 1 ]; then
    echo "xcheck test: FAIL, the reset line is not found exactly once"
    exit 1
fi
sed "/$pattern/d" rtl/result_output.sv > "$work/result_output.sv"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' |
      sed "s#rtl/result_output.sv#$work/result_output.sv#")

# run on that RTL alone, which must fail on m_res_tvalid
echo "xcheck test: running the check, which must fail"
if scripts/xcheck --netlist none --rtl "$rtl" --build "$work" > "$work/check.log" 2>&1; then
    cat "$work/check.log"
    echo "xcheck test: FAIL, the check passed without the reset"
    exit 1
fi
if ! grep -q "FAIL  m_res_tvalid" "$work/check.log"; then
    cat "$work/check.log"
    echo "xcheck test: FAIL, the check failed for another reason"
    exit 1
fi
grep -E "FAIL|^xcheck: [0-9]+ passed" "$work/check.log"
echo "xcheck test: pass, the unknown m_res_tvalid was caught"
