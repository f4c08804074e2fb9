set clock_tree_built 1
source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/supplies.tcl
source $::env(TOP_COMMON)/open.tcl
source $::env(TOP_COMMON)/timing.tcl
source $::env(ECO_DIR)/edits.tcl
set block [ord::get_db_block]
set reports $::env(TOP_OUT)/reports
file mkdir $reports
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# START
# The released final database. Its cells and masters are kept for the figures of the change.
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set hold_buffers_before [hold_buffer_count]
remove_fillers
set eco_touched {}
global_route -start_incremental

# EDITS
set slices {0 1 2 3 4 5 6 7}
set stage_registers [eco_status_stages $slices 3]
eco_array_reset
eco_ack_expected
eco_clamp_from_pin
set word_bits [eco_word_reset $slices]
# The chains of clk, in the order of their bands from the south edge.
eco_balance_chains {16 17 18}
connect_top_supplies

# PLACEMENT
# Only the new cells move: every start cell is locked while the new ones are legalised into free sites.
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] >= 0} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    dict set statuses [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# ROUTING
# The nets whose pins changed lose their wires and are routed again on incremental guides.
set rerouted 0
dict for {name net} $eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set route_violations [flow_drc_count $reports/eco_route_drc.rpt]

# REPAIR
# Setup and hold on the extracted wires, as the released top's last stage repaired them.
timing_extract $reports/eco_edited.spef $::env(TOP_CORNERS)
set edited [timing_worst_paths 20 $reports/eco_edited_paths.txt]
puts "eco: after the edits $edited"
if {![run_hook eco]} {
  error "eco: no routed repair for this tool"
}
set violations [flow_drc_count $reports/eco_drc.rpt]

# FILL
filler_placement $::env(TOP_FILL_CELLS)
connect_top_supplies
check_placement -verbose

# FINAL DATABASE
write_db $::env(TOP_OUT)/final.odb
write_def $::env(TOP_OUT)/final.def
write_verilog -remove_cells [concat $::env(TOP_PHYSICAL_CELLS) $::env(TOP_FILL_CELLS)] $::env(TOP_OUT)/final.v
run_hook final_checks

# FIGURES OF THE CHANGE
set added 0
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $::env(TOP_FILL_CELLS) $master] >= 0} continue
  if {![dict exists $start_masters [$inst getName]]} {
    incr added
  } elseif {[dict get $start_masters [$inst getName]] ne $master} {
    incr resized
  }
}

# REPORTS
timing_extract $reports/final.spef $::env(TOP_CORNERS)
set figures [timing_stage_reports final clk {scan_en scan_mode rst_n rst_axi_n rail_ack}]
dict set figures status_stage_registers $stage_registers
dict set figures word_bits_reset $word_bits
dict set figures eco_cells $added
dict set figures eco_cells_resized $resized
dict set figures eco_nets_routed_again $rerouted
dict set figures route_drc_violations $route_violations
dict set figures drc_violations $violations
dict set figures setup_slack_edited_ps [dict get $edited worst_setup_slack_ps]
dict set figures hold_slack_edited_ps [dict get $edited worst_hold_slack_ps]
dict set figures hold_buffers_start $hold_buffers_before
dict set figures hold_buffers [hold_buffer_count]
dict set figures cell_area_um2 [flow_cell_area]
dict set figures slvt_share [flow_slvt_share]
dict set figures instances [llength [$block getInsts]]
flow_figures final $figures
puts "eco: $figures"
