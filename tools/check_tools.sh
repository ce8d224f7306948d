#!/bin/sh
# Check that the installed tools answer
status=0
for tool in signoff verilator yosys openroad klayout gatesyn laypnr eqcheck poppy; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "tools: $tool found"
  else
    echo "tools: $tool is not installed"
    status=1
  fi
done
exit $status
