# STATIC DROP
# Worst static drop of each supply net, fed at the bumps of the map, in percent of the typical supply.
proc stage_drop {stage} {
  set block [ord::get_db_block]
  set reports [flow_setting FLOW_BUILD]/reports
  set activity [flow_setting TOP_DROP_ACTIVITY]
  set tile_mw [flow_setting TOP_DROP_TILE_MW]
  set scale [flow_setting TOP_DROP_SCALE]

  # BUMPS
  set bumps [flow_setting TOP_BUMPS]
  set sources [dict create]
  set file [open $bumps]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    lassign [split $line ,] bump net x y
    if {$bump eq "bump"} continue
    dict lappend sources $net [list $bump $x $y]
  }
  close $file

  # POWER
  # Cell power is taken at the slow corner, whose energies at 0.63 V lie nearest the typical supply. At the
  # fast corner the clock tree and registers alone draw more than the top's whole workload. Clock nets keep
  # the activity of their clocks.
  set corner ss
  set_power_activity -global -activity $activity

  # The macro and tile views have no energy tables, so each instance is given its power by hand.
  set macro_mw 1.5
  set tiles 0
  set macros 0
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      asm_tile {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_mw * 1e-3}] -corner $corner
        incr tiles
      }
      fakeregfile_128x64 {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw * 1e-3}] -corner $corner
        incr macros
      }
    }
  }
  if {$tiles == 0 || $macros == 0} {
    error "drop: found $tiles tiles and $macros macros"
  }

  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend nets [$net getName] }
  }
  set supply 0.7
  set pad_um 16
  set dbu [$block getDbUnitsPerMicron]
  set half_pad [expr {round($pad_um * $dbu / 2.0)}]
  set figures [dict create]
  foreach name [lsort $nets] {
    set net [$block findNet $name]
    set volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply}]
    if {![dict exists $sources $name]} {
      error "drop: $name has no bump in $bumps"
    }

    # SOURCES
    # A source that misses the net's wires is tied to the nearest node without a warning, so each pad
    # must cover a wire of the net on its top layer.
    set top_level 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
    set vsrc $reports/${stage}_drop_${name}_sources.csv
    set out [open $vsrc w]
    set missed {}
    foreach source [dict get $sources $name] {
      lassign $source bump x y
      set center_x [expr {round($x * $dbu)}]
      set center_y [expr {round($y * $dbu)}]
      set covered 0
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] != $top_level} continue
          if {[$box xMin] <= $center_x + $half_pad && [$box xMax] >= $center_x - $half_pad &&
              [$box yMin] <= $center_y + $half_pad && [$box yMax] >= $center_y - $half_pad} {
            set covered 1
            break
          }
        }
        if {$covered} break
      }
      if {!$covered} { lappend missed $bump }
      puts $out "$x, $y, $pad_um, $volts"
    }
    close $out
    if {[llength $missed]} {
      error "drop: bumps [join $missed {, }] of $name cover no wire of the net on its top layer"
    }

    # SOLVE
    if {[catch {check_power_grid -net $name -error_file $reports/${stage}_drop_${name}_grid.rpt} message]} {
      error "drop: $name is not connected: $message"
    }
    set pins $reports/${stage}_drop_${name}_pins.csv
    file delete $pins
    if {[catch {with_output_to_variable log {
      analyze_power_grid -net $name -corner $corner -vsrc $vsrc -voltage_file $pins
    }} message]} {
      error "drop: $name was not solved: $message"
    }
    puts $log
    foreach {key label} {power {Total power} solved_volts {Supply voltage} solved_drop {Worstcase IR drop}} {
      if {![regexp "$label\\s*:\\s*(\\S+)" $log -> value] || ![string is double -strict $value]} {
        error "drop: no '$label' line in the report of $name"
      }
      set $key $value
    }
    if {abs($solved_volts - $volts) > 1e-6} {
      error "drop: $name was solved at $solved_volts V, not $volts V"
    }
    if {$power <= 0} {
      error "drop: $name draws no power"
    }

    # PIN VOLTAGES
    # The grid is solved at the stage's power and the drops are scaled here, since the static drop is linear
    # in the current.
    if {![file exists $pins]} {
      error "drop: no pin voltages of $name"
    }
    set file [open $pins]
    gets $file header
    set rows {}
    set count 0
    while {[gets $file line] >= 0} {
      lassign [split $line ,] inst terminal layer x y voltage
      lappend rows [expr {abs($voltage - $volts) * 1000.0 * $scale}] $inst $x $y
      incr count
    }
    close $file
    # The pin voltages run to some 50 MB a net, so only the worst pins are kept, in the report below.
    file delete $pins
    if {$count != [llength [$net getITerms]]} {
      error "drop: $count pin voltages for the [llength [$net getITerms]] pins of $name"
    }
    set rows [lsort -stride 4 -index 0 -real -decreasing $rows]
    set worst_mv [lindex $rows 0]
    if {$worst_mv <= 0} {
      error "drop: $name shows no drop"
    }
    # The report rounds to three digits, and its worst node may lie between pins.
    if {$worst_mv / $scale > $solved_drop * 1010.0} {
      error "drop: pin drop of $name ([format %.3f [expr {$worst_mv / $scale}]] mV) exceeds the solver's $solved_drop V"
    }

    # WORST INSTANCES
    # Fill and tap cells have no signal pin and draw nothing, so they are left out of the list.
    set listed {}
    foreach {drop inst x y} $rows {
      set master [[$block findInst $inst] getMaster]
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
          break
        }
      }
      if {!$signal} continue
      lappend listed [list $inst [$master getName] $x $y $drop]
      if {[llength $listed] == 20} break
    }
    if {![llength $listed]} {
      error "drop: no cell with signal pins on $name"
    }
    lassign [lindex $listed 0] worst_inst worst_master
    set clock_cell [expr {[string match clkbuf* $worst_inst] || [string match clkdelay* $worst_inst] ||
      [string match ICG* $worst_master]}]
    set percent [expr {$worst_mv / ($supply * 10.0)}]
    dict set figures drop_${name}_pct [format %.3f $percent]
    dict set figures drop_${name}_mv [format %.2f $worst_mv]
    dict set figures worst_${name}_instance $worst_inst
    dict set figures worst_${name}_clock_cell $clock_cell

    # REPORT
    set out [open $reports/${stage}_drop_${name}.txt w]
    puts $out "net                $name"
    puts $out "stage              $stage"
    puts $out "corner             $corner"
    puts $out "activity           $activity"
    puts $out "tile power         $tile_mw mW"
    puts $out "macro power        $macro_mw mW"
    puts $out "sources            [llength [dict get $sources $name]] bumps of $pad_um um"
    puts $out "power              [format %.2f [expr {$power * 1e3}]] mW"
    puts $out "scale              $scale"
    puts $out "worst drop         [format %.2f $worst_mv] mV"
    puts $out "worst drop share   [format %.3f $percent]% of $supply V"
    puts $out "worst instance     $worst_inst ($worst_master)"
    puts $out "clock tree cell    [expr {$clock_cell ? "yes" : "no"}]"
    puts $out ""
    puts $out [format "%-50s %-28s %9s %9s %8s" instance master x_um y_um drop_mv]
    foreach entry $listed {
      lassign $entry inst master x y drop
      puts $out [format "%-50s %-28s %9.3f %9.3f %8.2f" $inst $master $x $y $drop]
    }
    close $out
  }
  return $figures
}
