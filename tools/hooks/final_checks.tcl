# Router's checker and a metal trace of the final database, ahead of extraction.
detailed_route -check_only -output_drc [flow_setting FLOW_BUILD]/reports/final_drc.rpt
set wiring_faults [check_wiring -verbose]
set wiring_report [open [flow_setting FLOW_BUILD]/reports/final_wiring.txt w]
puts $wiring_report "wiring faults $wiring_faults"
close $wiring_report
