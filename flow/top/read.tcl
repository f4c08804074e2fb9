# LIBRARIES
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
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
read_sdc $::env(TOP_SDC)

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_thread_count $::env(TOP_THREADS)

# A hook holds the router's own commands for a stage. Without one the stage runs the plain commands alone.
proc run_hook {stage} {
  if {![info exists ::env(TOP_HOOKS)]} {
    return
  }
  set path $::env(TOP_HOOKS)/top_$stage.tcl
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}
