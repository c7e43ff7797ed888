# placement reports
# report_failing_paths splits each late register's time into logic, wire and
# skew, which tells the RTL owners whether a path needs a stage or a move.
# check_routability routes a copy of the placement and lists the crowded
# places, the worst first.
proc hook_place_reports {dir} {
  report_failing_paths -format tsv -slack_max 0.5 -max_count 200 -file $dir/failing_paths.tsv
  check_routability -report_file $dir/congestion.rpt
}
