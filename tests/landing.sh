#!/usr/bin/env bash
# Landing checks of dedup_engine. Each step runs even when an earlier one fails, and the run
# ends with a count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step "model tests" python3 -m pytest -q tests
step "sign-off lock, design, bench, coverage, mutants" make --no-print-directory bench-ci
step "synthesis" make --no-print-directory synth
step "four banks: synthesis, bank select timing and bench" make --no-print-directory banks4
step "placement and trial route" make --no-print-directory trial-route
step "placed timing against the open items" make --no-print-directory place-check
step "floorplan and scan targets" make --no-print-directory floorplan-check
step "sign-off early on the placed layout" make --no-print-directory place-early
step "equivalence of the placed netlist" make --no-print-directory equiv-placed
step "clock tree and routing" make --no-print-directory route
step "routed layout against the open items" make --no-print-directory route-check
step "equivalence of the routed netlist" make --no-print-directory equiv-routed
step "four-state reset simulation" make --no-print-directory reset-sim
step "scan shift through every chain" make --no-print-directory scan-sim

if [ ${#failures[@]} -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
