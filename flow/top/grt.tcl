set clock_tree_built 1
source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/supplies.tcl
source $::env(TOP_COMMON)/open.tcl
source $::env(TOP_COMMON)/timing.tcl
set block [ord::get_db_block]
set reports $::env(TOP_OUT)/reports

# SETTINGS
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_GRT_ADJUSTMENT)

# GLOBAL ROUTE
file delete {*}[glob -nocomplain $reports/grt_congestion*.rpt]
global_route -verbose -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing
set hold_buffers_before [hold_buffer_count]

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt
check_placement -verbose
connect_top_supplies

# The router writes a congestion report only where gcells overflow.
set overflow 0
foreach report [glob -nocomplain $reports/grt_congestion*.rpt] {
  incr overflow [flow_drc_count $report]
}

# REPORTS
estimate_parasitics -global_routing
set figures [timing_stage_reports grt clk {scan_en scan_mode rst_n rst_axi_n rail_ack}]
dict set figures overflow_gcells $overflow
dict set figures hold_buffers [hold_buffer_count]
dict set figures hold_buffers_added [expr {[hold_buffer_count] - $hold_buffers_before}]
dict set figures cell_area_um2 [flow_cell_area]
dict set figures slvt_share [flow_slvt_share]
dict set figures instances [llength [$block getInsts]]
flow_figures grt $figures
puts "grt: $figures"

# OUTPUT
write_db $::env(TOP_OUT)/grt.odb
write_def $::env(TOP_OUT)/grt.def
