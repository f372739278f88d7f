#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

# Run one step in the background, its output to a log of its own. The
# steps that need only the sources run beside the flow.
declare -A step_pid step_log step_start
start_step() {
  local name=$1
  shift
  local log=build/ci/$(echo "$name" | tr -c 'a-z0-9\n' '_').log
  echo "== ci: $name started"
  step_start[$name]=$(date +%s)
  step_log[$name]=$log
  "$@" > "$log" 2>&1 &
  step_pid[$name]=$!
}

# wait for a step, print its log and count it
finish_step() {
  local name=$1
  wait "${step_pid[$name]}"
  local status=$?
  echo "== ci: $name, log follows"
  cat "${step_log[$name]}"
  local seconds=$(( $(date +%s) - step_start[$name] ))
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "== ci: $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures="$failures $name;"
    echo "== ci: $name FAILED after $seconds s"
  fi
}

# sign-off verdict: PARTIAL or OPEN with exit 0 is a pass under --only
signoff_step() {
  local out=$1
  shift
  signoff run signoff/regent_sova.toml "$@" --out "$out" 2>&1 | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "$out.log"
}

ci_start=$(date +%s)
start_step "sign-off of the sources (lock, design, bench, coverage, mutants)" \
  signoff_step build/ci/signoff_sources --only lock,design,bench,coverage,mutants
start_step "four-state reset check" make four-state
start_step "make signoff's verdict script on made-up step folders" make signoff-verdict-test
start_step "flow through global placement and the floorplan check" make ci-flow
finish_step "four-state reset check"
finish_step "make signoff's verdict script on made-up step folders"
finish_step "sign-off of the sources (lock, design, bench, coverage, mutants)"
finish_step "flow through global placement and the floorplan check"

# both read the placed database
start_step "scan shift through every chain" make scan-shift
start_step "early sign-off on the placed database" make early
finish_step "scan shift through every chain"
finish_step "early sign-off on the placed database"

echo "ci: $(( $(date +%s) - ci_start )) s in all"
echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
