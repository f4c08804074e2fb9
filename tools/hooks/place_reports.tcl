# Register by register, whether logic, wire or skew costs the time on each failing path.
report_failing_paths -format tsv -file [flow_setting FLOW_BUILD]/reports/5_place_failing_paths.tsv
