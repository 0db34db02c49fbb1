#!/bin/bash
# the macro clock check passes the good case and fails each bad one for its own fault
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/macro_clocks
passed=0
failed=0

run_case() {
  local label=$1 expect=$2 pattern=$3 def=$4
  local output status
  output=$(python3 scripts/check_macro_clocks.py --def "$cases/$def" 2>&1)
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

run_case "leaf net shared by both pins passes" pass "" good.def
run_case "split clock pins fail" fail "not one net" split_bist_clock.def
run_case "clock pins behind a gate fail" fail "not by a buffer of the tree" gated_clock.def

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
