# sourced after the placed timing reports, for the per-register summary
file mkdir $::env(BUILD_DIR)/reports
report_failing_paths -format tsv -max_count 40 -file $::env(BUILD_DIR)/reports/failing_paths.tsv
