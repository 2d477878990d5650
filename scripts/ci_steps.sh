#!/usr/bin/env bash
# Runs the CI steps, keeps a log of each, and closes with a count of passed and failed steps.
set -u
log_dir=$1
passed=0
failed=0

step() {
  local name=$1
  shift
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (log: $log_dir/$name.log)"
    tail -20 "$log_dir/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# The sign-off's function checks take the longest and need no layout, so they run beside the flow.
make signoff-function > "$log_dir/signoff-function.log" 2>&1 &
function_job=$!

step cases-check make cases-check
step eco1-bench make eco1-bench
step eco2-bench make eco2-bench
step eco3-bench make eco3-bench
step wrap-bench make wrap-bench
step wrap-bench-old make wrap-bench-old
step flow make ci-flow
step scan-shift make scan-shift
step scan-shift-bad make scan-shift-bad
step reset-xcheck make reset-xcheck
step reset-xcheck-bad make reset-xcheck-bad
step compact-lock make compact-lock
step compact-flow make compact-ci-flow

if wait $function_job; then
  echo "PASS  signoff-function"
  passed=$((passed + 1))
else
  echo "FAIL  signoff-function (log: $log_dir/signoff-function.log)"
  failed=$((failed + 1))
fi
grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" "$log_dir/signoff-function.log" | sed 's/^/      /'

echo "ci: $passed passed, $failed failed"
test $failed -eq 0
