#!/usr/bin/env bash
# Runs every CI step in order, keeps going after a failure, and ends with a
# count of the steps that passed and failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/      /'
  fi
}

# sign-off checks on the sources
step walker_bench signoff run signoff/dcc_walker.toml --only lock,design,bench --out build/signoff/walker-bench
step slice_design signoff run signoff/dcc_slice.toml --only lock,design --out build/signoff/slice-design
step walker_mutants signoff run signoff/dcc_walker.toml --only mutants -j 8 --out build/signoff/walker-mutants

# unit testbenches of the encoder, the slice and the order tracker
step unit make -j 4 unit

# flow at full size, as far as it goes
step slice_flow make slice
step walker_flow make walker
step slice_route make slice-final-views

# constraints and taps on each placed level
step slice_early signoff run signoff/dcc_slice.toml --early build/flow/dcc_slice/placed.def --out build/signoff/slice-early
step walker_early signoff run signoff/dcc_walker.toml --early build/flow/dcc_walker/placed.def --out build/signoff/walker-early

# the floorplan check must fail on a bad input
step floorplan_check_case make check-floorplan-case

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps:$failures"
  exit 1
fi
