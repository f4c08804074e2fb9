# SUPPLY CONNECTIONS
# The tiles' own supply is the switched rail. Every other cell, macros and taps included, is always on.
add_global_connection -net VDD -inst_pattern {^(?!u_tile).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {^u_tile[0-7]$} -pin_pattern {^VDD(_SW)?$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# ALWAYS-ON GRID
# Rails on M1 and M2 reach the straps on M5 and M6, and VDD and VSS continue on M7 over the top's cells. M8
# and M9 hold one mesh over the whole L, tiles included, with a VDD_SW strap beside each VDD and VSS pair. The
# tiles block M1 to M6, so the lower straps stop at their outlines.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
foreach layer {M5 M6} {
  dict with ::top_straps $layer {
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -nets {VDD VSS}
  }
}
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $::env(TOP_M7_PITCH) -offset 1.0 -nets {VDD VSS}

# MESH
# The mesh straps are as wide as they can be without two-cut vias (1.8 um), and three of them share a pitch
# with the 1.0 um that wide metal needs between them. Only the tiles draw on VDD_SW, so where no tile lies
# below (the strips beside the tile columns on M9, the shared region under the lowest tile row on M8) the
# switched strap is left out and VDD and VSS take its tracks at two thirds of the pitch. The drop on VDD and
# VSS is set by the strips' macros, and the mesh model of the bump map put it 15 to 20% lower so.
set mesh_pitch $::env(TOP_MESH_PITCH)
set pair_pitch [expr {$mesh_pitch * 2 / 3}]
set tiles_low_x 1e9
set tiles_high_x -1e9
set tiles_low_y 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "asm_tile"} continue
  set box [$inst getBBox]
  set tiles_low_x [expr {min($tiles_low_x, [$box xMin] / double($dbu))}]
  set tiles_high_x [expr {max($tiles_high_x, [$box xMax] / double($dbu))}]
  set tiles_low_y [expr {min($tiles_low_y, [$box yMin] / double($dbu))}]
}

# Straps of one layer in three runs across it: pairs up to the tiles, the three nets over them, and pairs
# beyond. pdngen drops a strap that falls inside the span of the run before it (its offset plus its count of
# pitches), so each run starts just past that span.
proc mesh_layer {layer low high extent} {
  set pitch $::mesh_pitch
  set pair $::pair_pitch
  set offset 2.0
  set runs {}
  set before [expr {max(0, int(floor(($low - $offset) / $pair)))}]
  lappend runs [list $pair $before {VDD VSS}]
  set start [expr {$offset + $before * $pair + 0.9}]
  set over [expr {int(floor((min($high, $extent - 0.9) - $start - 2 * $pitch / 3) / $pitch)) + 1}]
  lappend runs [list $pitch $over {VDD VSS VDD_SW}]
  set start [expr {$start + $over * $pitch + 0.9}]
  set after [expr {max(0, int(floor(($extent - 0.9 - $start - $pair / 2) / $pair)) + 1)}]
  lappend runs [list $pair $after {VDD VSS}]
  foreach run $runs {
    lassign $run step count nets
    if {$count > 0} {
      add_pdn_stripe -grid top -layer $layer -width 1.8 -spacing 1.2 -pitch $step -offset $offset \
        -number_of_straps $count -nets $nets
    }
    puts [format "pdn: %s %d x %s from %.1f um" $layer $count [join $nets /] $offset]
    set offset [expr {$offset + $count * $step + 0.9}]
  }
}

set die_box [$block getDieArea]
mesh_layer M9 $tiles_low_x $tiles_high_x [expr {[$die_box xMax] / double($dbu)}]
mesh_layer M8 $tiles_low_y [expr {[$die_box yMax] / double($dbu)}] [expr {[$die_box yMax] / double($dbu)}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default cuts break the V6 and V8 spacing rules of the deck, so both take an explicit pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# MACROS
# The macros' supply pins run along M4 and meet the M5 straps that cross them.
define_pdn_grid -name rams -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 0.5
add_pdn_connect -grid rams -layers {M4 M5}

# TILES
# Over each tile M7 carries only the switched rail and ground, which drop onto the tile's M6 straps and rise
# to the mesh. VDD therefore makes no via below M8 there. The halo cuts the always-on straps that pass a tile
# a little away from it: with pdngen's default, two M6 strap ends stood 50 nm beside a tile's corner and broke
# the spacing rule.
define_pdn_grid -name tiles -macro -cells asm_tile -voltage_domains CORE -halo 0.3
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -pitch $::env(TOP_M7_PITCH) -offset 1.0 -nets {VDD_SW VSS}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen
run_hook pdn

# SUPPLY PINS
# The bumps land on M9 alone. pdngen also made pins where M6 and M8 straps meet the die's edge, which would
# invite a side connection that the package does not have, so only the M9 pins are kept.
set removed_pins 0
foreach net {VDD VDD_SW VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "pdn: no supply port $net"
  }
  foreach bpin [$bterm getBPins] {
    set kept {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr removed_pins
      }
    }
    if {[llength $kept] == [llength [$bpin getBoxes]]} continue
    odb::dbBPin_destroy $bpin
    if {![llength $kept]} continue
    set pin [odb::dbBPin_create $bterm]
    foreach shape $kept {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus FIRM
  }
  if {![llength [$bterm getBPins]]} {
    error "pdn: $net has no pin on M9"
  }
}
puts "pdn: $removed_pins supply pin shapes off M9 removed"
