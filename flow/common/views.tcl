source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] timing.tcl]

# One view a session: with several corners loaded, a timing model takes the slow corner's clock-to-output
# for the fast one too, which would hide hold misses at the level above.
flow_open
set view [flow_setting FLOW_VIEW]
set output [flow_setting FLOW_VIEW_FILE]
set design [flow_setting FLOW_DESIGN]

if {$view eq "lef"} {
    # ABSTRACT
    # Every layer in use is blocked over the whole block, so the level above routes across it only above
    # the top signal layer and reaches the pins from outside.
    write_abstract_lef -bloat_occupied_layers $output
} else {
    # TIMING MODEL
    # The constraints here set no driving cell, since the model would count that cell into every arc from
    # the clock port.
    set ::clock_tree_built 1
    flow_constraints free
    timing_extract [file rootname $output].spef
    report_checks -path_delay max -group_path_count 5 -digits 1 > [file rootname $output].setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > [file rootname $output].hold.rpt
    write_timing_model -library_name ${design}_$view -cell_name $design $output
}
