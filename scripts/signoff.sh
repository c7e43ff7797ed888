#!/bin/bash
set -u
cd "$(dirname "$0")/.."

logs=build/signoff_logs
mkdir -p "$logs"
failed=()

# the design from its sources to GDS, and ECO 2 on its final database
if ! make gds eco2-sources eco2-gds > "$logs/flow.log" 2>&1; then
  tail -20 "$logs/flow.log"
  echo "the flow did not reach the GDS of the base and of the ECO"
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

# the same checks on ECO 2, its proofs against the patched RTL, the patched testbench on release 1.5's RTL,
# the spare report with the used spares as logic, and the GDS layers that differ from release 1.5's
for target in eco2-check-cells eco2-check-floorplan eco2-check-clocks eco2-scan-shift eco2-xcheck eco2-equiv \
  eco2-equiv-fault eco2-bench-on-base eco2-spare-report eco2-spare-report-fault gds-layers gds-layers-fault; do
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
signoff run signoff/tideway_hog_eco2.toml -j 5 ${SIGNOFF_ARGS:-} > "$logs/signoff_tideway_hog_eco2.log" 2>&1 &
eco=$!
wait $base || failed+=("signoff tideway_hog")
wait $eco || failed+=("signoff tideway_hog_eco2")
cat "$logs/signoff_tideway_hog.log" "$logs/signoff_tideway_hog_eco2.log"

# the power aims against this sign-off run, and the power breakdown from its instance table, each also
# seen to fail on a bad input
for target in check-power check-power-fault power-breakdown power-breakdown-fault eco2-check-power; do
  if make "$target" > "$logs/$target.log" 2>&1; then
    echo "PASS $target$(grep -h -m1 -E '^power check: .* [1-9][0-9]* open$' "$logs/$target.log" | sed 's/^power check:/,/')"
  else
    echo "FAIL $target, see $logs/$target.log"
    failed+=("$target")
  fi
done

# the hand-off views of the base and of the ECO, checked against these sign-off runs, their check seen to
# fail on bad views, and the pin contract against both abstracts
for target in handoff check-handoff check-handoff-fault check-pins check-pins-fault eco2-handoff eco2-check-handoff \
  eco2-check-pins; do
  if make "$target" > "$logs/$target.log" 2>&1; then
    echo "PASS $target"
  else
    echo "FAIL $target, see $logs/$target.log"
    failed+=("$target")
  fi
done

echo "failed: ${failed[*]:-none}"
[ ${#failed[@]} -eq 0 ]
