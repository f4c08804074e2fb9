source [file join [file dirname [info script]] .. common open.tcl]

flow_open
flow_constraints
flow_check_constraints [flow_setting FLOW_BUILD]/reports/1_floorplan_check_setup.txt

# DIE
# The core is sized from the netlist's cell area at the starting utilisation. Its height over width follows
# the tile that the top's floorplan expects, with the short edge as the bus edge.
set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite [flow_setting FLOW_SITE]]
    if {$site ne "NULL"} break
}
set row_height [flow_um [$site getHeight]]
set site_width [flow_um [$site getWidth]]
set utilisation [flow_setting FLOW_UTILISATION]
set aspect [expr [flow_setting FLOW_ASPECT]]
set space [flow_setting FLOW_CORE_SPACE]

set cell_area [flow_cell_area]
set core_target [expr {$cell_area / $utilisation}]
set rows [expr {int(round(sqrt($core_target * $aspect) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_target / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $space}]
set die_height [expr {$core_height + 2 * $space}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
    $cell_area $core_width $core_height $rows $sites $die_width $die_height]

initialize_floorplan -site [flow_setting FLOW_SITE] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $space $space [expr {$space + $core_width}] [expr {$space + $core_height}]]
source [file join [flow_setting FLOW_PLATFORM_DIR] openRoad make_tracks.tcl]
flow_layers

# PINS
source [file join [file dirname [info script]] pins.tcl]

# TAPS
tapcell -distance [flow_setting FLOW_TAP_DISTANCE] \
    -tapcell_master [flow_setting FLOW_TAP_CELL] -endcap_master [flow_setting FLOW_TAP_CELL]

# SAVE
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_pins }
}
flow_save 1_floorplan
flow_figures 1_floorplan [dict create \
    design [flow_setting FLOW_DESIGN] \
    cell_area_um2 $cell_area \
    core_width_um $core_width core_height_um $core_height \
    die_width_um $die_width die_height_um $die_height \
    utilisation [expr {$cell_area / [flow_core_area]}] \
    signal_pins $signal_pins]
