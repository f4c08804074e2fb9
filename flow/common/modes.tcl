# SIGN-OFF MODES
# The layout flow times what sign-off times: func at every corner of the session, with the test straps held at
# 0, and shift at the hold corner alone, so that the scan paths get their hold repair at the shift clock. Setup
# in shift has the 10 ns period and needs nothing. A stage without a hold corner reads func alone. Read again
# later in a session, the constraints add to those of their mode, and shift is read again where it has a scene.
proc timing_read_modes {sdc {shift_libs ""}} {
    set ::layout_flow 1
    set ::SIGNOFF_MODE func
    set_mode func
    read_sdc $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {$shift_libs ne "" || [info exists ::timing_shift_scene]} {
        set ::SIGNOFF_MODE shift
        read_sdc -mode shift $sdc
        set_mode shift
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
        if {![info exists ::timing_shift_scene]} {
            define_scene shift -mode shift -liberty $shift_libs
            set ::timing_shift_scene 1
        }
        set_mode func
    }
    unset ::SIGNOFF_MODE
}

# DESIGN RULES
# scan_en and scan_mode are held by case analysis in every mode, so their nets are buffered by their load,
# slew and fanout alone. The router's own command for that is in a hook.
proc timing_repair_design {} {
    set hook [file join [expr {[info exists ::env(FLOW_HOOK_DIR)] ? $::env(FLOW_HOOK_DIR) : ""}] repair_design.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    } else {
        repair_design
    }
}
