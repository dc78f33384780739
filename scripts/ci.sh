#!/usr/bin/env bash
# Runs the CI steps as make targets in lanes that go side by side, the steps
# of each lane one after another, keeps going after a failure, and ends with
# one summary line. Lanes are separated by "--" on the command line, and a
# step after-lane-N holds its lane until lane N has ended.
set -u -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# lane NUMBER STEP... runs one lane and writes its report
lane() {
  local number=$1
  shift
  local passed=0 failed=0 failures="" step start verdict
  {
    for step in "$@"; do
      # after-lane-N waits for lane N to end, for steps that need its builds
      if [ "${step#after-lane-}" != "$step" ]; then
        while [ ! -f "build/ci/lane_${step#after-lane-}.result" ]; do
          sleep 5
        done
        echo "=== lane ${step#after-lane-} has ended"
        continue
      fi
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
    echo "lane $number: $passed passed, $failed failed"
  } > "build/ci/lane_$number.log" 2>&1
  echo "$passed $failed$failures" > "build/ci/lane_$number.result"
}

# Lanes
rm -f build/ci/lane_*.result
number=0
steps=()
pids=()
start=$(date +%s)
for argument in "$@" --; do
  if [ "$argument" = "--" ]; then
    if [ ${#steps[@]} -gt 0 ]; then
      number=$((number + 1))
      lane "$number" "${steps[@]}" &
      pids+=($!)
    fi
    steps=()
  else
    steps+=("$argument")
  fi
done
wait "${pids[@]}"

# Summary
passed=0
failed=0
failures=""
for lane_number in $(seq 1 "$number"); do
  echo "##### lane $lane_number"
  cat "build/ci/lane_$lane_number.log"
  if [ -f "build/ci/lane_$lane_number.result" ]; then
    read -r lane_passed lane_failed lane_failures < "build/ci/lane_$lane_number.result"
  else
    lane_passed=0
    lane_failed=1
    lane_failures="lane_$lane_number"
  fi
  passed=$((passed + lane_passed))
  failed=$((failed + lane_failed))
  failures="$failures ${lane_failures:-}"
done

failures=$(echo $failures)
[ -n "$failures" ] && echo "failed steps: $failures"
echo "$passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
