proc setting {name {default ""}} {
    if {[info exists ::env($name)]} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT_DIR]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 1]

# LIBRARIES
# The first library sets the units. Macro views and hardened blocks come last.
foreach lib [concat [setting SYNTH_LIBS] [setting SYNTH_MACRO_LIBS " "]] {
    read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# REGISTERS
# Registers keep their names and their stored value so that the RTL and equivalence checks can pair them, and
# constant or duplicate registers stay as written.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set blackboxes {}
foreach module [setting SYNTH_BLACKBOXES " "] {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes [setting SYNTH_RTL]
set resets [setting SYNTH_RESETS " "]
if {[string trim $resets] ne ""} {
    set_reset_inputs $resets
}
link_design

# CONSTRAINTS
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# MAPPING
synthesize -stages $out/stages
report_results

# OUTPUTS
write_netlist $out/synth.v
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 10 > $out/synth_timing.rpt
write_register_record $out/synth_registers.tsv
