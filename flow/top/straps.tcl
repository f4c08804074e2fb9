# STRAPS OF THE ALWAYS-ON GRID
# The VDD and VSS straps on M5 (upright) and M6 (across) that run over the whole L, macros included, up to the
# die's edges: layer -> width, spacing, pitch and offset in um, from the die's origin. pdn.tcl lays them, and
# pins.tcl keeps the pins on these layers clear of them, since a pin under a strap is a short.
set ::top_straps [dict create \
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3} \
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}]

# The span that a strap pair covers in its period, widened by a clearance on both sides: {begin end} in um
# from the start of each period.
proc strap_span {layer clearance} {
  set strap [dict get $::top_straps $layer]
  set begin [expr {[dict get $strap offset] - $clearance}]
  set end [expr {[dict get $strap offset] + 2 * [dict get $strap width] + [dict get $strap spacing] + $clearance}]
  list $begin $end
}

# Whether a pin of a layer, from low to high across the straps' direction, comes within clearance of a strap.
proc under_strap {layer low high clearance} {
  if {![dict exists $::top_straps $layer]} {
    return 0
  }
  set pitch [dict get $::top_straps $layer pitch]
  lassign [strap_span $layer $clearance] begin end
  set period [expr {floor(($low - $begin) / $pitch)}]
  foreach k [list [expr {$period - 1}] $period [expr {$period + 1}]] {
    set b [expr {$begin + $k * $pitch}]
    set e [expr {$end + $k * $pitch}]
    if {$high > $b && $low < $e} {
      return 1
    }
  }
  return 0
}

# Every strap span along an edge of the given length, as the pin placer's -exclude arguments.
proc strap_exclusions {edge layer length clearance} {
  set pitch [dict get $::top_straps $layer pitch]
  lassign [strap_span $layer $clearance] begin end
  set exclusions {}
  for {set k 0} {$begin + $k * $pitch < $length} {incr k} {
    set b [expr {max(0.0, $begin + $k * $pitch)}]
    set e [expr {min($length, $end + $k * $pitch)}]
    lappend exclusions -exclude [format "%s:%.3f-%.3f" $edge $b $e]
  }
  return $exclusions
}
