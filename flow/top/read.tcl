# LIBRARIES
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
# From the clock tree on, a stage loads the slow and the fast corner, so that setup is repaired at one and
# hold at the other.
if {[info exists ::env(TOP_CORNERS)]} {
  define_corners {*}$::env(TOP_CORNERS)
  foreach corner $::env(TOP_CORNERS) {
    foreach lib $::env(TOP_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
  }
}

# DESIGN
if {[info exists ::env(TOP_DB)]} {
  read_db $::env(TOP_DB)
} else {
  read_verilog $::env(TOP_NETLIST)
  link_design asm_top
  # The clamps are gates of the RTL, so the isolation strategy maps no cells, which is reported once a crossing.
  suppress_message UPF 24
  read_upf -file $::env(TOP_UPF)
}
source $::env(TOP_COMMON)/modes.tcl
if {[info exists ::env(SIGNOFF_MODE)]} {
  read_sdc $::env(TOP_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
} elseif {[info exists ::env(TOP_CORNERS)]} {
  timing_read_modes $::env(TOP_SDC) $::env(TOP_LIBS_[string toupper [lindex $::env(TOP_CORNERS) end]])
} else {
  timing_read_modes $::env(TOP_SDC)
}

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_thread_count $::env(TOP_THREADS)

# A hook holds the router's own commands for a stage. Without one the stage runs the plain commands alone.
proc run_hook {stage} {
  if {![info exists ::env(TOP_HOOKS)]} {
    return 0
  }
  set path $::env(TOP_HOOKS)/top_$stage.tcl
  if {![file exists $path]} {
    return 0
  }
  uplevel #0 [list source $path]
  return 1
}
