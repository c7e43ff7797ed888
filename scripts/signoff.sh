#!/bin/bash
set -u
cd "$(dirname "$0")/.."

logs=build/signoff_logs
mkdir -p "$logs"
failed=()

# the design from its sources to GDS
if ! make gds > "$logs/flow.log" 2>&1; then
  tail -20 "$logs/flow.log"
  echo "the flow did not reach the GDS"
  exit 1
fi

# the project's own checks
# the clock check passes with open figures, which it names
for target in check-cells check-floorplan check-clocks scan-shift xcheck equiv equiv-fault equiv-fault-register \
  equiv-synth-fault-register spare-report spare-report-fault; do
  if make "$target" > "$logs/$target.log" 2>&1; then
    echo "PASS $target$(grep -h -m1 -E '^clock check: .* [1-9][0-9]* open$' "$logs/$target.log" | sed 's/^clock check:/,/')"
  else
    echo "FAIL $target, see $logs/$target.log"
    failed+=("$target")
  fi
done


# the sign-off command, every check in both modes and at every corner; SIGNOFF_ARGS adds options, such as
# --record after a change that moves the figures
signoff run signoff/tideway_hog.toml -j 10 ${SIGNOFF_ARGS:-} > "$logs/signoff_tideway_hog.log" 2>&1 \
  || failed+=("signoff tideway_hog")
cat "$logs/signoff_tideway_hog.log"

# the power aims against this sign-off run, and the power breakdown from its instance table, each also
# seen to fail on a bad input
for target in check-power check-power-fault power-breakdown power-breakdown-fault; do
  if make "$target" > "$logs/$target.log" 2>&1; then
    echo "PASS $target$(grep -h -m1 -E '^power check: .* [1-9][0-9]* open$' "$logs/$target.log" | sed 's/^power check:/,/')"
  else
    echo "FAIL $target, see $logs/$target.log"
    failed+=("$target")
  fi
done

# the hand-off views, checked against this sign-off run, and their check seen to fail on bad views
for target in handoff check-handoff check-handoff-fault check-pins check-pins-fault; do
  if make "$target" > "$logs/$target.log" 2>&1; then
    echo "PASS $target"
  else
    echo "FAIL $target, see $logs/$target.log"
    failed+=("$target")
  fi
done

echo "failed: ${failed[*]:-none}"
[ ${#failed[@]} -eq 0 ]
