#!/usr/bin/env bash
# the checks that every landing runs; prints one line per step and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
log=build/ci
mkdir -p "$log"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log/$name.log:"
    tail -n 25 "$log/$name.log" | sed 's/^/  /'
  fi
}

# a verdict of SIGNOFF FAIL or ERROR exits non-zero; OPEN and PARTIAL exit 0
step function signoff run signoff/effingham_eq.toml -j "$jobs" --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
step xcheck bash scripts/xcheck.sh
step opens make check-opens-inputs
step verdict make check-verdict-inputs
step slew make check-slew-margin-inputs
step antenna make check-antenna-inputs check-antenna-gds-inputs
step formal make formal formal-fails
step flow make ci-flow THREADS="$jobs"
step early signoff run signoff/effingham_eq.toml -j "$jobs" --early build/effingham_eq/8_detail_place.odb --out build/signoff/ci-early
step floorplan make check-floorplan THREADS="$jobs"
step floorplan-inputs make check-floorplan-inputs THREADS="$jobs"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
