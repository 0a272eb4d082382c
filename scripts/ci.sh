#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : checks run on every landing
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

variant=1g25r
config=rxdf_1g25r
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

# Release 3.2's sources, then its lock, design and bench beside the flow,
# since the bench mostly waits on one long compile
step sources make repair-source grade-design
mkdir -p build/signoff
signoff run signoff/$config.toml --only lock,design,bench --out build/signoff/ci-function \
  > build/signoff/ci-function.log 2>&1 &
function_checks=$!

# Four-state reset on the repaired sources
step xcheck make xcheck XCHECK_SOURCE=build/repair/source

# Flow through global placement, then its netlist against the RTL
step flow make VARIANT=$variant ci-flow
step equivalence make VARIANT=$variant equivalence

# Constraints and taps before routing, on release 1.0's placed design
step early make early

# Placed design against the floorplan and scan targets
step floorplan make VARIANT=$variant check-floorplan

echo "==== function: signoff run signoff/$config.toml --only lock,design,bench"
if wait "$function_checks"; then
  cat build/signoff/ci-function.log
  echo "==== function: passed"
  passed=$((passed + 1))
else
  cat build/signoff/ci-function.log
  echo "==== function: failed"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
