source [file join [file dirname [info script]] open.tcl]

set view [flow_setting FLOW_VIEW]
set output [flow_setting FLOW_VIEW_FILE]

if {$view eq "sdc"} {
    # CONSTRAINTS OF ONE MODE
    # A session for each mode, since constraints read in one session add up. The extracted wires are read
    # first at both corners, so that each port budget refers to the register nearest the mean clock arrival
    # of the final layout. The file written names that register's clock pin and sources nothing.
    set corners [flow_setting FLOW_CORNERS]
    flow_open $corners
    foreach corner $corners {
        read_spef -corner $corner [flow_setting FLOW_SPEF]
    }
    set ::clock_tree_built 1
    read_sdc [flow_setting FLOW_SDC]
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $output
} elseif {$view eq "physical"} {
    # NETLIST WITH PHYSICAL CELLS
    # Taps and fill stay in, with their supply pins, for layout-versus-schematic and power-aware simulation.
    flow_open
    write_verilog -include_pwr_gnd $output
} else {
    error "handoff: unknown view $view"
}
