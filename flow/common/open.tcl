source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] spares.tcl]

# SETTINGS
proc flow_setting {name {default "\x00"}} {
    if {[info exists ::env($name)]} { return $::env($name) }
    if {$default ne "\x00"} { return $default }
    error "flow: $name is not set"
}

proc flow_hook {name} {
    set file [file join [flow_setting FLOW_HOOK_DIR ""] $name.tcl]
    if {[flow_setting FLOW_HOOK_DIR ""] eq "" || ![file exists $file]} { return 0 }
    uplevel #0 [list source $file]
    return 1
}

# DESIGN
# A stage starts from the netlist or from the database of the stage before it, with the level's power intent.
# Only the slow corner is loaded until the clock tree is built. Later stages name their corners, each read
# from its own FLOW_LIBS_<CORNER>, so that setup is repaired at the slow one and hold at the fast one.
proc flow_open {{corners ""}} {
    set ::flow_corners $corners
    if {$corners eq ""} {
        foreach lib [flow_setting FLOW_LIBS] {
            read_liberty $lib
        }
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [flow_setting FLOW_LIBS_[string toupper $corner]] {
                read_liberty -corner $corner $lib
            }
        }
    }
    set input [flow_setting FLOW_INPUT]
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_lef [flow_setting FLOW_TECH_LEF]
        foreach lef [flow_setting FLOW_CELL_LEFS] {
            read_lef $lef
        }
        read_verilog $input
        link_design [flow_setting FLOW_DESIGN]
    }
    # Repairs keep to the cells that synthesis was allowed.
    set_dont_use [flow_setting FLOW_DONT_USE]
    # The database keeps the power intent once read; a database that lacks it (one written by another
    # tool, say) reads the UPF again.
    if {[flow_setting FLOW_UPF ""] ne "" && [llength [[ord::get_db_block] getPowerDomains]] == 0} {
        read_upf -file [flow_setting FLOW_UPF]
    }
    if {[flow_setting FLOW_UPF ""] ne "" && [llength [[ord::get_db_block] getPowerDomains]] == 0} {
        error "flow: no power domain after reading [flow_setting FLOW_UPF]"
    }
    flow_hook open
}

# Behind a built tree the constraints are read with ::clock_tree_built set, so that port delays count from
# the mean clock arrival at the registers, and the clocks are propagated.
# A stage reads the sign-off modes, and the views the constraints without a mode (free).
proc flow_constraints {{view modes}} {
    if {$view eq "free"} {
        read_sdc [flow_setting FLOW_SDC]
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    } elseif {[info exists ::flow_corners] && [llength $::flow_corners] > 1} {
        timing_read_modes [flow_setting FLOW_SDC] [flow_setting FLOW_LIBS_[string toupper [lindex $::flow_corners end]]]
    } else {
        timing_read_modes [flow_setting FLOW_SDC]
    }
    source [file join [flow_setting FLOW_PLATFORM_DIR] setRC.tcl]
    if {[[ord::get_db_block] getTrackGrids] ne ""} { flow_layers }
}

proc flow_layers {} {
    set_routing_layers -signal [flow_setting FLOW_SIGNAL_LAYERS] -clock [flow_setting FLOW_CLOCK_LAYERS]
}

# SUPPLIES
# Cells added by a stage (taps, scan flops, buffers) join the level's supply nets here.
proc flow_connect_supplies {} {
    add_global_connection -net [flow_setting FLOW_POWER_NET] -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net [flow_setting FLOW_GROUND_NET] -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    flow_check_supplies
}

# CHECKS
# check_setup must be clean: an unconstrained endpoint, a port without a delay, an unclocked register or a
# loop stops the flow here rather than at sign-off.
proc flow_check_constraints {report} {
    with_output_to_variable found { check_setup -verbose }
    set found [spare_check_setup_filter $found]
    set file [open $report w]
    puts $file $found
    close $file
    if {[string trim $found] ne ""} {
        puts $found
        error "flow: check_setup is not clean, see $report"
    }
}

# Every supply pin of every cell must sit on a supply net; a tap or a buffer added after global_connect would
# otherwise stay unpowered without a message.
proc flow_check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "flow: [llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
}

# Violations that the router's checker left in its report.
proc flow_drc_count {report} {
    if {![file exists $report]} { error "flow: no checker report $report" }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# Nets named in a checker report, without the report's escapes.
proc flow_drc_nets {report} {
    if {![file exists $report]} { error "flow: no checker report $report" }
    set file [open $report]
    set names {}
    foreach {all name} [regexp -all -inline {net:(\S+)} [read $file]] {
        set name [string map {\\ ""} $name]
        if {[lsearch -exact $names $name] < 0} { lappend names $name }
    }
    close $file
    return $names
}

# OUTPUTS
proc flow_save {stage} {
    set build [flow_setting FLOW_BUILD]
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

proc flow_write_netlist {stage} {
    set build [flow_setting FLOW_BUILD]
    write_verilog -remove_cells [flow_setting FLOW_PHYSICAL_CELLS] $build/$stage.v
}

# A flat JSON object of figures for the floorplan check and the run records.
proc flow_figures {stage figures} {
    set pairs {}
    dict for {key value} $figures {
        if {[string is double -strict $value]} {
            lappend pairs "  \"$key\": $value"
        } else {
            lappend pairs "  \"$key\": \"[string map {\\ \\\\ \" \\\"} $value]\""
        }
    }
    set file [open [flow_setting FLOW_BUILD]/reports/$stage.json w]
    puts $file "\{\n[join $pairs ",\n"]\n\}"
    close $file
}

proc flow_um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc flow_cell_area {{types CORE}} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni $types} continue
        set area [expr {$area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    }
    return $area
}

# Share of SLVT among the logic cells, taps and fill aside, by the kit's name endings.
proc flow_slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} continue
        incr cells
        if {$flavour eq "SL"} { incr slvt }
    }
    expr {$cells ? double($slvt) / $cells : 0.0}
}

proc flow_core_area {} {
    set core [[ord::get_db_block] getCoreArea]
    expr {[flow_um [$core dx]] * [flow_um [$core dy]]}
}

file mkdir [flow_setting FLOW_BUILD]/reports
