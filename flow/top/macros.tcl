# MACRO OWNERS
# A macro belongs to the lane and half whose band word it stores. That is found by tracing its first write
# data bit back, through the slice's pipeline register and clamp, to the tile's band_data pin.
proc band_source {inst} {
  set frontier [list [[$inst findITerm {wdata_in[0]}] getNet]]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] eq "asm_tile"} {
          return [list [$driver getName] [[$iterm getMTerm] getName]]
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  error "macros: no tile drives the write data of [$inst getName]"
}

# LANE ROWS
# The lane whose band pins lie higher on the tile's bus edge takes the upper macro row of its slice.
proc pin_center_y {master pattern} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  expr {$sum / $count}
}
set lane0_y [pin_center_y $tile_master {band_data\[[0-9]\]}]
set lane1_y [pin_center_y $tile_master {band_data\[2[0-9][0-9]\]}]
set upper_lane [expr {$lane0_y > $lane1_y ? 0 : 1}]

# PLACEMENT
# In a strip the far macro lies at the die edge and the near one between the two logic columns. Both face
# the traceback column, the low half nearer the tile.
set pin_room $::env(TOP_PIN_ROOM)
set ram_count 0

# The macro pins are 24 nm squares on M4 at the macro's edge. Where an M5 track crossed them, the router
# dropped its via onto the pin and the via's landing broke the spacing to the macro's own supply pins beside
# it, over 7,000 times in the right strips. The right strips' macros therefore stand at the same offset to
# the M3 and M5 tracks (track_period, see floorplan.tcl) as the left strips' macros of the same orientation.
proc on_phase {x reference} {
  set phase [expr {fmod($reference, $::track_period)}]
  expr {floor(($x - $phase) / $::track_period + 1e-9) * $::track_period + $phase}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  lassign [band_source $inst] tile pin
  regexp {band_data\[([0-9]+)\]} $pin -> bit
  set lane [expr {$bit / 128}]
  set half [expr {($bit % 128) / 64}]
  lassign [dict get $tile_slots $tile] side row
  set slice_bottom [expr {$die_height - ($row + 1) * $slice_pitch}]
  set y [expr {$lane == $upper_lane ? $slice_bottom + $ram_height : $slice_bottom}]
  if {$side eq "left"} {
    if {$half == 0} {
      set x [expr {$ram_width + $traceback_column}]
      set orient R0
    } else {
      set x 0
      set orient MY
    }
  } else {
    if {$half == 0} {
      set x [on_phase [expr {$right_tile_x + $tile_width + $edge_column}] 0]
      set orient MY
    } else {
      set x [on_phase [expr {$die_width - $ram_width}] [expr {$ram_width + $traceback_column}]]
      set orient R0
    }
  }
  place_block $inst $x $y $orient
  incr ram_count

  # Hold buffers for the write inputs go in front of the pins. A soft blockage keeps global placement out of
  # that band, while legalisation and later repair may still use it.
  if {$orient eq "R0"} {
    create_blockage -region [list [expr {$x - $pin_room}] $y $x [expr {$y + $ram_height}]] -soft
  } else {
    create_blockage -region [list [expr {$x + $ram_width}] $y [expr {$x + $ram_width + $pin_room}] [expr {$y + $ram_height}]] -soft
  }
}
if {$ram_count != 32} {
  error "macros: placed $ram_count macros, expected 32"
}
