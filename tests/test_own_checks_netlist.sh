#!/bin/bash
# the final-netlist simulations fail on their faulty copies, each with the message that its case expects;
# this needs the layout's netlist and chain description, and fails without them
set -u
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

make --no-print-directory -f checks.mk own_check_faults CHECK_DIR="$scratch" "$@" > "$scratch/run.log" 2>&1
status=$?
grep -E '^(failed as expected|the faulty copy passed|missing from)|Error' "$scratch/run.log"
if [[ $status -ne 0 ]]; then
  echo "FAILED: the faulty netlists were not all caught (exit $status)"
  tail -20 "$scratch/run.log"
  exit 1
fi
echo "ok: every faulty netlist failed as expected"
