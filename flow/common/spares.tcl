# SPARE CELLS
# Groups of unused cells for later metal-only changes. Each group stands at a point found from the placed
# logic, with its own tie cells: every input is tied, the set and reset of the flop with both to the inactive
# level, and every output is left open. Groups are placed at one point and spread by the next legalisation.

# Placed locations of the standard cells whose names, read without escapes, match a pattern, every step-th one,
# in dbu.
proc spare_cell_points {pattern {step 1}} {
    set points {}
    set index 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {![$inst isPlaced] || ![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
        if {[incr index] % $step} continue
        lassign [$inst getLocation] x y
        lappend points [list $x $y]
    }
    return $points
}

proc spare_mean_point {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
}

# Centres of count clusters of the points, so that groups follow the density of the logic. The start is the
# points in order along x, taken at even steps, which keeps the result the same from run to run.
proc spare_cluster_centres {points count {rounds 12}} {
    if {[llength $points] < $count} { error "spares: [llength $points] points for $count groups" }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $points]]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lindex $ordered [expr {int(($k + 0.5) * [llength $ordered] / $count)}]]
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set members [lrepeat $count {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {double($x - $cx) * ($x - $cx) + double($y - $cy) * ($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            lset members $best [linsert [lindex $members $best] end $point]
        }
        for {set k 0} {$k < $count} {incr k} {
            if {[llength [lindex $members $k]]} {
                lset centres $k [spare_mean_point [lindex $members $k]]
            }
        }
    }
    lmap centre $centres { spare_nearest_point $points $centre }
}

# The point of a set nearest to a place, so that a group lands on logic and not on a macro or in a channel.
proc spare_nearest_point {points place} {
    lassign $place px py
    set best ""
    set best_distance Inf
    foreach point $points {
        lassign $point x y
        set distance [expr {double($x - $px) * ($x - $px) + double($y - $py) * ($y - $py)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# The cell of a set nearest to the set's mean location.
proc spare_central_point {points} {
    spare_nearest_point $points [spare_mean_point $points]
}

# One group at a point. kit: {master count ...}. Returns the group's instances.
proc spare_group_create {name x y kit supplies} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set low_net [odb::dbNet_create $block ${name}_low]
    set high_net [odb::dbNet_create $block ${name}_high]
    set created {}
    foreach {master_name count} $kit {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${name}_[string tolower [lindex [split $master_name _] 0]]_$index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set type [[$iterm getMTerm] getSigType]
                if {$type in {POWER GROUND}} {
                    if {[dict exists $supplies $type]} { $iterm connect [$block findNet [dict get $supplies $type]] }
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    if {[string match TIEHI* $master_name]} { $iterm connect $high_net }
                    if {[string match TIELO* $master_name]} { $iterm connect $low_net }
                    continue
                }
                # Active-low set and reset are held inactive; every other input is held low.
                $iterm connect [expr {$pin in {SETN RESETN} ? $high_net : $low_net}]
            }
            lappend created $inst
        }
    }
    foreach net [list $low_net $high_net] {
        set driven 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { incr driven }
        }
        if {$driven != 1} { error "spares: [$net getName] has $driven drivers, the kit needs one tie cell of each kind" }
    }
    return $created
}

# Groups at the named points and at cluster centres of the logic. points: {name {x y} ...}; supplies: {POWER
# net GROUND net}, where the level joins supply pins by hand, since a dont-touch cell takes no new connection.
# Flops stay free of dont_touch until the clock tree is built, since the tree builder stops on such a flop.
proc spare_groups_place {prefix points kit {supplies {}}} {
    set created {}
    set index 0
    foreach {label point} $points {
        lassign $point x y
        foreach inst [spare_group_create [format "%s_%02d_%s" $prefix $index $label] $x $y $kit $supplies] {
            lappend created $inst
        }
        incr index
    }
    foreach inst $created {
        if {![spare_is_flop $inst]} { $inst setDoNotTouch 1 }
    }
    foreach inst $created {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
        }
    }
    puts "spares: [llength $created] cells in $index groups"
    return $created
}

proc spare_is_flop {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# A spare is unused while none of its outputs drives a net.
proc spare_is_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

# Spare flops are kept from here on.
proc spare_flops_keep {prefix} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${prefix}_* [$inst getName]] && [spare_is_flop $inst]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    return $kept
}

# Count and area of the spares, for the stage figures.
proc spare_figures {prefix} {
    set count 0
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${prefix}_* [$inst getName]]} continue
        incr count
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    dict create spare_cells $count spare_area_um2 $area
}

# check_setup names each spare flop's clock pin as unclocked, since it is tied low. The lines of unused spares
# are taken out of its text, which must then be clean as before; any other unclocked pin stays.
proc spare_check_setup_filter {text} {
    set kept {}
    set pins {}
    set header ""
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
            set header $line
            continue
        }
        if {$header ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
            set inst [[ord::get_db_block] findInst [file dirname $pin]]
            if {![regexp {^spare_[^/]*/CLK$} $pin] || $inst eq "NULL" || ![spare_is_unused $inst]} { lappend pins $line }
            continue
        }
        if {$header ne ""} {
            if {[llength $pins]} { lappend kept "Warning: There are [llength $pins] unclocked register/latch pins." {*}$pins }
            set header ""
            set pins {}
        }
        lappend kept $line
    }
    if {$header ne "" && [llength $pins]} {
        lappend kept "Warning: There are [llength $pins] unclocked register/latch pins." {*}$pins
    }
    join $kept "\n"
}
