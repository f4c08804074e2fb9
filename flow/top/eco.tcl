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

# HOLD BUFFERS SIZED DOWN
# Hold repair gives about a quarter of its buffers the x4 size, whose drive a delay seldom needs. Each x4 hold
# buffer with TOP_HOLD_RESIZE_SLACK ps of setup slack or more at its output takes the x2 of its threshold, and
# keeps it only where the worst hold and setup slacks stay within the repair's margins. Their nets are routed
# again, and the repair runs once more on the new wires.
global_route -start_incremental
set db [ord::get_db]
set resized 0
set kept 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old [$inst getMaster]
  if {![string match hold* $name] || [$inst isDoNotTouch]} continue
  if {![regexp {^BUFx4_ASAP7_75t_([A-Z]+)$} [$old getName] -> vt]} continue
  set new [$db findMaster BUFx2_ASAP7_75t_$vt]
  if {$new eq "NULL"} continue
  if {[get_property [get_pins $name/Y] slack_max] < $::env(TOP_HOLD_RESIZE_SLACK)} continue
  $inst swapMaster $new
  if {[worst_slack -min] < $::env(TOP_HOLD_MARGIN) || [worst_slack -max] < $::env(TOP_SETUP_MARGIN)} {
    $inst swapMaster $old
    incr kept
    continue
  }
  incr resized
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] $net }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco: $resized hold buffers take the x2 size, $kept keep the x4; [dict size $rerouted] nets routed again"
if {$resized} {
  detailed_route -verbose 1
  run_hook eco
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
dict set figures hold_buffers_resized $resized
dict set figures cell_area_um2 [flow_cell_area]
dict set figures slvt_share [flow_slvt_share]
dict set figures instances [llength [$block getInsts]]
flow_figures eco $figures
puts "eco: $figures"
