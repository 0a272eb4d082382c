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

# Releases 1.1, 2.0, 2.1 and 3.1: the patched sources against their own
# limits, beside the other checks, since each bench mostly waits on one long
# compile
step eco-source make eco-source grade-design
mkdir -p build/signoff
signoff run signoff/rxdf_eco.toml --only lock,design,bench --out build/signoff/ci-eco > build/signoff/ci-eco.log 2>&1 &
eco_function=$!
signoff run signoff/rxdf_1g25.toml --only lock,design,bench --out build/signoff/ci-1g25 > build/signoff/ci-1g25.log 2>&1 &
grade_function=$!
signoff run signoff/rxdf_1g25lp.toml --only lock,design,bench --out build/signoff/ci-1g25lp > build/signoff/ci-1g25lp.log 2>&1 &
power_function=$!
signoff run signoff/rxdf_1g25n_eco.toml --only lock,design,bench --out build/signoff/ci-1g25n_eco > build/signoff/ci-1g25n_eco.log 2>&1 &
irq_function=$!

# Release 3.0: its lock, and its floorplan through global placement, beside
# release 1.0's flow
step lock-1g25n signoff run signoff/rxdf_1g25n.toml --only lock --out build/signoff/ci-1g25n
( make VARIANT=1g25n place && make VARIANT=1g25n check-floorplan ) > build/signoff/ci-narrow.log 2>&1 &
narrow_floorplan=$!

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

# Background checks, waited for in turn
finish() {
  local name=$1 job=$2 config=$3
  echo "==== $name: signoff run signoff/$config.toml --only lock,design,bench"
  if wait "$job"; then
    cat "build/signoff/ci-$name.log"
    echo "==== $name: passed"
    passed=$((passed + 1))
  else
    cat "build/signoff/ci-$name.log"
    echo "==== $name: failed"
    failed=$((failed + 1))
  fi
}

echo "==== floorplan-1g25n: make VARIANT=1g25n place check-floorplan"
if wait "$narrow_floorplan"; then
  sed -n '/^PASS\|^FAIL\|chain /p' build/signoff/ci-narrow.log
  echo "==== floorplan-1g25n: passed"
  passed=$((passed + 1))
else
  tail -40 build/signoff/ci-narrow.log
  echo "==== floorplan-1g25n: failed"
  failed=$((failed + 1))
fi

finish eco "$eco_function" rxdf_eco
finish 1g25 "$grade_function" rxdf_1g25
finish 1g25lp "$power_function" rxdf_1g25lp
finish 1g25n_eco "$irq_function" rxdf_1g25n_eco

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
