#!/usr/bin/env bash
# Runs every CI step in order, keeps going after a failure, and ends with a
# count of the steps that passed and failed. The top's bench, mutant and
# coverage sign-off runs in the background beside the flow, with a share of
# the cores, and is counted at the end.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

report() {
  local name=$1 status=$2 seconds=$3
  local log=build/ci/$name.log
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($seconds s), last lines of $log:"
    tail -25 "$log" | sed 's/^/      /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

background=()
background_step() {
  local name=$1
  shift
  (
    start=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/ci/$name.status"
  ) &
  background+=("$name")
}

finish_background() {
  wait
  local name status seconds
  for name in "${background[@]}"; do
    if [ -f "build/ci/$name.status" ]; then
      read -r status seconds < "build/ci/$name.status"
    else
      status=1
      seconds=0
      echo "no status written" >> "build/ci/$name.log"
    fi
    report "$name" "$status" "$seconds"
  done
}

# sign-off on the sources: the top's bench, mutants and coverage beside the flow
background_step walker_signoff signoff run signoff/dcc_walker.toml --only lock,design,bench,mutants,coverage \
  -j 6 --out build/signoff/walker-sources
step slice_design signoff run signoff/dcc_slice.toml --only lock,design --out build/signoff/slice-design

# unit testbenches of the encoder, the slice and the order tracker
step unit make -j 4 unit

# the top bench and the encoder and slice benches at 4 lanes, whose RTL
# branches the 8-lane layouts do not build
step lanes4 make lanes4-bench

# flow at full size through detailed routing and GDS at both levels
step flow make walker-final

# router DRC count and final slack of each routed level, against signoff/pending
step flow_check make -k flow-check

# constraints, taps and macros on each placed level
step slice_early signoff run signoff/dcc_slice.toml --early build/flow/dcc_slice/placed.def --out build/signoff/slice-early
step walker_early signoff run signoff/dcc_walker.toml --early build/flow/dcc_walker/placed.def \
  --out build/signoff/walker-early

# the project's own checks on the layouts
step metrics make -k metrics-slice metrics-walker
step flat_timing make flat-timing
step scan_shift make -k scan-shift GATESIM_WALKER_NETLIST=build/flow/dcc_walker/final/dcc_walker.v
step reset_x make -k reset-x GATESIM_WALKER_NETLIST=build/flow/dcc_walker/final/dcc_walker.v
step equiv make -k equiv-slice equiv-walker equiv-walker-paired

# hand-off views of both levels, read back, and the read-back's bad case
step handoff make handoff handoff-readback handoff-readback-case

# each own check must fail on its bad input
step check_cases make -k check-floorplan-case stamp-case flow-check-case metrics-cases gatesim-cases latency-check-case \
  equiv-case equiv-walker-case equiv-walker-paired-case integration-cases signoff-summary-case bench-cases \
  lanes4-cases lanes4-bench-case lanes-package-case

finish_background

# per-slice latencies from the workload run of the bench
step latency python3 scripts/check_latency.py "build/signoff/walker-sources/bench/run.test=workload.log"

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps:$failures"
  exit 1
fi
