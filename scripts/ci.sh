#!/bin/bash
set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -20 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# a verdict of FAIL or ERROR exits non-zero
signoff_step() {
  local out=$1
  shift
  signoff run signoff/tideway_hog.toml --out "$out" "$@"
}

# tools
step tools make tools-check

# the restricted views, which every later step reads
step views make views

# function checks, with mutants beside the flow since they need only the sources
step function signoff_step build/signoff/ci_function --only lock,design,bench
step lane_bench make lane-bench
step coverage signoff_step build/signoff/ci_coverage --only coverage
( signoff run signoff/tideway_hog.toml --out build/signoff/ci_mutants --only mutants -j 4 > "$logs/mutants.log" 2>&1; echo $? > "$logs/mutants.status" ) &
mutants_pid=$!

# own checks, each shown to fail on a bad input
step cell_list_fault make check-cells-fault
step floorplan_check_fault make check-floorplan-bad
step tools_check_fault make tools-check-fault

# flow at full size through placement
step synth make synth
step cells_synth make check-cells-synth
step floorplan make floorplan
step scan make scan
step place make place
step cells_place make check-cells-place
step floorplan_check make check-floorplan
step early signoff_step build/signoff/ci_early --early build/place/place.def

# clock trees, routing and the final views
step cts make cts
step route make route
step eco make eco
step finish make finish
step cells_all make check-cells
step layout signoff_step build/signoff/ci_layout --only placement,macros,grid,routing,antenna,sdc,constrained,slack,clocks,electrical
step scan_shift make scan-shift
step scan_shift_fault make scan-shift-fault
step xcheck make xcheck
step xcheck_fault make xcheck-fault
step equiv make equiv
step equiv_fault make equiv-fault
step clocks make check-clocks
step clocks_fault make check-clocks-fault
step handoff make handoff
step handoff_check make check-handoff SIGNOFF_REPORT=build/signoff/ci_layout/report.json
step handoff_check_fault make check-handoff-fault SIGNOFF_REPORT=build/signoff/ci_layout/report.json

wait "$mutants_pid"
mutants_status=$(cat "$logs/mutants.status" 2>/dev/null || echo 1)
if [ "$mutants_status" = 0 ]; then
  passed=$((passed + 1))
  echo "PASS mutants"
else
  failed=$((failed + 1))
  failures+=(mutants)
  echo "FAIL mutants, last lines of $logs/mutants.log:"
  tail -20 "$logs/mutants.log" | sed 's/^/    /'
fi

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
