set clock_tree_built 1
source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/supplies.tcl
source $::env(TOP_COMMON)/open.tcl
source $::env(TOP_COMMON)/timing.tcl
source $::env(TOP_FLOW)/drop.tcl
source $::env(TOP_FLOW)/ports.tcl
source $::env(TOP_FLOW)/clock_tuning.tcl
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
# The tiles' delay was set at the tree on estimated wires and before this stage's repair, which buffers the
# long wires out of the tiles and sizes their clamps up. On the global routes the band registers then caught
# the tiles' words early at the fast corner: 3,880 of the 5,036 hold buffers that this stage added in
# runs/008 sat on those paths. The delay is therefore set again between setup and hold repair.
global_route -start_incremental
timing_repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -skip_pin_swap
set tile_delays [tile_clock_delay grt {estimate_parasitics -global_routing}]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)

# INPUT BUFFERS
# Placement repair took out the buffer of edit_ready in release 1.2, and sign-off then found the port meeting
# logic directly, as it had found the core reset before (kept since by the placement stage). Every input meets
# a buffer again here, and the buffers stay through the routed repair.
set inputs_buffered [buffer_inputs]
foreach buffer [input_buffers] {
  $buffer setDoNotTouch 1
}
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
dict set figures inputs_buffered [llength $inputs_buffered]
set figures [dict merge $figures [stage_drop grt]]
dict set figures hold_buffers [hold_buffer_count]
dict set figures hold_buffers_added [expr {[hold_buffer_count] - $hold_buffers_before}]
dict set figures tile_clock_delay_buffers $tile_delays
dict set figures cell_area_um2 [flow_cell_area]
dict set figures slvt_share [flow_slvt_share]
dict set figures instances [llength [$block getInsts]]
flow_figures grt $figures
puts "grt: $figures"

# OUTPUT
write_db $::env(TOP_OUT)/grt.odb
write_def $::env(TOP_OUT)/grt.def
