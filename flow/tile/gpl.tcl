source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

flow_open
flow_constraints

# FIRST PLACEMENT
# A placement for wire length alone gives the flop locations from which the chains are cut.
set density [flow_setting FLOW_PLACE_DENSITY]
global_placement -density $density

# SCAN CHAINS
set chains [scan_order [scan_flops] [flow_setting FLOW_SCAN_CHAINS]]
set lengths [scan_stitch $chains {scan_in[%d]} {scan_out[%d]} [flow_setting FLOW_SCAN_END_EXCLUDE]]
scan_check_enables scan_en

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $density

# SPARE CELLS
# One group beside each lane's level logic, where a fix of the recurrence would land, and the rest at the
# centres of the placed logic.
set points {}
foreach lane {0 1} {
    lappend points level$lane [spare_central_point [spare_cell_points "^g_lane\\\[$lane\\\]\\.u_lane\\.u_dc\\."]]
}
set spread [expr {[flow_setting FLOW_SPARE_GROUPS] - 2}]
foreach centre [spare_cluster_centres [spare_cell_points {.} 4] $spread] {
    lappend points logic $centre
}
spare_groups_place spare $points [flow_setting FLOW_SPARE_KIT] \
    [list POWER [flow_setting FLOW_POWER_NET] GROUND [flow_setting FLOW_GROUND_NET]]
flow_connect_supplies
flow_check_constraints [flow_setting FLOW_BUILD]/reports/4_gpl_check_setup.txt

estimate_parasitics -placement
flow_save 4_gpl
flow_write_netlist 4_gpl
flow_figures 4_gpl [dict merge [spare_figures spare] [dict create scan_chain_lengths [join $lengths " "] \
    worst_setup_slack_ps [worst_slack -max] \
    utilisation [expr {[flow_cell_area {CORE CORE_WELLTAP}] / [flow_core_area]}]]]
