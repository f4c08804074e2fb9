set pin_step $::env(TOP_PIN_STEP)

proc bus_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $found]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# The nearest track of a layer across an edge, so that every pin stands on a routing track.
proc on_track {layer coordinate across} {
  set grid [$::block findTrackGrid [[$::block getTech] findLayer $layer]]
  set tracks [expr {$across eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($coordinate * $::dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  expr {$best / double($::dbu)}
}

# Lays pins one step apart along an edge, alternating between two layers that run across it. Each pin is
# drawn 0.25 um deep, its outer end on the edge. With the shortest pin, the router reached it from the die's
# edge and its vias stood past a notch edge, which the router takes for an obstruction. On the notch's
# edges it also counted each pin's outer end as a short and an end-of-line space against the area outside the
# die (432 markers on the first routed top), so those pins stand 0.1 um inside the edge, more than the
# end-of-line space of M4 to M7.
set pin_depth 0.25
set notch_inset 0.1
# Space kept between a pin and the nearest supply strap of its layer, over the end-of-line space of M5 and M6.
set strap_clearance 0.1
proc pin_row {names edge start layers} {
  set position $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set width [expr {[[[$::block getTech] findLayer $layer] getWidth] / double($::dbu)}]
    # A pin whose track passes under a strap of its layer moves on by steps until it is clear.
    set across [expr {$edge eq "notch_top" ? "x" : "y"}]
    while {1} {
      set centre [on_track $layer $position $across]
      if {![under_strap $layer [expr {$centre - $width / 2}] [expr {$centre + $width / 2}] $::strap_clearance]} break
      set position [expr {$position + $::pin_step}]
    }
    switch $edge {
      notch_top {
        set location [list [on_track $layer $position x] [expr {$::notch_y + $::notch_inset + $::pin_depth / 2}]]
        set size [list $width $::pin_depth]
      }
      notch_right {
        set location [list [expr {$::notch_x + $::notch_inset + $::pin_depth / 2}] [on_track $layer $position y]]
        set size [list $::pin_depth $width]
      }
      right {
        set location [list [expr {$::die_width - $::pin_depth / 2}] [on_track $layer $position y]]
        set size [list $::pin_depth $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $::pin_step}]
    incr index
  }
}

# READ LINK
# On the notch's top edge, below S5, where the broadcast starts up the left strips.
set fetch_start [expr {2 * $ram_width + $traceback_column}]
pin_row [bus_bits {fetch_valid fetch_kind* fetch_ctx* fetch_data* fetch_ready fetch_credit*}] notch_top $fetch_start {M5 M7}

# RESULT LINK
# On the notch's right edge, beside the shared region that holds the record arbiter.
pin_row [bus_bits {edit_ready edit_valid edit_last edit_data*}] notch_right 4.0 {M4 M6}

# CLOCK, RESETS AND TEST STRAPS
# At the notch's inner corner, which is the centre of the L's bounding box.
pin_row {clk rst_n scan_en scan_mode} notch_right [expr {$notch_y - 4.0}] {M4 M6}

# CONTROL PORT AND RAIL
# Low on the far right edge, below the last macro of the right strips.
pin_row [bus_bits {clk_axi rst_axi_n rail_req rail_ack axi_aw* axi_w* axi_b* axi_ar* axi_r*}] right 4.0 {M4 M6}

# SCAN
# The pin placer puts these where their wires are shortest. Only M5 and M6 pass over the macros that line the
# outer edges, whose obstruction covers M1 to M4. The straps of both layers reach the die's edges, and the
# placer does not see them, since the grid is laid after the pins: it is kept off their spans (on the second
# routed top, two scan inputs stood under a VDD strap on M5).
# The placer keeps pin centres out of an excluded span, so each span is widened by a whole pin width.
proc scan_clearance {layer} {
  expr {$::strap_clearance + [[[$::block getTech] findLayer $layer] getWidth] / double($::dbu)}
}
set scan_exclusions [concat \
  [strap_exclusions top M5 $die_width [scan_clearance M5]] [strap_exclusions bottom M5 $die_width [scan_clearance M5]] \
  [strap_exclusions left M6 $die_height [scan_clearance M6]] [strap_exclusions right M6 $die_height [scan_clearance M6]]]
# Once released, the scan pins keep their places (TOP_SCAN_PINS, written from the released layout by
# scripts/scan_pins.py): the placer moves them with the netlist, and the chip's floorplan wires to them.
if {$::env(TOP_SCAN_PINS) eq ""} {
  place_pins -hor_layers M6 -ver_layers M5 {*}$scan_exclusions
} else {
  set file [open $::env(TOP_SCAN_PINS)]
  set placed 0
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
    lassign [split $line ,] name layer x_min y_min x_max y_max
    # The released boxes are set exactly, since a pin centre on a half unit would be rounded outward.
    place_pin -pin_name $name -layer $layer -location [list [expr {($x_min + $x_max) / 2.0 / $dbu}] \
      [expr {($y_min + $y_max) / 2.0 / $dbu}]] -pin_size [list [expr {($x_max - $x_min) / double($dbu)}] \
      [expr {($y_max - $y_min) / double($dbu)}]]
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    foreach box [$pin getBoxes] {
      odb::dbBox_destroy $box
    }
    odb::dbBox_create $pin [[$block getTech] findLayer $layer] $x_min $y_min $x_max $y_max
    incr placed
  }
  close $file
  if {$placed != 40} {
    error "pins: $placed scan pins in $::env(TOP_SCAN_PINS), 40 expected"
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set vertical [expr {[[$box getTechLayer] getDirection] eq "VERTICAL"}]
      set low [expr {($vertical ? [$box xMin] : [$box yMin]) / double($dbu)}]
      set high [expr {($vertical ? [$box xMax] : [$box yMax]) / double($dbu)}]
      if {[under_strap $layer $low $high $strap_clearance]} {
        error "pins: [$bterm getName] on $layer at [format %.3f $low] lies under a supply strap"
      }
    }
  }
}
