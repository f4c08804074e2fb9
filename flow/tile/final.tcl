source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]

flow_open [flow_setting FLOW_CORNERS]
set ::clock_tree_built 1
flow_constraints
set reports [flow_setting FLOW_BUILD]/reports

# FILL
# Every gap in the rows gets a filler, so that wells and implants run on without a break.
filler_placement [flow_setting FLOW_FILL_CELLS]
flow_connect_supplies
check_placement -verbose

# FINAL DATABASE
set build [flow_setting FLOW_BUILD]
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat [flow_setting FLOW_PHYSICAL_CELLS] [flow_setting FLOW_FILL_CELLS]] $build/final.v
flow_hook final_checks

# REPORTS
timing_extract $reports/final.spef [flow_setting FLOW_CORNERS]
set figures [timing_stage_reports final clk scan_en]
flow_figures final [dict merge $figures [spare_figures spare] [dict create \
    cell_area_um2 [flow_cell_area] \
    slvt_share [flow_slvt_share] \
    utilisation [expr {[flow_cell_area {CORE CORE_WELLTAP}] / [flow_core_area]}] \
    instances [llength [[ord::get_db_block] getInsts]]]]
