# SCAN FLOPS
# ASAP7 scan flops have only QN and no asynchronous reset. Each plain flop (DFFHQN, DFFLQN) becomes the
# scan flop of the same edge, drive and threshold, under its own name, so that register names survive for
# the equivalence and RTL checks.
proc scan_twin {master_name} {
    if {![regexp {^DFF([HL])QNx(\d+)_(.+)$} $master_name -> edge drive tail]} { return "" }
    return SDF${edge}x${drive}_$tail
}

proc scan_port_net {block port_name} {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} { error "scan: no port $port_name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

proc scan_swap {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [scan_port_net $block $scan_enable]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin_name [scan_twin [[$inst getMaster] getName]]
        if {$twin_name eq ""} continue
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} { error "scan: no master $twin_name for [$inst getName]" }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    set left [scan_plain_registers]
    if {[llength $left]} {
        error "scan: [llength $left] registers have no scan twin, such as [lrange $left 0 4]"
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

proc scan_plain_registers {} {
    set left {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} { lappend left [$inst getName] }
    }
    return $left
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# Test enables of the scan flops and of the clock gates must all hang on the scan enable port.
proc scan_check_enables {scan_enable} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set wrong {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master] && ![string match ICG* $master]} continue
        if {[[$inst findITerm SE] getNet] ne $enable_net} { lappend wrong [$inst getName] }
    }
    if {[llength $wrong]} {
        error "scan: [llength $wrong] test enables are not on $scan_enable, such as [lrange $wrong 0 4]"
    }
}

# CHAINS
# Flops are split into balanced chains by height, one band each. In a band the chain snakes through an even
# number of stripes, west along the first and east along the next, so that it starts and ends at the east
# edge where the scan ports are.
proc scan_order {flops chain_count} {
    set block [ord::get_db_block]
    set located {}
    foreach inst $flops {
        if {![$inst isPlaced]} { error "scan: [$inst getName] is not placed" }
        set box [$inst getBBox]
        lappend located [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
    set located [lsort -integer -index 1 [lsort -integer -index 0 $located]]
    set total [llength $located]
    set die [$block getDieArea]
    set chains {}
    for {set c 0} {$c < $chain_count} {incr c} {
        set band [lrange $located [expr {$c * $total / $chain_count}] [expr {($c + 1) * $total / $chain_count - 1}]]
        set count [llength $band]
        set band_height [expr {max(1, [lindex $band end 1] - [lindex $band 0 1])}]
        set stripes [expr {2 * max(1, int(round(sqrt($count * $band_height / (2.0 * [$die dx])) / 2)))}]
        set chain {}
        for {set s 0} {$s < $stripes} {incr s} {
            set stripe [lrange $band [expr {$s * $count / $stripes}] [expr {($s + 1) * $count / $stripes - 1}]]
            set order [expr {$s % 2 == 0 ? "-decreasing" : "-increasing"}]
            foreach item [lsort -integer $order -index 0 $stripe] {
                lappend chain [lindex $item 2]
            }
        }
        lappend chains $chain
    }
    return $chains
}

# A chain may not end on a flop that matches end_exclude (a synchroniser's first stage), since the scan
# output would then read that stage. Such a last flop moves to the end of the chain behind the nearest one
# before it that may end it. Brackets in the patterns are plain characters, as in register names.
proc scan_fix_end {chain end_exclude} {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        set name [[lindex $chain $i] getName]
        set excluded 0
        foreach pattern $end_exclude {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { set excluded 1 }
        }
        if {!$excluded} break
    }
    if {$i < 0} { error "scan: every flop of a chain matches $end_exclude" }
    if {$i == $last} { return $chain }
    set moved [lindex $chain $i]
    return [linsert [lreplace $chain $i $i] end $moved]
}

proc scan_release_output {block bterm} {
    set old [$bterm getNet]
    if {$old eq "NULL"} return
    $bterm disconnect
    # Synthesis may buffer the constant on its way to the port. A buffer that only the port read would be
    # left driving nothing beside the chain's end, which the netlist checks count as a second driver.
    while {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set driver [lindex [$old getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} break
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $input
        if {$old eq "NULL"} return
    }
    # A constant that only this port read goes with its tie cell.
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set used 0
        foreach other [$inst getITerms] {
            set net [$other getNet]
            if {$net ne "NULL" && $net ne $old && [$net getSigType] eq "SIGNAL"} { set used 1 }
        }
        if {!$used && [llength [$old getITerms]] == 1} { odb::dbInst_destroy $inst }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
}

# Chain c runs from port [format scan_in_format c] to [format scan_out_format c], c counting from first.
proc scan_stitch {chains scan_in_format scan_out_format end_exclude {first 0}} {
    set block [ord::get_db_block]
    set lengths {}
    set c $first
    foreach chain $chains {
        set chain [scan_fix_end $chain $end_exclude]
        set net [scan_port_net $block [format $scan_in_format $c]]
        foreach inst $chain {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_q_[llength $lengths]_[$inst getId]"]
                $qn connect $net
            }
        }
        set out [$block findBTerm [format $scan_out_format $c]]
        if {$out eq "NULL"} { error "scan: no port [format $scan_out_format $c]" }
        scan_release_output $block $out
        $out connect $net
        lappend lengths [llength $chain]
        incr c
    }
    puts "scan: chains of [join $lengths {, }] flops"
    return $lengths
}

# SCAN OUTPUT GATES
# Each scan output shows its chain only while the mode port is high. A chain may end on a register without
# reset, and the four-state power-up runs then saw unknown values at the ports in functional mode. The gate
# goes ahead of the port's buffer, and where the port has none, a buffer follows the gate. New cells start
# beside their port, and detailed placement legalises them.
proc scan_place_at_port {inst bterm} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc scan_gate_outputs {pattern mode_port cell buffer_cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set buffer_master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL" || $buffer_master eq "NULL"} { error "scan: no cell $cell or $buffer_cell" }
    set mode_net [scan_port_net $block $mode_port]
    set count 0
    set buffers 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match [string map {[ \\[ ] \\]} $pattern] $name] || [$bterm getIoType] ne "OUTPUT"} continue
        set port_net [$bterm getNet]
        if {$port_net eq "NULL"} { error "scan: port $name has no driver" }
        set gated_net [odb::dbNet_create $block "scan_out_gated_$count"]
        set gate [odb::dbInst_create $block $master "scan_out_gate_$count"]
        [$gate findITerm B] connect $mode_net
        [$gate findITerm Y] connect $gated_net
        set drivers [$port_net getITerms]
        set driver [lindex $drivers 0]
        if {[llength $drivers] == 1 && [$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            # The port's own buffer stays on the port's net, and the gate takes its input.
            set input [[$driver getInst] findITerm A]
            [$gate findITerm A] connect [$input getNet]
            $input disconnect
            $input connect $gated_net
        } else {
            # The port keeps its net, so that the netlist and the parasitics name it alike; the chain's
            # end moves to a net of its own, and a new buffer drives the port.
            set chain_net [odb::dbNet_create $block "scan_chain_end_$count"]
            foreach iterm $drivers {
                $iterm disconnect
                $iterm connect $chain_net
            }
            [$gate findITerm A] connect $chain_net
            set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$count"]
            [$buffer findITerm A] connect $gated_net
            [$buffer findITerm Y] connect $port_net
            scan_place_at_port $buffer $bterm
            incr buffers
        }
        scan_place_at_port $gate $bterm
        incr count
    }
    if {$count == 0} { error "scan: no output matches $pattern" }
    puts "scan: $count scan outputs gated by $mode_port, $buffers of them with a new port buffer"
    return $count
}
