# DESIGN
# One corner (the slow one) is loaded, so every arrival below is a late arrival at SS.
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
read_db $::env(MEASURE_DB)
set clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# Routed stages bring their SPEF. After global routing the routes give the estimate, before it the placement.
if {$::env(MEASURE_SPEF) ne ""} {
  read_spef $::env(MEASURE_SPEF)
} elseif {[file rootname [file tail $::env(MEASURE_DB)]] eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# REGISTERS
source $::env(MEASURE_COMMON)/timing.tcl
file mkdir $::env(MEASURE_OUT)
set figures [timing_clock_figures clk $::env(MEASURE_OUT)/registers.txt $::env(MEASURE_STATIC)]

# BLOCK CLOCK PINS
# Hardened blocks and macros are left out of the register figures, so their clock pins are listed apart.
set out [open $::env(MEASURE_OUT)/blocks.txt w]
puts $out [format "%-9s  %s" arrival pin]
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_macro]} continue
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_clock]} continue
    puts $out [format "%-9.1f  %s" [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}
close $out
puts "measure: $figures"
