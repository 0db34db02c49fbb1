#!/usr/bin/env bash
# the tools that the flow calls by name, and the open ones it runs beside them
status=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; status=1; }
done
exit $status
