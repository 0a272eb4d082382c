#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : checks run on every landing
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

placed_def=build/flow/rxdf_placed.def
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "==== $name: $*"
  if "$@"; then
    echo "==== $name: passed"
    passed=$((passed + 1))
  else
    echo "==== $name: failed"
    failed=$((failed + 1))
  fi
}

# Release 1.1: the patched sources against the same limits, beside the
# other checks, since its bench mostly waits on one long compile
step eco-source make eco-source
mkdir -p build/signoff
signoff run signoff/rxdf_eco.toml --only lock,design,bench --out build/signoff/ci-eco > build/signoff/ci-eco.log 2>&1 &
eco_function=$!

# Function: lock, design, bench, mutants and coverage
function_checks=lock,design,bench,mutants,coverage
step function signoff run signoff/rxdf.toml --only "$function_checks" --out build/signoff/ci-function

# Flow through global placement, then its netlist against the RTL
step flow make ci-flow
step equivalence make equivalence

# Constraints and taps on the placed design
step early signoff run signoff/rxdf.toml --early "$placed_def" --out build/signoff/ci-early

# Placed design against the floorplan and scan targets
step floorplan make check-floorplan

echo "==== eco-function: signoff run signoff/rxdf_eco.toml --only lock,design,bench"
if wait $eco_function; then
  cat build/signoff/ci-eco.log
  echo "==== eco-function: passed"
  passed=$((passed + 1))
else
  cat build/signoff/ci-eco.log
  echo "==== eco-function: failed"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
