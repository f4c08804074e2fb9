set clock_tree_built 1
source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/supplies.tcl
source $::env(TOP_COMMON)/open.tcl
source $::env(TOP_COMMON)/timing.tcl
source $::env(TOP_FLOW)/drop.tcl
set block [ord::get_db_block]
set reports $::env(TOP_OUT)/reports

# FILL
# Every gap in the rows gets a filler of the threshold beside it, so that wells and implants run on.
filler_placement $::env(TOP_FILL_CELLS)
connect_top_supplies
check_placement -verbose

# FINAL DATABASE
write_db $::env(TOP_OUT)/final.odb
write_def $::env(TOP_OUT)/final.def
write_verilog -remove_cells [concat $::env(TOP_PHYSICAL_CELLS) $::env(TOP_FILL_CELLS)] $::env(TOP_OUT)/final.v
run_hook final_checks

# REPORTS
timing_extract $reports/final.spef $::env(TOP_CORNERS)
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick when
# they are read; read before any wires, they picked a register that launched the read link 21 ps early
# against sign-off's choice (runs/014). They are read again on this stage's wires.
timing_read_modes $::env(TOP_SDC)
set figures [timing_stage_reports final clk {scan_en scan_mode rst_n rst_axi_n rail_ack}]
dict set figures hold_buffers [hold_buffer_count]
set figures [dict merge $figures [stage_drop final]]
dict set figures cell_area_um2 [flow_cell_area]
dict set figures slvt_share [flow_slvt_share]
dict set figures instances [llength [$block getInsts]]
set figures [dict merge $figures [spare_figures spare]]
flow_figures final $figures
puts "final: $figures"
