#!/bin/bash
set -u
cd "$(dirname "$0")/.."

logs=build/signoff_logs
mkdir -p "$logs"
failed=()

# the design from its sources to GDS, and ECO 1 on its final database
if ! make gds eco1-gds > "$logs/flow.log" 2>&1; then
  tail -20 "$logs/flow.log"
  echo "the flow did not reach the GDS of the base and of the ECO"
  exit 1
fi

# the project's own checks
# the clock check passes with open figures, which it names
for target in check-cells check-floorplan check-clocks scan-shift xcheck equiv; do
  if make "$target" > "$logs/$target.log" 2>&1; then
    echo "PASS $target$(grep -h -m1 -E '^clock check: .* [1-9][0-9]* open$' "$logs/$target.log" | sed 's/^clock check:/,/')"
  else
    echo "FAIL $target, see $logs/$target.log"
    failed+=("$target")
  fi
done

# the same checks on ECO 1
for target in eco1-sources eco1-check-cells eco1-check-floorplan eco1-check-clocks eco1-scan-shift eco1-xcheck eco1-equiv \
  eco1-equiv-fault; do
  if make "$target" > "$logs/$target.log" 2>&1; then
    echo "PASS $target$(grep -h -m1 -E '^clock check: .* [1-9][0-9]* open$' "$logs/$target.log" | sed 's/^clock check:/,/')"
  else
    echo "FAIL $target, see $logs/$target.log"
    failed+=("$target")
  fi
done

# the sign-off command, every check in both modes and at every corner, for the base and for the ECO side by
# side, each into a log of its own that is shown when both have ended; SIGNOFF_ARGS adds options, such as
# --record after a change that moves the figures (the command locks runs/signoff.csv while it writes its rows)
signoff run signoff/tideway_hog.toml -j 6 ${SIGNOFF_ARGS:-} > "$logs/signoff_tideway_hog.log" 2>&1 &
base=$!
signoff run signoff/tideway_hog_eco1.toml -j 5 ${SIGNOFF_ARGS:-} > "$logs/signoff_tideway_hog_eco1.log" 2>&1 &
eco=$!
wait $base || failed+=("signoff tideway_hog")
wait $eco || failed+=("signoff tideway_hog_eco1")
cat "$logs/signoff_tideway_hog.log" "$logs/signoff_tideway_hog_eco1.log"

# the power aims against this sign-off run, and the power breakdown from its instance table, each also
# seen to fail on a bad input
for target in check-power check-power-fault power-breakdown power-breakdown-fault eco1-check-power; do
  if make "$target" > "$logs/$target.log" 2>&1; then
    echo "PASS $target$(grep -h -m1 -E '^power check: .* [1-9][0-9]* open$' "$logs/$target.log" | sed 's/^power check:/,/')"
  else
    echo "FAIL $target, see $logs/$target.log"
    failed+=("$target")
  fi
done

# the hand-off views of the base and of the ECO, checked against these sign-off runs, and their check seen
# to fail on bad views
for target in handoff check-handoff check-handoff-fault; do
  if make "$target" > "$logs/$target.log" 2>&1; then
    echo "PASS $target"
  else
    echo "FAIL $target, see $logs/$target.log"
    failed+=("$target")
  fi
done

echo "failed: ${failed[*]:-none}"
[ ${#failed[@]} -eq 0 ]
