#!/bin/bash
# the floorplan check passes the small good case and fails each bad one for its own fault
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/floorplan
passed=0
failed=0

run_case() {
  local label=$1 expect=$2 pattern=$3 def=$4 settings=$5 chains=${6:-chains.txt}
  local output status
  output=$(python3 scripts/check_floorplan.py --def "$cases/$def" --settings "$cases/$settings" \
    --chains "$cases/$chains" 2>&1)
  status=$?
  if [[ $expect == pass && $status -eq 0 ]] || [[ $expect == fail && $status -ne 0 && $output == *"$pattern"* ]]; then
    echo "ok: $label"
    passed=$((passed + 1))
  else
    echo "FAILED: $label (exit $status)"
    echo "$output"
    failed=$((failed + 1))
  fi
}

run_case "good floorplan passes" pass "" good.def settings.tcl
run_case "rotated macro fails" fail "is in W, not R0 (N) or MX (FS)" rotated_macro.def settings.tcl
run_case "wrong top layer fails" fail "highest routing layer is Metal5" good.def settings_wrong_layer.tcl
run_case "crossed chains fail" fail "is not fed by" good.def settings.tcl chains_crossed.txt

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
