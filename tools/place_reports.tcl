# The router's own reports after the placement checks: the paths within
# 50 ps of failing, by register, and its congestion estimate, which is
# reported and not held to a limit. Sourced by flow/place_checks.tcl, which
# sets out and lines.
report_failing_paths -format tsv -slack_max 50 -file $out/failing_paths.tsv
set routable [check_routability -report_file $out/congestion.rpt]
lappend lines "place note routable: $routable (see the log for the tightest place)"
