# PIN GROUPS
# Every signal pin sits on the east (bus) edge. From south to north: each lane's band words, the window
# information, credits and status, other outputs, then the inputs. Bits keep their index order in a group.
set lane_ports {band_valid band_addr band_data win_valid win_info credit_valid credit_pair credit_kind
    lane_busy tb_valid tb_pair tb_end tb_read_adv tb_ref_adv}
set pin_groups [list \
    [list band 0 {band_valid band_addr band_data}] \
    [list band 1 {band_valid band_addr band_data}] \
    [list window * {win_valid win_info}] \
    [list credit * {credit_valid credit_pair credit_kind lane_busy}] \
    [list output * *] \
    [list input * {bcast_valid bcast_ctx bcast_kind bcast_data k tb_valid tb_pair tb_end tb_read_adv
        tb_ref_adv rst_n clk scan_en scan_in}] \
    [list input * *]]

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![regexp {^([^\[]+)((?:\[\d+\])*)$} $name -> base indexes]} {
        error "pins: cannot read port name $name"
    }
    set indexes [regsub -all {[\[\]]+} [string trim $indexes {[]}] " "]
    dict lappend widths $base $name
    lappend ports [list $name $base $indexes [string tolower [$bterm getIoType]]]
}

# A lane bit is told by its first index of two, or by its half of a one-index bus.
proc pin_lane {base indexes widths} {
    if {[llength $indexes] == 2} { return [lindex $indexes 0] }
    if {[llength $indexes] == 0} { return 0 }
    set width [llength [dict get $widths $base]]
    expr {[lindex $indexes 0] / max(1, $width / 2)}
}

proc pin_key {indexes} {
    set key 0
    foreach index $indexes { set key [expr {$key * 4096 + $index}] }
    return $key
}

set ordered {}
set taken {}
foreach group $pin_groups {
    lassign $group kind lane bases
    set members {}
    foreach port $ports {
        lassign $port name base indexes direction
        if {[dict exists $taken $name]} continue
        if {$kind eq "input" && $direction ne "input"} continue
        if {$kind ne "input" && $direction ne "output"} continue
        if {$bases ne "*" && $base ni $bases} continue
        if {$lane ne "*"} {
            if {$base ni $lane_ports || [pin_lane $base $indexes $widths] != $lane} continue
        }
        set rank [expr {$bases eq "*" ? 0 : [lsearch -exact $bases $base]}]
        lappend members [list $rank $base [pin_key $indexes] $name]
    }
    foreach member [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $members]]] {
        set name [lindex $member 3]
        if {[dict exists $taken $name]} continue
        dict set taken $name 1
        lappend ordered $name
    }
}
if {[llength $ordered] != [llength $ports]} {
    error "pins: [llength $ports] ports, [llength $ordered] ordered"
}

# TRACKS
# Pins take every few tracks of both layers, spread evenly along the edge, so that neighbours on one layer
# stay a few tracks apart. M6 pins keep clear of the M6 supply straps, which are laid out later from the same
# settings.
set die [$block getDieArea]
set edge_x [flow_um [$die xMax]]
set low [expr {[flow_um [$die yMin]] + [flow_setting FLOW_PIN_CORNER_SPACE]}]
set high [expr {[flow_um [$die yMax]] - [flow_setting FLOW_PIN_CORNER_SPACE]}]
set core [$block getCoreArea]
lassign [flow_setting FLOW_PDN_M6] strap_width strap_spacing strap_pitch strap_offset
# The grid centres its first strap at the offset from the core edge; the pair of straps then spans two widths
# and a spacing.
set strap_base [expr {[flow_um [$core yMin]] + $strap_offset - $strap_width / 2.0}]
set strap_extent [expr {2 * $strap_width + $strap_spacing}]
set clearance [flow_setting FLOW_PIN_STRAP_CLEARANCE]

set slots {}
foreach {layer_name step} [flow_setting FLOW_PIN_LAYERS] {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set index 0
    foreach y [$grid getGridY] {
        set y [flow_um $y]
        if {$index % $step == 0 && $y >= $low && $y <= $high} {
            set blocked 0
            if {$layer_name eq "M6"} {
                set phase [expr {fmod($y - $strap_base + 100 * $strap_pitch, $strap_pitch)}]
                if {$phase < $strap_extent + $clearance || $phase > $strap_pitch - $clearance} { set blocked 1 }
            }
            if {!$blocked} { lappend slots [list $y $layer_name] }
        }
        incr index
    }
}
set slots [lsort -real -index 0 $slots]
set count [llength $ordered]
if {[llength $slots] < $count} {
    error "pins: $count pins but [llength $slots] free tracks on the east edge"
}

# PLACEMENT
set spread [expr {double([llength $slots]) / $count}]
set i 0
foreach name $ordered {
    lassign [lindex $slots [expr {int($i * $spread + $spread / 2)}]] y layer_name
    place_pin -pin_name $name -layer $layer_name -location [list $edge_x $y] -force_to_die_boundary
    incr i
}
puts [format "pins: %d on the east edge, %d free tracks, one pin every %.3f um" $count [llength $slots] \
    [expr {($high - $low) / $count}]]
