source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]

flow_open [flow_setting FLOW_CORNERS]
flow_constraints
estimate_parasitics -placement

# CLOCK TREE
clock_tree_synthesis -max_skew [flow_setting FLOW_CTS_MAX_SKEW]
puts "cts: [spare_flops_keep spare] spare flops kept"

# Port delays count from the mean arrival at the registers once the tree exists, so the constraints are
# read again behind it.
set ::clock_tree_built 1
flow_constraints
estimate_parasitics -placement

# REPAIR
timing_repair_design
repair_timing -setup -setup_margin [flow_setting FLOW_SETUP_MARGIN]
repair_timing -hold -hold_margin [flow_setting FLOW_HOLD_MARGIN]

# LEGALISATION
detailed_placement
check_placement -verbose
flow_connect_supplies

# REPORTS
estimate_parasitics -placement
flow_check_constraints [flow_setting FLOW_BUILD]/reports/6_cts_check_setup.txt
set figures [timing_stage_reports 6_cts clk scan_en]

flow_save 6_cts
flow_figures 6_cts [dict merge $figures [dict create \
    cell_area_um2 [flow_cell_area] \
    slvt_share [flow_slvt_share] \
    utilisation [expr {[flow_cell_area {CORE CORE_WELLTAP}] / [flow_core_area]}] \
    instances [llength [[ord::get_db_block] getInsts]]]]
