source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]

flow_open
flow_constraints
set reports [flow_setting FLOW_BUILD]/reports

# REPAIR
# Each port first gets a buffer of its own, so that the level above sees one small load and a known drive
# at every pin. Then slew, load and fanout (scan_en and the reset get their buffer trees here), then setup
# against ideal clocks with a margin for the tree and the routes still to come.
estimate_parasitics -placement
buffer_ports
timing_repair_design
repair_timing -setup -setup_margin [flow_setting FLOW_SETUP_MARGIN]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
flow_connect_supplies

# REPORTS
estimate_parasitics -placement
flow_check_constraints $reports/5_place_check_setup.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
    > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt
set worst [timing_worst_paths 20 $reports/5_place_worst_paths.txt]
flow_hook place_reports

flow_save 5_place
flow_write_netlist 5_place
flow_figures 5_place [dict merge $worst [dict create \
    cell_area_um2 [flow_cell_area] \
    utilisation [expr {[flow_cell_area {CORE CORE_WELLTAP}] / [flow_core_area]}] \
    instances [llength [[ord::get_db_block] getInsts]]]]
