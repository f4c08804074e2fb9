source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

flow_open

# SCAN SWAP
scan_swap scan_en
scan_check_enables scan_en
flow_connect_supplies

flow_save 3_scan
flow_figures 3_scan [dict create scan_flops [llength [scan_flops]] cell_area_um2 [flow_cell_area] \
    utilisation [expr {[flow_cell_area] / [flow_core_area]}]]
