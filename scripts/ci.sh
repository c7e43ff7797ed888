#!/bin/bash
set -u
cd "$(dirname "$0")/.."

logs=build/ci
results=$logs/results
rm -rf "$results"
mkdir -p "$results"
lanes=()

# step NAME NEEDS COMMAND...
# NEEDS lists the steps whose output COMMAND reads. When one of them did not pass, the step fails
# without running, so that steps beside it never rebuild a missing stage at the same time.
step() {
  local name=$1 needs=$2
  shift 2
  local start=$SECONDS need
  for need in $needs; do
    if [ "$(cat "$results/$need" 2>/dev/null)" != PASS ]; then
      echo FAIL > "$results/$name"
      echo "FAIL $name (not run, $need did not pass)"
      return 1
    fi
  done
  echo RUNNING > "$results/$name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo PASS > "$results/$name"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo FAIL > "$results/$name"
    # one write, so that the lines of a step beside it cannot fall in between
    printf '%s\n' "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:" \
      "$(tail -20 "$logs/$name.log" | sed 's/^/    /')"
    return 1
  fi
}

# lane NAME FUNCTION: the function's steps in order, beside the rest
lane() {
  ( "$2"; exit 0 ) &
  lanes+=("$1:$!")
}

# a verdict of FAIL or ERROR exits non-zero
signoff_step() {
  local out=$1
  shift
  signoff run signoff/tideway_hog.toml --out "$out" "$@"
}

# Thread counts: the flow's stages take 8 threads, synthesis 4, and the jobs beside them
# share the other cores of a 15-core machine.

# tools and the restricted views, which every later step reads
step tools "" make tools-check
step views "" make views

# function checks beside synthesis and placement
mutants() {
  step mutants "" signoff_step build/signoff/ci_mutants --only mutants -j 4
}
function_checks() {
  step function "" signoff_step build/signoff/ci_function --only lock,design,bench -j 3
  step lane_bench "" make lane-bench
  step held_row_fault "" make bench-held-row-fault
  step busy_fault "" make bench-busy-fault
  step coverage "" signoff_step build/signoff/ci_coverage --only coverage -j 3
}
lane mutants mutants
lane function function_checks

# own checks, each shown to fail on a bad input
step cell_list_fault views make check-cells-fault
step floorplan_check_fault "" make check-floorplan-bad
step tools_check_fault "" make tools-check-fault
step power_check_fault "" make check-power-fault

# flow at full size through placement
step synth views make synth
step cells_synth synth make check-cells-synth
step floorplan synth make floorplan
step scan floorplan make scan
step place scan make place

# checks of the placement beside the clock tree
placement_checks() {
  step cells_place place make check-cells-place
  step floorplan_check place make check-floorplan
  step early place signoff_step build/signoff/ci_early --early build/place/place.def -j 3
}
lane placement placement_checks

# clock tree, routing and the ECO stage
step cts place make cts
step route cts make route
step eco route make eco
step finish eco make finish

# checks of the final layout, side by side
# The sign-off command's layout and timing checks run as two commands. In one command they waited for
# each other's memory allowance, which holds about six sessions on the routed database, so the routing
# check's tiles, which run one after another, started late.
layout_signoff() {
  step layout finish signoff_step build/signoff/ci_layout -j 5 --only placement,macros,grid,routing,antenna
}
timing_signoff() {
  step timing finish signoff_step build/signoff/ci_timing -j 6 --only sdc,constrained,slack,clocks,electrical
}
simulations() {
  step cells_all finish make check-cells
  step scan_shift finish make scan-shift
  step scan_shift_fault finish make scan-shift-fault
  step xcheck finish make xcheck
  step xcheck_fault finish make xcheck-fault
  step spare_report finish make spare-report
  step spare_report_fault spare_report make spare-report-fault
  step pins finish make check-pins
  step pins_fault pins make check-pins-fault
}
proofs_and_clocks() {
  step equiv finish make equiv
  step equiv_fault finish make equiv-fault
  step equiv_fault_register equiv make equiv-fault-register
  step equiv_synth_fault_register equiv make equiv-synth-fault-register
  step clocks finish make check-clocks
  step clocks_fault finish make check-clocks-fault
}
lane layout layout_signoff
lane timing timing_signoff
lane simulations simulations
lane proofs proofs_and_clocks

passed=0
failed=0
failures=()

# A lane exits 0 unless it was killed, which leaves its step RUNNING and the later ones unrun.
for entry in "${lanes[@]}"; do
  if ! wait "${entry#*:}"; then
    echo "FAIL lane ${entry%%:*} was killed"
    failed=$((failed + 1))
    failures+=("lane_${entry%%:*}")
  fi
done

for file in "$results"/*; do
  name=$(basename "$file")
  case $(cat "$file") in
    PASS) passed=$((passed + 1)) ;;
    RUNNING)
      echo "FAIL $name (did not finish)"
      failed=$((failed + 1))
      failures+=("$name")
      ;;
    *)
      failed=$((failed + 1))
      failures+=("$name")
      ;;
  esac
done

echo "CI took $((SECONDS / 60)) min $((SECONDS % 60)) s"
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
