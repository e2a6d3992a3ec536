#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

logs=${SIGNOFF_LOGS:-build/signoff/logs}
dry=${SIGNOFF_DRY:-0}
summary_only=${SIGNOFF_SUMMARY:-0}
only=${SIGNOFF_ONLY:-}

# steps by name, with the reader of each log
names=()
declare -A commands readers
step() {
  names+=("$1")
  readers[$1]=$2
  commands[$1]=$3
}

# flow
# Both levels are cleared first, so that every later step judges layouts
# built from the sources checked out now and not an older build. Every other
# step needs the flow, so a failure here ends the run.
step flow "read_flow" \
  "rm -rf build/flow/dcc_slice build/flow/dcc_walker && make walker-final TOOL_THREADS=${TOOL_THREADS:-8}"
blocking=" flow "

# sign-off, one level at a time
# The top's run takes about 20 GB, so the two levels never run together.
step dcc_slice "read_signoff" \
  "signoff run signoff/dcc_slice.toml --record --out build/signoff/dcc_slice"
step dcc_walker "read_signoff" \
  "signoff run signoff/dcc_walker.toml --record -j 6 --out build/signoff/dcc_walker"

# own checks
step floorplan-slice "read_passes '^check_floorplan: .* passes$' 1" "make floorplan-check-slice"
step floorplan-walker "read_passes '^check_floorplan: .* passes$' 1" "make floorplan-check-walker"
step flow-check-slice "read_passes '^pass dcc_slice ' 3" "make flow-check-slice"
step flow-check-walker "read_passes '^pass dcc_walker ' 3" "make flow-check-walker"
step metrics-slice-utilization "read_passes '^metrics_utilization: passes$' 1" "make metrics-slice-utilization"
step metrics-slice-slvt "read_passes '^metrics_slvt: passes$' 1" "make metrics-slice-slvt"
step metrics-slice-clock "read_passes '^metrics_clock: passes$' 1" "make metrics-slice-clock"
step metrics-walker-slvt "read_passes '^metrics_slvt: passes$' 1" "make metrics-walker-slvt"
step metrics-walker-clock "read_passes '^metrics_clock: passes$' 1" "make metrics-walker-clock"
step metrics-walker-clock-fast "read_passes '^metrics_clock: passes$' 1" "make metrics-walker-clock-fast"
step flat-timing "read_passes '^flat_timing: passes$' 3" "make flat-timing"
step scan-shift-slice "read_passes '^scan shift: .*, 0 chains failed$' 1" "make scan-shift-slice"
step scan-shift-walker "read_passes '^scan shift: .*, 0 chains failed$' 1" \
  "make scan-shift-walker GATESIM_WALKER_NETLIST=build/flow/dcc_walker/final/dcc_walker.v"
step reset-x-slice "read_passes '^reset x: .*, 0 control outputs unknown$' 1" "make reset-x-slice"
step reset-x-walker "read_passes '^reset x: .*, 0 control outputs unknown$' 1" \
  "make reset-x-walker GATESIM_WALKER_NETLIST=build/flow/dcc_walker/final/dcc_walker.v"
step equiv-slice "read_passes '^slice: exit 0 after [0-9]+ s$' 1" "make equiv-slice"
# The top's proof takes the slice's views by their full path, which no flow
# rule makes, so a source edited during the run cannot start the flow again.
step equiv-walker "read_passes '^walker: exit 0 after [0-9]+ s$' 1" \
  "make equiv-walker EQUIV_SLICE_VIEWS=$PWD/build/flow/dcc_slice/final"
step equiv-walker-paired "read_passes '^paired: exit 0 after [0-9]+ s$' 1" \
  "make equiv-walker-paired EQUIV_SLICE_VIEWS=$PWD/build/flow/dcc_slice/final"
step latency-check "read_passes '^PASS latency ' 1" "make latency-check"

