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
