set out $::env(CHECK_OUT)
file mkdir $out
set failures 0

proc verdict {ok label detail} {
  puts [format "%-4s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $label $detail]
  if {!$ok} { incr ::failures }
}

proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

proc box_um {box} { join [lmap value $box { um $value }] " " }

proc overlap_area {a b} {
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  expr {$width > 0 && $height > 0 ? wide($width) * $height : 0}
}

# TECHNOLOGY AND ABSTRACT
# The kit's technology LEF has its OVERLAP layer commented out. Without one the reader drops the outline
# boxes with a warning, so the layer is made here, as an integrator on this kit must do too.
read_lef $::env(CHECK_TECH_LEF)
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
if {[$tech findLayer OVERLAP] eq "NULL"} {
  odb::dbTechLayer_create $tech OVERLAP OVERLAP
}
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $::env(CHECK_MACRO)]
if {$master eq "NULL"} {
  error "abstract check: no macro $::env(CHECK_MACRO) in $::env(CHECK_LEF)"
}
set width [$master getWidth]
set height [$master getHeight]

set obstructions {}
set outline {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$layer eq "OVERLAP"} {
    lappend outline $rect
  } else {
    dict lappend obstructions $layer $rect
  }
}

set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pins [list [$mterm getName] [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}
puts "abstract: $::env(CHECK_MACRO) [um $width] x [um $height] um, [llength $pins] signal pin shapes, obstructions on\
  [dict size $obstructions] layers, [llength $outline] OVERLAP boxes"

# STAND-INS
# Neighbours stand where integration puts them: in the part of the bounding box that the layout's own
# outline leaves out (the notch), and beside the block's east or north edge. A face is an edge between a
# stand-in's region and the block: its axis, position, span, and the side on which the block lies. Each
# stand-in keeps a routing gap from its faces and stays flush with the die elsewhere.
set gap [expr {round($::env(CHECK_GAP) * $dbu)}]
set inset [expr {round($::env(CHECK_MAX_INSET) * $dbu)}]
set depth [expr {round($::env(CHECK_STANDIN_DEPTH) * $dbu)}]
set die [list 0 0 $width $height]
set standins {}
foreach side $::env(CHECK_SIDES) {
  switch $side {
    notch {
      set file [open $::env(CHECK_DEF)]
      while {[gets $file line] >= 0} {
        if {[regexp {^\s*DIEAREA} $line]} break
      }
      close $file
      set corners [regexp -all -inline -- {-?\d+} $line]
      if {[llength $corners] != 12} {
        error "abstract check: the outline in $::env(CHECK_DEF) is no L: $line"
      }
      # The notch spans from the one corner of the bounding box that the outline misses to the inner corner.
      set on_outline {}
      foreach {x y} $corners {
        lappend on_outline "$x,$y"
        if {$x != 0 && $x != $width && $y != 0 && $y != $height} {
          set inner_x $x
          set inner_y $y
        }
      }
      foreach {corner_x corner_y} [list 0 0 $width 0 0 $height $width $height] {
        if {"$corner_x,$corner_y" ni $on_outline} {
          set notch [list [expr {min($corner_x, $inner_x)}] [expr {min($corner_y, $inner_y)}] \
            [expr {max($corner_x, $inner_x)}] [expr {max($corner_y, $inner_y)}]]
        }
      }
      lassign $notch x0 y0 x1 y1
      set faces {}
      if {$y1 < $height} { lappend faces [list y $y1 $x0 $x1 1] }
      if {$y0 > 0} { lappend faces [list y $y0 $x0 $x1 -1] }
      if {$x1 < $width} { lappend faces [list x $x1 $y0 $y1 1] }
      if {$x0 > 0} { lappend faces [list x $x0 $y0 $y1 -1] }
      set region $notch
      puts "notch: [box_um $notch] from the outline in $::env(CHECK_DEF)"
    }
    east {
      set region [list $width 0 [expr {$width + $gap + $depth}] $height]
      set faces [list [list x $width 0 $height -1]]
    }
    north {
      set region [list 0 $height $width [expr {$height + $gap + $depth}]]
      set faces [list [list y $height 0 $width -1]]
    }
    default {
      error "abstract check: no stand-in side $side"
    }
  }
  set box $region
  foreach face $faces {
    lassign $face axis position low high toward
    set index [expr {($axis eq "x" ? 0 : 1) + ($toward > 0 ? 2 : 0)}]
    lset box $index [expr {$position - $toward * $gap}]
  }
  dict set standins $side [dict create box $box faces $faces]
  set die [list [expr {min([lindex $die 0], [lindex $box 0])}] [expr {min([lindex $die 1], [lindex $box 1])}] \
    [expr {max([lindex $die 2], [lindex $box 2])}] [expr {max([lindex $die 3], [lindex $box 3])}]]
  puts "stand-in $side: [box_um $box] ([um [expr {[lindex $box 2] - [lindex $box 0]}]] x\
    [um [expr {[lindex $box 3] - [lindex $box 1]}]] um)"
}
puts "die: [box_um $die]"

# OUTLINE
# An L abstract gives its outline on OVERLAP, and that outline must leave out exactly the notch.
if {[info exists notch]} {
  lassign $notch x0 y0 x1 y1
  set covered 0
  set into 0
  foreach box $outline {
    set covered [expr {$covered + wide([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    set into [expr {$into + [overlap_area $box $notch]}]
  }
  set expected [expr {wide($width) * $height - wide($x1 - $x0) * ($y1 - $y0)}]
  verdict [expr {[llength $outline] && $covered == $expected && $into == 0}] "outline" \
    "[llength $outline] OVERLAP boxes cover [um [expr {$covered / $dbu}]] um2 of the L's\
    [um [expr {$expected / $dbu}]], [um [expr {$into / $dbu}]] um2 in the notch"
}

# PLACEMENT
# Legal where every stand-in lies inside the die and overlaps neither the outline nor any obstruction of
# the block, on any layer.
dict for {side standin} $standins {
  set box [dict get $standin box]
  set hits {}
  set inside_die [expr {[lindex $box 0] >= [lindex $die 0] && [lindex $box 1] >= [lindex $die 1] && \
    [lindex $box 2] <= [lindex $die 2] && [lindex $box 3] <= [lindex $die 3]}]
  foreach shape $outline {
    if {[overlap_area $shape $box] > 0} { lappend hits OVERLAP }
  }
  dict for {layer shapes} $obstructions {
    foreach shape $shapes {
      if {[overlap_area $shape $box] > 0} {
        lappend hits $layer
        break
      }
    }
  }
  set hits [lsort -unique $hits]
  verdict [expr {$inside_die && ![llength $hits]}] "placement $side" \
    [expr {[llength $hits] ? "the stand-in overlaps the block on [llength $hits] layers: [lrange $hits 0 7]" : \
      "the stand-in lies inside the die and clear of the outline and of the obstructions on\
      [dict size $obstructions] layers"}]
}

# PIN ACCESS
# A pin faces a stand-in where it stands within the inset of one of its faces. Between the pin and that face,
# widened by the layer's spacing on both sides, no obstruction of the pin's layer may lie.
proc layer_spacing {name} {
  set layer [$::tech findLayer $name]
  expr {[$layer getSpacing] > 0 ? [$layer getSpacing] : [$layer getWidth]}
}

set facing {}
set blocked {}
set covered_pins 0
foreach pin $pins {
  lassign $pin name layer box
  lassign $box x0 y0 x1 y1
  set space [layer_spacing $layer]
  set strip {}
  dict for {side standin} $standins {
    foreach face [dict get $standin faces] {
      lassign $face axis position low high toward
      if {$axis eq "y"} {
        set distance [expr {$toward > 0 ? $y0 - $position : $position - $y1}]
        if {$distance < 0 || $distance > $inset || $x0 < $low || $x1 > $high} continue
        set strip [list [expr {$x0 - $space}] [expr {min($position, $toward > 0 ? $y0 : $y1)}] \
          [expr {$x1 + $space}] [expr {max($position, $toward > 0 ? $y0 : $y1)}]]
      } else {
        set distance [expr {$toward > 0 ? $x0 - $position : $position - $x1}]
        if {$distance < 0 || $distance > $inset || $y0 < $low || $y1 > $high} continue
        set strip [list [expr {min($position, $toward > 0 ? $x0 : $x1)}] [expr {$y0 - $space}] \
          [expr {max($position, $toward > 0 ? $x0 : $x1)}] [expr {$y1 + $space}]]
      }
      lappend facing [list $name $layer $box $side $axis $toward]
      break
    }
    if {$strip ne ""} break
  }
  if {$strip eq ""} continue
  if {![dict exists $obstructions $layer]} continue
  set under 0
  foreach obstruction [dict get $obstructions $layer] {
    if {[overlap_area $obstruction $strip] > 0} {
      lappend blocked $name
      break
    }
    if {[overlap_area $obstruction $box] > 0} { set under 1 }
  }
  incr covered_pins $under
}

set missing {}
foreach pattern $::env(CHECK_PINS) {
  set found 0
  foreach pin $facing {
    if {[string match $pattern [lindex $pin 0]]} { incr found }
  }
  set all 0
  foreach pin $pins {
    if {[string match $pattern [lindex $pin 0]]} { incr all }
  }
  puts "pins: $found of $all pins matching $pattern face a stand-in"
  if {$found != $all || $all == 0} { lappend missing $pattern }
}
set counts {}
foreach pin $facing { dict incr counts [lindex $pin 3] }
verdict [expr {![llength $missing]}] "pins facing the stand-ins" \
  [expr {[llength $missing] ? "not every pin of [join $missing {, }] stands on a facing edge" : \
    "[llength $facing] pins ([join [lmap {side count} $counts { list $count $side }] {, }])"}]
verdict [expr {![llength $blocked]}] "pin access" \
  [expr {[llength $blocked] ? "[llength $blocked] pins have an obstruction between them and the edge, such as\
    [join [lrange $blocked 0 4] {, }]" : \
    "nothing between any facing pin and its edge ($covered_pins pins lie under an obstruction of their own layer)"}]

# Layer and box of each wire segment of a routed net, half the layer width around its centre line.
proc wire_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set last {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_PATH || $code == $odb::dbWireDecoder_JUNCTION || $code == $odb::dbWireDecoder_SHORT} {
      set last {}
      continue
    }
    if {$code != $odb::dbWireDecoder_POINT && $code != $odb::dbWireDecoder_POINT_EXT} continue
    set layer [$decoder getLayer]
    set half [expr {[$layer getWidth] / 2}]
    lassign [$decoder getPoint] x y
    if {$last eq ""} { set last [list $x $y] }
    lassign $last x0 y0
    lappend pieces [list [$layer getName] [list [expr {min($x, $x0) - $half}] [expr {min($y, $y0) - $half}] \
      [expr {max($x, $x0) + $half}] [expr {max($y, $y0) + $half}]]]
    set last [list $x $y]
  }
  return $pieces
}

# STUB ROUTE
# Each facing pin gets a net to a pin of its stand-in straight across the gap, and the router must reach
# both ends with no violation. A stand-in is blocked on every routing layer but a band along its faces that
# holds its pins.
if {[llength $blocked]} {
  verdict 0 "route" "not run, since pins are blocked"
} else {
  set band [expr {round(0.3 * $dbu)}]
  set pin_depth [expr {round(0.2 * $dbu)}]
  set lef [open $out/standins.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  dict for {side standin} $standins {
    lassign [dict get $standin box] sx0 sy0 sx1 sy1
    puts $lef "MACRO standin_$side\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
    puts $lef "  SIZE [um [expr {$sx1 - $sx0}]] BY [um [expr {$sy1 - $sy0}]] ;"
    set open [list 0 0 [expr {$sx1 - $sx0}] [expr {$sy1 - $sy0}]]
    foreach face [dict get $standin faces] {
      lassign $face axis position low high toward
      set index [expr {($axis eq "x" ? 0 : 1) + ($toward > 0 ? 2 : 0)}]
      lset open $index [expr {[lindex $open $index] - $toward * $band}]
    }
    foreach pin $facing {
      lassign $pin name layer box pin_side axis toward
      if {$pin_side ne $side} continue
      lassign $box x0 y0 x1 y1
      # In the stand-in's own coordinates, on the edge that faces the block's pin.
      set rect [list [expr {$x0 - $sx0}] [expr {$y0 - $sy0}] [expr {$x1 - $sx0}] [expr {$y1 - $sy0}]]
      set index [expr {$axis eq "x" ? 0 : 1}]
      set size [expr {$axis eq "x" ? $sx1 - $sx0 : $sy1 - $sy0}]
      lset rect $index [expr {$toward > 0 ? $size - $pin_depth : 0}]
      lset rect [expr {$index + 2}] [expr {$toward > 0 ? $size : $pin_depth}]
      puts $lef "  PIN $name\n    DIRECTION INOUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;"
      puts $lef "        RECT [box_um $rect] ;\n    END\n  END $name"
    }
    puts $lef "  OBS"
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      puts $lef "    LAYER [$layer getName] ;\n      RECT [box_um $open] ;"
    }
    puts $lef "  END\nEND standin_$side"
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef $out/standins.lef

  set def [open $out/stubs.def w]
  puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN stub_check ;\nUNITS DISTANCE MICRONS $dbu ;"
  puts $def "DIEAREA ( [lindex $die 0] [lindex $die 1] ) ( [lindex $die 2] [lindex $die 3] ) ;"
  puts $def "COMPONENTS [expr {[dict size $standins] + 1}] ;\n- u_block $::env(CHECK_MACRO) + FIXED ( 0 0 ) N ;"
  dict for {side standin} $standins {
    puts $def "- u_standin_$side standin_$side + FIXED ( [lrange [dict get $standin box] 0 1] ) N ;"
  }
  puts $def "END COMPONENTS\nNETS [llength $facing] ;"
  set index 0
  foreach pin $facing {
    puts $def "- stub_$index ( u_block [lindex $pin 0] ) ( u_standin_[lindex $pin 3] [lindex $pin 0] ) ;"
    incr index
  }
  puts $def "END NETS\nEND DESIGN"
  close $def
  read_def $out/stubs.def

  source $::env(CHECK_TRACKS)
  set_routing_layers -signal $::env(CHECK_LAYERS)
  global_route
  detailed_route -output_drc $out/stubs_drc.rpt
  write_def $out/stubs_routed.def

  set violations 0
  if {[file exists $out/stubs_drc.rpt]} {
    set file [open $out/stubs_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  # A routed stub has wire on each pin's layer that overlaps that pin.
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    set pieces [wire_boxes $net]
    foreach iterm [$net getITerms] {
      set reached 0
      lassign [[$iterm getInst] getOrigin] origin_x origin_y
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set pin_layer [[$box getTechLayer] getName]
          set pin_box [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
            [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
          foreach piece $pieces {
            if {[lindex $piece 0] eq $pin_layer && [overlap_area [lindex $piece 1] $pin_box] > 0} { set reached 1 }
          }
        }
      }
      if {!$reached} {
        lappend unrouted [$net getName]
        break
      }
    }
  }
  set short "all reach both pins"
  if {[llength $unrouted]} {
    set short "[llength $unrouted] short of a pin ([join [lrange $unrouted 0 4] {, }])"
  }
  verdict [expr {$violations == 0 && ![llength $unrouted]}] "route" \
    "[llength $facing] stub nets, $short, $violations router violations"
}

puts "abstract check: $failures failed"
if {$failures} { exit 1 }
