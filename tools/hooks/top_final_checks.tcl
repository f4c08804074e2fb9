# Router's checker and a metal trace of the final database, ahead of extraction.
detailed_route -check_only -output_drc $::env(TOP_OUT)/reports/final_drc.rpt
set wiring_faults [check_wiring -verbose]
set wiring_report [open $::env(TOP_OUT)/reports/final_wiring.txt w]
puts $wiring_report "wiring faults $wiring_faults"
close $wiring_report
