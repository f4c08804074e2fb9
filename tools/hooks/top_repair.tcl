# Register by register, whether logic, wire or skew costs the time on each failing path.
report_failing_paths -format tsv -file $::env(TOP_OUT)/reports/place_failing_paths.tsv
