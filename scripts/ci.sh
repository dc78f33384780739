#!/usr/bin/env bash
# Runs each CI step as its own make target, keeps going after a failure,
# and ends with one summary line.
set -u -o pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

for step in "$@"; do
  start=$(date +%s)
  echo "=== $step"
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failures="$failures $step"
    verdict=FAIL
    tail -n 40 "build/ci/$step.log"
  fi
  grep -h "^SIGNOFF \|^PASS \|^FAIL \|^ERROR " "build/ci/$step.log" | tail -n 20 || true
  echo "$verdict $step ($(( $(date +%s) - start )) s)"
done

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
