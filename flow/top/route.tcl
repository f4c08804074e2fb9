set clock_tree_built 1
source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_COMMON)/open.tcl
source $::env(TOP_COMMON)/timing.tcl
set block [ord::get_db_block]
set reports $::env(TOP_OUT)/reports
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [flow_drc_count $reports/route_drc.rpt]

# MARKED NETS ROUTED AGAIN
# Where markers are left, the wires of the nets that they name are taken out and routed again on their guides,
# at most twice. On the second top, 16 markers were left, two of them shorts, which extraction refuses.
set reroute_rounds 0
while {$violations > 0 && $reroute_rounds < 2} {
  incr reroute_rounds
  set cleared 0
  foreach name [flow_drc_nets $reports/route_drc.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "route: round $reroute_rounds routes the $cleared nets named by $violations markers again"
  if {!$cleared} break
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set violations [flow_drc_count $reports/route_drc.rpt]
}

# OUTPUT
# The database is written ahead of extraction, which drops the router's patches.
write_db $::env(TOP_OUT)/route.odb
write_def $::env(TOP_OUT)/route.def

# REPORTS
timing_extract $reports/route.spef $::env(TOP_CORNERS)
set figures [timing_stage_reports route clk {scan_en scan_mode rst_n rst_axi_n rail_ack}]
dict set figures drc_violations $violations
dict set figures reroute_rounds $reroute_rounds
dict set figures cell_area_um2 [flow_cell_area]
dict set figures slvt_share [flow_slvt_share]
dict set figures instances [llength [$block getInsts]]
flow_figures route $figures
puts "route: $figures"
