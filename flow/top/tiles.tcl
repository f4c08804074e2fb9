# The core is cut to whole rows and sites, so blocks flush with the die edge stand a little outside it. They
# are therefore placed in the database directly, which place_macro refuses.
proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# TILE SLOTS
# T1, T3 and T5 (u_tile0, u_tile2, u_tile4) fill the left column from the top and are mirrored, so that their
# bus edge faces the left strips. The others fill the right column from the top, T7 and T8 beside the notch.
proc tile_slot {index} {
  if {$index < 6 && $index % 2 == 0} {
    return [list left [expr {$index / 2}]]
  }
  if {$index < 6} {
    return [list right [expr {($index - 1) / 2}]]
  }
  return [list right [expr {$index - 3}]]
}

set left_tile_x $strip_width
set right_tile_x [expr {$strip_width + $tile_width + $channel}]
set tile_slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "asm_tile"} continue
  if {![regexp {^u_tile([0-7])$} [$inst getName] -> index]} {
    error "tiles: unexpected tile instance [$inst getName]"
  }
  lassign [tile_slot $index] side row
  set y [expr {[snap [expr {$die_height - $tile_top_margin - $tile_height}] $pin_grid] - $row * $tile_pitch}]
  if {$side eq "left"} {
    place_block $inst $left_tile_x $y MY
  } else {
    place_block $inst $right_tile_x $y R0
  }
  dict set tile_slots [$inst getName] [list $side $row $y]
}
if {[dict size $tile_slots] != 8} {
  error "tiles: found [dict size $tile_slots] tiles, expected 8"
}
