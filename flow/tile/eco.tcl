source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]

flow_open [flow_setting FLOW_CORNERS]
set ::clock_tree_built 1
flow_constraints
set reports [flow_setting FLOW_BUILD]/reports
set rules [flow_setting FLOW_RCX_RULES]

# ROUTED TIMING
timing_extract $reports/9_eco_before.spef [flow_setting FLOW_CORNERS]
set before [timing_worst_paths 20 $reports/9_eco_before_paths.txt]
puts "eco: before repair $before"

# REPAIR
# Setup and hold are repaired on extracted wires, and every round is routed and extracted again. The
# router's own checker then counts what is left.
if {![flow_hook route_eco]} {
    error "eco: no routed repair for this tool"
}
set violations [flow_drc_count $reports/9_eco_drc.rpt]
flow_save 9_eco

# REPORTS
timing_extract $reports/9_eco.spef [flow_setting FLOW_CORNERS]
set figures [timing_stage_reports 9_eco clk scan_en]
flow_figures 9_eco [dict merge $figures [dict create \
    drc_violations $violations \
    setup_slack_before_ps [dict get $before worst_setup_slack_ps] \
    hold_slack_before_ps [dict get $before worst_hold_slack_ps] \
    cell_area_um2 [flow_cell_area] \
    slvt_share [flow_slvt_share] \
    utilisation [expr {[flow_cell_area {CORE CORE_WELLTAP}] / [flow_core_area]}] \
    instances [llength [[ord::get_db_block] getInsts]]]]
