# clock tree
# A -max_skew of 0 builds the tree with no skew on purpose, which the tree
# builder would otherwise spend on the data paths, and repair keeps it.
proc hook_cts_options {} {
  return [list -max_skew $::env(CTS_MAX_SKEW)]
}

# hold repair
# By default hold repair also pads ends that already meet the margin, which
# put thousands of buffers on the scan paths and crowded the edge channel
# under the south-row macros. Only the ends that miss are repaired.
proc hook_hold_options {} {
  return -hold_missed_only
}

proc hook_route_hold_options {} {
  return -hold_missed_only
}

# repair after routing
# The repair extracts with the kit's max rules alone, and its hold margin
# covers the fast corner's lighter wires. The stage then extracts each
# corner with its own rules. The rounds that -more_rounds adds go to slew and
# capacitance limits that the first rounds leave (171 pins fell to 46 on the
# global route of run r07).
proc hook_route_repair {} {
  repair_routed_timing -rounds $::env(ROUTE_REPAIR_ROUNDS) -more_rounds \
    -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RC_RULES_MAX)] \
    -hold_args [hook_route_hold_options] \
    -route_args [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}
