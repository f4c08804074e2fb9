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

# CHANNELS
# East-west wires cross a tile column only in the row channels, on M2, M4 and M6, since the tiles block M1 to
# M6 and M7 runs north-south. A soft blockage keeps global placement out of the channels between tiles, so
# that their tracks are left to the wires that pass through.
set rows_by_side {}
dict for {name slot} $tile_slots {
  lassign $slot side row y
  dict set rows_by_side $side $row $y
}
dict for {side rows} $rows_by_side {
  set x [expr {$side eq "left" ? $left_tile_x : $right_tile_x}]
  dict for {row y} $rows {
    if {[dict exists $rows [expr {$row + 1}]]} {
      set below [dict get $rows [expr {$row + 1}]]
      create_blockage -region [list $x [expr {$below + $tile_height}] [expr {$x + $tile_width}] $y] -soft
    }
  }
}
set left_rows [dict get $rows_by_side left]
set lowest [tcl::mathfunc::min {*}[dict values $left_rows]]
set highest [tcl::mathfunc::max {*}[dict values $left_rows]]
create_blockage -region [list [expr {$left_tile_x + $tile_width}] $lowest $right_tile_x [expr {$highest + $tile_height}]] -soft
