set clock_tree_built 1
source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/supplies.tcl
source $::env(TOP_COMMON)/open.tcl
source $::env(TOP_COMMON)/timing.tcl
set block [ord::get_db_block]
set reports $::env(TOP_OUT)/reports
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# ROUTED TIMING
timing_extract $reports/eco_before.spef $::env(TOP_CORNERS)
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick when
# they are read; read before any wires, they picked a register that launched the read link 21 ps early
# against sign-off's choice (runs/014). They are read again on this stage's wires.
timing_read_modes $::env(TOP_SDC)
set before [timing_worst_paths 20 $reports/eco_before_paths.txt]
set hold_buffers_before [hold_buffer_count]
puts "eco: before repair $before"

# REPAIR
# The last setup and hold misses are repaired on extracted wires. Each round is routed and extracted again,
# and the router's checker then counts what is left.
if {![run_hook eco]} {
  error "eco: no routed repair for this tool"
}
connect_top_supplies
set violations [flow_drc_count $reports/eco_drc.rpt]

# OUTPUT
write_db $::env(TOP_OUT)/eco.odb
write_def $::env(TOP_OUT)/eco.def

# REPORTS
timing_extract $reports/eco.spef $::env(TOP_CORNERS)
set figures [timing_stage_reports eco clk {scan_en scan_mode rst_n rst_axi_n rail_ack}]
dict set figures drc_violations $violations
dict set figures setup_slack_before_ps [dict get $before worst_setup_slack_ps]
dict set figures hold_slack_before_ps [dict get $before worst_hold_slack_ps]
dict set figures hold_buffers [hold_buffer_count]
dict set figures hold_buffers_added [expr {[hold_buffer_count] - $hold_buffers_before}]
dict set figures cell_area_um2 [flow_cell_area]
dict set figures slvt_share [flow_slvt_share]
dict set figures instances [llength [$block getInsts]]
flow_figures eco $figures
puts "eco: $figures"
