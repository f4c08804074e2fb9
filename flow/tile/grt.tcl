source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]

flow_open [flow_setting FLOW_CORNERS]
set ::clock_tree_built 1
flow_constraints
set reports [flow_setting FLOW_BUILD]/reports

# GLOBAL ROUTE
file delete {*}[glob -nocomplain $reports/7_grt_congestion*.rpt]
set_global_routing_layer_adjustment [flow_setting FLOW_SIGNAL_LAYERS] [flow_setting FLOW_GRT_ADJUSTMENT]
global_route -verbose -congestion_report_file $reports/7_grt_congestion.rpt
estimate_parasitics -global_routing

# REPAIR
global_route -start_incremental
timing_repair_design
repair_timing -setup -setup_margin [flow_setting FLOW_SETUP_MARGIN]
repair_timing -hold -hold_margin [flow_setting FLOW_HOLD_MARGIN]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_repaired.rpt
check_placement -verbose
flow_connect_supplies

# The router writes a congestion report only where gcells overflow, and stops unless congestion is allowed.
set overflow 0
foreach report [glob -nocomplain $reports/7_grt_congestion*.rpt] {
    incr overflow [flow_drc_count $report]
}

# REPORTS
estimate_parasitics -global_routing
flow_check_constraints $reports/7_grt_check_setup.txt
set figures [timing_stage_reports 7_grt clk scan_en]

flow_save 7_grt
flow_figures 7_grt [dict merge $figures [dict create \
    overflow_gcells $overflow \
    cell_area_um2 [flow_cell_area] \
    slvt_share [flow_slvt_share] \
    utilisation [expr {[flow_cell_area {CORE CORE_WELLTAP}] / [flow_core_area]}] \
    instances [llength [[ord::get_db_block] getInsts]]]]