# readers
# Each prints one verdict and returns 0 only for a pass. It is given the
# step's log and exit status.
read_flow() {
  local log=$1 status=$2 file
  local gds="build/flow/dcc_slice/final/dcc_slice.gds build/flow/dcc_walker/final/dcc_walker.gds"
  if [ "$status" -ne 0 ]; then
    echo "FAIL, exit $status$(grep -m 1 '^make: \*\*\*' "$log" | sed 's/^/, /')"
    return 1
  fi
  for file in $gds; do
    if [ ! -s "$file" ]; then
      echo "FAIL, no $file"
      return 1
    fi
  done
  echo pass
}

read_signoff() {
  local log=$1 status=$2 last
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
  case $last in
    "SIGNOFF PASS" | "SIGNOFF PASS "*)
      if [ "$status" -ne 0 ]; then
        echo "$last, but exit $status"
        return 1
      fi
      echo "$last"
      return 0 ;;
    "SIGNOFF "*)
      echo "$last"
      return 1 ;;
  esac
  echo "FAIL, no verdict as the last line (exit $status)"
  return 1
}

# An own check exits 0 on a miss that signoff/pending lists, so its 'listed'
# line is shown as open and counts against the run, as an open verdict does.
read_passes() {
  local pattern=$1 wanted=$2 log=$3 status=$4 found
  if [ "$status" -ne 0 ]; then
    if grep -q '^FAIL' "$log"; then
      echo "FAIL, $(grep -m 1 '^FAIL' "$log" | cut -c 6-)"
    else
      echo "FAIL, exit $status"
    fi
    return 1
  fi
  if grep -q '^listed' "$log"; then
    echo "open, $(grep -m 1 '^listed' "$log" | cut -c 9-)"
    return 1
  fi
  if grep -q '^FAIL' "$log"; then
    echo "FAIL, $(grep -m 1 '^FAIL' "$log" | cut -c 6-)"
    return 1
  fi
  found=$(grep -c -E "$pattern" "$log")
  if [ "$found" -lt "$wanted" ]; then
    echo "FAIL, $found of $wanted pass lines in the log"
    return 1
  fi
  echo pass
}

verdict() {
  local name=$1 log=$logs/$1.log status seconds result passed
  if [ ! -e "$logs/$name.status" ]; then
    if [ -e "$log" ]; then
      echo "FAIL, no exit status (stopped while running)"
    else
      echo "not run"
    fi
    return 1
  fi
  read -r status seconds < "$logs/$name.status"
  if ! [[ "$status" =~ ^[0-9]+$ ]]; then
    echo "FAIL, unreadable exit status"
    return 1
  fi
  if [ ! -r "$log" ]; then
    echo "FAIL, no log"
    return 1
  fi
  result=$(eval "${readers[$name]} \"\$log\" \"\$status\"")
  passed=$?
  if [ -z "$result" ]; then
    echo "FAIL, the log could not be read"
    return 1
  fi
  echo "$result"
  return $passed
}

selected() {
  [ -z "$only" ] || [[ " $only " == *" $1 "* ]]
}

for name in $only; do
  if [ -z "${commands[$name]+set}" ]; then
    echo "signoff_all: no step $name; the steps are: ${names[*]}" >&2
    exit 2
  fi
done

# dry run
if [ "$dry" = 1 ]; then
  for name in "${names[@]}"; do
    selected "$name" || continue
    echo "$name: ${commands[$name]} > $logs/$name.log"
  done
  echo "dry run, nothing was run"
  exit 0
fi

# steps
if [ "$summary_only" != 1 ]; then
  rm -rf "$logs"
  mkdir -p "$logs"
  for name in "${names[@]}"; do
    selected "$name" || continue
    echo "$name: ${commands[$name]}"
    start=$SECONDS
    bash -c "${commands[$name]}" > "$logs/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$logs/$name.status"
    result=$(verdict "$name")
    passed=$?
    echo "$name: $result after $((SECONDS - start)) s, log $logs/$name.log"
    if [ $passed -ne 0 ] && [[ "$blocking" == *" $name "* ]]; then
      echo "$name failed, so the steps after it were not run"
      break
    fi
  done
fi

# summary
failed=0
echo
for name in "${names[@]}"; do
  result=$(verdict "$name") || failed=$((failed + 1))
  printf '%-26s %s\n' "$name" "$result"
done
test $failed -eq 0
