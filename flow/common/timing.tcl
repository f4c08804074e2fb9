# WORST PATHS
# Writes the worst setup paths (start, end, slack, depth in cells) and returns the main figures in ps.
proc timing_worst_paths {count file} {
    set out [open $file w]
    puts $out [format "%-9s %-6s  %-50s  %s" slack depth startpoint endpoint]
    foreach path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        set depth 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr depth }
        }
        puts $out [format "%-9.1f %-6d  %-50s  %s" [get_property $path slack] $depth \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $out
    dict create \
        worst_setup_slack_ps [worst_slack -max] \
        total_negative_slack_ps [total_negative_slack -max] \
        worst_hold_slack_ps [worst_slack -min]
}

# CLOCK FIGURES
# Late clock arrivals (derates included, worst corner) at the register clock pins: the insertion from the
# clock port, and the spread of the registers on port paths, which the level above must balance against.
proc timing_clock_figures {clock file static_inputs} {
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        # Macros and hardened blocks have their own latency inside, so they are not counted with the registers.
        set cell [get_cells -of_objects $pin]
        set master [[ord::get_db] findMaster [get_property $cell ref_name]]
        if {$master ne "NULL" && [$master isBlock]} continue
        dict set registers [get_full_name $cell] $pin
    }

    set port_registers {}
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni $static_inputs} { lappend inputs $port }
    }
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $registers $name]} { dict set port_registers $name 1 }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $registers $name]} { dict set port_registers $name 1 }
    }

    set all {}
    set ports {}
    set out [open $file w]
    puts $out [format "%-9s %-4s  %s" arrival port register]
    dict for {name pin} $registers {
        set arrival [get_property $pin arrival_max_rise]
        lappend all $arrival
        set on_port [dict exists $port_registers $name]
        if {$on_port} { lappend ports $arrival }
        puts $out [format "%-9.1f %-4s  %s" $arrival [expr {$on_port ? "yes" : "no"}] $name]
    }
    close $out

    set mean [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
    set off 0.0
    foreach arrival $ports { set off [expr {max($off, abs($arrival - $mean))}] }
    dict create \
        clock_insertion_min_ps [tcl::mathfunc::min {*}$all] \
        clock_insertion_max_ps [tcl::mathfunc::max {*}$all] \
        clock_insertion_mean_ps [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
        port_registers [llength $ports] \
        port_register_skew_ps [expr {[tcl::mathfunc::max {*}$ports] - [tcl::mathfunc::min {*}$ports]}] \
        port_register_off_mean_ps $off
}

# STAGE REPORTS
# Paths, limits and the main figures of a stage after the clock tree, for its run record.
proc timing_stage_reports {stage clock static_inputs} {
    set reports [flow_setting FLOW_BUILD]/reports
    report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
        > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    report_clock_skew > $reports/${stage}_skew.rpt
    report_clock_latency >> $reports/${stage}_skew.rpt
    set figures [timing_worst_paths 20 $reports/${stage}_worst_paths.txt]
    dict merge $figures [timing_clock_figures $clock $reports/${stage}_clock_arrivals.txt $static_inputs]
}

# EXTRACTION
# Extracted wires reach the timer through a SPEF file, read once for each corner of the session.
proc timing_extract {spef {corners ""}} {
    extract_parasitics -ext_model_file [flow_setting FLOW_RCX_RULES]
    write_spef $spef
    if {$corners eq ""} {
        read_spef $spef
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    # The shift scene is a corner of its own for the timer, and keeps no wires unless it is named.
    if {$corners ne "" && [info exists ::timing_shift_scene]} {
        read_spef -corner shift $spef
    }
}
