source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]

flow_open [flow_setting FLOW_CORNERS]
set ::clock_tree_built 1
flow_constraints
set reports [flow_setting FLOW_BUILD]/reports

# DETAILED ROUTE
detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1
set violations [flow_drc_count $reports/8_route_drc.rpt]
flow_save 8_route

# REPORTS
# Extraction comes after the database is written, because it drops the router's patches.
timing_extract $reports/8_route.spef [flow_setting FLOW_CORNERS]
set figures [timing_stage_reports 8_route clk scan_en]
flow_figures 8_route [dict merge $figures [dict create \
    drc_violations $violations \
    cell_area_um2 [flow_cell_area] \
    slvt_share [flow_slvt_share] \
    utilisation [expr {[flow_cell_area {CORE CORE_WELLTAP}] / [flow_core_area]}] \
    instances [llength [[ord::get_db_block] getInsts]]]]
