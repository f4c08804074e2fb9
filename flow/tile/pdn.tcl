source [file join [file dirname [info script]] .. common open.tcl]

flow_open

# SUPPLY CONNECTIONS
# Every cell of the tile, taps included, sits on the switched rail (VDD_SW) and VSS.
flow_connect_supplies

# GRID
# Rails on M1 and M2 follow the rows, M5 straps run north to south and M6 straps east to west. The M6 straps
# are the tile's supply pins, where the top's grid lands. No supply shape goes above M6.
set_voltage_domain -name Core -power [flow_setting FLOW_POWER_NET] -ground [flow_setting FLOW_GROUND_NET]
define_pdn_grid -name tile_grid -voltage_domains Core -pins M6
set rail_width [flow_setting FLOW_PDN_RAIL_WIDTH]
add_pdn_stripe -grid tile_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width $rail_width -followpins
lassign [flow_setting FLOW_PDN_M5] width spacing pitch offset
add_pdn_stripe -grid tile_grid -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign [flow_setting FLOW_PDN_M6] width spacing pitch offset
add_pdn_stripe -grid tile_grid -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
add_pdn_connect -grid tile_grid -layers {M5 M6}
pdngen

# GRID CHECKS
foreach net [list [flow_setting FLOW_POWER_NET] [flow_setting FLOW_GROUND_NET]] {
    check_power_grid -net $net -floorplanning -error_file [flow_setting FLOW_BUILD]/reports/2_pdn_$net.rpt
}
flow_save 2_pdn
