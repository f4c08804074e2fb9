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
# A hardened block takes no parameters in the netlist that layout and sign-off read, so the values that an
# instance passes to a black box are taken off it. Each must equal the value that the block was hardened
# with (SYNTH_BOX_PARAMETERS, box.name=value), or the run stops.
write_netlist $out/synth_boxes.v
set hardened {}
foreach item [setting SYNTH_BOX_PARAMETERS " "] {
    dict set hardened [lindex [split $item =] 0] [lindex [split $item =] 1]
}
set in [open $out/synth_boxes.v]
set text [read $in]
close $in
set plain ""
set from 0
foreach {whole box values} [regexp -all -inline -indices {\n  (\S+) #\(([^\n]*)\) (?=\S+ \()} $text] {
    set box [string range $text {*}$box]
    foreach {all name size digits} [regexp -all -inline {\.(\w+)\((\d+)'sh([0-9a-fA-F]+)\)} \
            [string range $text {*}$values]] {
        if {![dict exists $hardened $box.$name] || [dict get $hardened $box.$name] != [expr 0x$digits]} {
            error "synth.tcl: $box gets $name = [expr 0x$digits], not the value that it was hardened with"
        }
    }
    if {[regexp -all {\.\w+\(} [string range $text {*}$values]] != [regexp -all {\.\w+\(\d+'sh} \
            [string range $text {*}$values]]} {
        error "synth.tcl: $box gets a parameter value that this script does not read"
    }
    append plain [string range $text $from [lindex $whole 0]] "  $box "
    set from [expr {[lindex $whole 1] + 1}]
}
append plain [string range $text $from end]
set netlist [open $out/synth.v w]
puts -nonewline $netlist $plain
close $netlist
file delete $out/synth_boxes.v
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 10 > $out/synth_timing.rpt
write_register_record $out/synth_registers.tsv
