# Register-level list of the paths within 50 ps of the period, by the router's own report.
report_failing_paths -format tsv -slack_max 50 -file $::build_dir/reports/4_place_near_paths.tsv
