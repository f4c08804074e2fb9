source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/supplies.tcl
source $::env(TOP_COMMON)/open.tcl
source $::env(TOP_COMMON)/timing.tcl
source $::env(TOP_FLOW)/clock_tuning.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_OUT)/reports

# SETTINGS
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, balanced apart from the registers that
# read and write them. Their clock pins are taken off the clock before the tree is built. The read clock is
# hung on the leaf of the registers that drive the read address after it, and the write clock a few levels
# higher on the branch of the band registers (MACRO WRITE CLOCKS).
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clock_pins $inst $pin [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# CLOCK TREE
if {![run_hook cts]} {
  clock_tree_synthesis
}

# MACRO LEAVES
# Each macro gets a clock buffer of its own beside its read clock pin, driven from the branch that feeds the
# leaf of the registers behind its read address, or of its band registers where logic stands between. Hung
# on that leaf directly, the macro's clock pin at the far end of a wire came 50 to 100 ps after the
# registers. The buffer is sized so that the macro and those registers see the same arrival, which keeps
# the read loop (macro, traceback, next read address) on one arrival.
proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock input of a tree cell or clock gate, whose enable pin may come first.
proc input_net {inst} {
  set first ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
    if {$first eq ""} {
      set first [$iterm getNet]
    }
  }
  return $first
}

# The register that launches a net, found back through buffers and inverters.
proc launching_register {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[is_register $driver]} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# The leaf that clocks most of the registers behind a macro's pins of one pattern, with those registers'
# clock pins.
proc register_leaf {inst pattern} {
  set votes {}
  set register_clocks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![string match $pattern [[$iterm getMTerm] getName]]} continue
    set register [launching_register [$iterm getNet]]
    if {$register eq ""} continue
    dict incr votes [[[$register findITerm CLK] getNet] getName]
    lappend register_clocks [get_pins [$register getName]/CLK]
  }
  if {![dict size $votes]} {
    return {}
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  list [[ord::get_db_block] findNet $leaf] $register_clocks
}

set clock_buffers $::env(TOP_RAM_CLOCK_BUFFERS)
set ram_buffers {}
set write_macros {}
foreach {inst pin old_net} $macro_clock_pins {
  if {$pin ne "rclk"} continue
  set write_side [register_leaf $inst {w*_in*}]
  if {![llength $write_side]} {
    error "cts: no register writes [$inst getName]"
  }
  lappend write_macros $inst [net_driver [lindex $write_side 0]] [lindex $write_side 1]
  set read_side [register_leaf $inst {r*_in*}]
  if {![llength $read_side]} {
    set read_side $write_side
  }
  lassign $read_side leaf register_clocks
  set branch [input_net [net_driver $leaf]]

  set pin_box [[$inst findITerm rclk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] "clkbuf_ram_[llength $ram_buffers]"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set ram_net [odb::dbNet_create $block "clknet_ram_[llength $ram_buffers]"]
  $ram_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $branch
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $ram_net
    }
  }
  [$inst findITerm rclk] connect $ram_net
  lappend ram_buffers $buffer [get_pins [$inst getName]/rclk] $register_clocks
  puts "cts: [$inst getName] read clock beside [$leaf getName] ([llength $register_clocks] registers)"
}

# Every size is tried on all buffers at once, and each buffer then keeps the smallest size that comes within
# TOP_RAM_CLOCK_TOLERANCE ps of its best match. Matched to the last ps, the buffers beside the top edge's
# macros grew to BUFx24 and set the worst static drop of VDD at the corner macro.
set gaps {}
foreach master_name $clock_buffers {
  set master [[ord::get_db] findMaster $master_name]
  foreach {buffer macro_pin register_pins} $ram_buffers {
    $buffer swapMaster $master
  }
  estimate_parasitics -placement
  foreach {buffer macro_pin register_pins} $ram_buffers {
    dict lappend gaps $buffer $master [expr {abs([get_property $macro_pin arrival_max_rise] - [mean_arrival $register_pins])}]
  }
}
set best {}
dict for {buffer tries} $gaps {
  set least [tcl::mathfunc::min {*}[lmap {master gap} $tries {set gap}]]
  foreach {master gap} $tries {
    if {$gap <= $least + $::env(TOP_RAM_CLOCK_TOLERANCE)} {
      dict set best $buffer [list $master $gap]
      break
    }
  }
}
set worst_gap 0.0
dict for {buffer choice} $best {
  $buffer swapMaster [lindex $choice 0]
  set worst_gap [expr {max($worst_gap, [lindex $choice 1])}]
}
estimate_parasitics -placement
puts [format "cts: %d macro read clock buffers, worst gap to their registers %.1f ps" [dict size $best] $worst_gap]

# CLOCK_AXI DELAY
# clk_axi is synchronous to clk, but its tree is a few levels deep while the registers of clk wait for the
# tiles' own insertion. A chain of buffers at the clk_axi root brings its registers to the same mean arrival,
# so that the paths between the two domains need no hold padding.
proc clock_mean {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  mean_arrival $pins
}
set axi_port [$block findBTerm clk_axi]
set axi_box [$axi_port getBBox]
set axi_location [list [expr {[$axi_box xMin] / double($dbu) - 2.0}] [expr {[$axi_box yMin] / double($dbu)}]]
set axi_delay_count 0
while {[clock_mean clk_axi] < [clock_mean clk] - $::env(TOP_AXI_CHAIN_STEP)} {
  insert_buffer -net [[$axi_port getNet] getName] -buffer_cell $::env(TOP_AXI_CHAIN_CELL) -buffer_name clkdelay_axi \
    -net_name clknet_delay_axi -location $axi_location
  incr axi_delay_count
  estimate_parasitics -placement
  if {$axi_delay_count > 80} {
    error "cts: clk_axi still early after $axi_delay_count delay buffers"
  }
}
puts [format "cts: %d buffers delay clk_axi, mean arrival %.1f ps against %.1f ps on clk" $axi_delay_count [clock_mean clk_axi] [clock_mean clk]]

# TREE KEPT
# Repair would resize and swap the tree's buffers for skew of its own, which after global routing had
# spread the registers over 100 ps and cost thousands of hold buffers. The tree is therefore left as built.
set tree_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^clk(buf|delay)} [$inst getName]]} {
    lappend tree_cells [$inst getName]
  }
}
connect_top_supplies
set_dont_touch $tree_cells
puts "cts: [llength $tree_cells] tree cells kept"
puts "cts: [spare_flops_keep spare] spare flops kept"

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean arrival at the registers once the tree exists, so the constraints are
# read again with the tree marked as built.
set clock_tree_built 1
timing_read_modes $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew_before_repair.txt

# MACRO WRITE CLOCKS
# A band register launches its word into the macro at the fast corner about 40 ps after the clock, against
# the macro's 50 ps hold (55 ps at its derate) and the uncertainty, so with both on one leaf every write
# input needed one or two hold buffers (4,421 of them in run 9h, runs/009). The write paths have hundreds
# of ps of setup slack, so the write clock is taken earlier instead. Each macro's write clock pin gets a
# buffer of its own, driven from the branch of its band registers' leaf or from a net up to
# TOP_RAM_WRITE_LEVELS buffers above it, never above a clock gate. Every level and size is tried on all
# macros at once, and each macro keeps the smallest advance whose worst write hold at the fast corner
# reaches the margin plus TOP_RAM_WRITE_GUARD, the drift seen from here to global routing, while its worst
# write setup at the slow corner keeps the same guard over its margin. Where none reaches the hold target,
# the best hold within the setup bound is kept. The read clock stays on its own leaf, and the macro's model
# has no arc between the two clock pins.
#
# The buffer stands a few um from the cell that drives its tap, on the way to the macro, so that the tap
# carries a short stub and one small input. Placed beside the macro pin, the long branches from the upper
# nets spread the registers below them by over 100 ps. Buffers on one tap stand TOP_RAM_WRITE_SPREAD um
# apart, and only the small sizes of TOP_RAM_WRITE_BUFFERS are tried, because large ones standing together
# set the worst static drop on VSS in run 10b (runs/009).
proc write_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match {w*_in*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

set write_guard $::env(TOP_RAM_WRITE_GUARD)
set hold_target [expr {$::env(TOP_HOLD_MARGIN) + $write_guard}]
set setup_floor [expr {$::env(TOP_SETUP_MARGIN) + $write_guard}]
set write_sizes $::env(TOP_RAM_WRITE_BUFFERS)
set write_buffers {}
foreach {inst leaf_driver register_clocks} $write_macros {
  # Taps from the leaf's branch upward, each with the cell that it feeds on the way down. Only buffers are
  # climbed, so that every tap keeps the leaf's polarity, and a net without a driving cell is no tap.
  set taps {}
  set cell $leaf_driver
  while {[llength $taps] < $::env(TOP_RAM_WRITE_LEVELS) && $cell ne ""} {
    set net [input_net $cell]
    if {$net eq "" || [net_driver $net] eq ""} break
    lappend taps [list $net $cell]
    set cell [net_driver $net]
    if {![regexp {^BUF} [[$cell getMaster] getName]]} break
  }
  if {![llength $taps]} {
    error "cts: no tap above the band registers' leaf of [$inst getName]"
  }
  set index [llength $write_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $write_sizes 0]] "clkbuf_ramw_$index"]
  $buffer setPlacementStatus PLACED
  set write_net [odb::dbNet_create $block "clknet_ramw_$index"]
  $write_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $write_net
    }
  }
  [$inst findITerm wclk] connect $write_net
  lappend write_buffers [list $inst $buffer $taps [write_pins $inst]]
}

proc tap_write_buffer {buffer tap macro rank} {
  set net [lindex $tap 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set source [net_driver $net]
  set from_x [[$source getBBox] xMin]
  set from_y [[$source getBBox] yMin]
  set pin_box [[$macro findITerm wclk] getBBox]
  set to_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set to_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set length [expr {max(1.0, hypot($to_x - $from_x, $to_y - $from_y))}]
  set step [expr {min($length, $::env(TOP_RAM_WRITE_SPREAD) * ($rank + 1) * $dbu)}]
  $buffer setLocation [expr {round($from_x + ($to_x - $from_x) * $step / $length)}] \
    [expr {round($from_y + ($to_y - $from_y) * $step / $length)}]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
  }
}

set write_choice {}
for {set level 1} {$level <= $::env(TOP_RAM_WRITE_LEVELS)} {incr level} {
  foreach master_name $write_sizes {
    set master [[ord::get_db] findMaster $master_name]
    set ranks {}
    foreach entry $write_buffers {
      lassign $entry inst buffer taps pins
      set tap [lindex $taps [expr {min($level, [llength $taps]) - 1}]]
      tap_write_buffer $buffer $tap $inst [expr {[dict exists $ranks [lindex $tap 0]] ? [dict get $ranks [lindex $tap 0]] : 0}]
      dict incr ranks [lindex $tap 0]
      $buffer swapMaster $master
    }
    estimate_parasitics -placement
    foreach entry $write_buffers {
      lassign $entry inst buffer taps pins
      if {$level > [llength $taps]} continue
      set hold [path_slack -to $pins -path_delay min -corner ff]
      set setup [path_slack -to $pins -path_delay max -corner ss]
      set candidate [list $level $master_name $hold $setup]
      if {![dict exists $write_choice $buffer]} {
        dict set write_choice $buffer $candidate
        continue
      }
      lassign [dict get $write_choice $buffer] - - best_hold best_setup
      set fits [expr {$setup >= $setup_floor}]
      set best_fits [expr {$best_setup >= $setup_floor}]
      if {$fits && !$best_fits
          || $fits && $best_hold < $hold_target && $hold > $best_hold
          || $fits && $hold >= $hold_target && $best_hold >= $hold_target && $hold < $best_hold} {
        dict set write_choice $buffer $candidate
      }
    }
  }
}
set write_levels {}
set write_short 0
set ranks {}
foreach entry $write_buffers {
  lassign $entry inst buffer taps pins
  lassign [dict get $write_choice $buffer] level master_name hold setup
  set tap [lindex $taps [expr {$level - 1}]]
  tap_write_buffer $buffer $tap $inst [expr {[dict exists $ranks [lindex $tap 0]] ? [dict get $ranks [lindex $tap 0]] : 0}]
  dict incr ranks [lindex $tap 0]
  $buffer swapMaster [[ord::get_db] findMaster $master_name]
  dict incr write_levels $level
  if {$hold < $hold_target} {
    incr write_short
  }
  puts [format "cts: %s write clock %d levels up, %s, hold %.1f ps, setup %.1f ps" [$inst getName] $level $master_name $hold $setup]
}
estimate_parasitics -placement

# A BUFx2 six levels up drove its macro's clock pin at 388 ps at SS on the placement's wires and 394 ps after
# routing, against sign-off's 320 ps at a clock pin (release 1.3's first layout). A chosen buffer whose output
# slew is over TOP_RAM_WRITE_SLEW takes the next size up, at the same level and place.
set slew_bound $::env(TOP_RAM_WRITE_SLEW)
foreach entry $write_buffers {
  set buffer [lindex $entry 1]
  set pin [get_pins [$buffer getName]/Y]
  while {[get_property $pin slew_max] > $slew_bound} {
    set size [lsearch -exact $write_sizes [[$buffer getMaster] getName]]
    if {$size < 0 || $size + 1 >= [llength $write_sizes]} break
    set before [get_property $pin slew_max]
    $buffer swapMaster [[ord::get_db] findMaster [lindex $write_sizes [expr {$size + 1}]]]
    estimate_parasitics -placement
    puts [format "cts: %s from %.1f ps to %.1f ps of slew as %s" [$buffer getName] $before [get_property $pin slew_max] \
      [[$buffer getMaster] getName]]
  }
}
connect_top_supplies
set_dont_touch [lmap entry $write_buffers {[lindex $entry 1] getName}]
puts "cts: macro write clocks by level $write_levels, $write_short short of the hold target"

# REPAIR
# The tiles' clock delay is set between setup and hold repair, once the buffering and sizing of the data
# paths out of the tiles is done, since faster paths ask for a later tile clock.
timing_repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -skip_pin_swap
set tile_delays [tile_clock_delay cts {estimate_parasitics -placement}]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
run_hook cts_repair

# LEGALISATION
detailed_placement

# CLOCK CELLS UNDER THE STRAPS
# The cells of the tree switch on every edge and draw most of their row's current. A row's M1 and M2 rails,
# 18 nm wide, reach the grid only where an M5 strap crosses them, every 5.4 um, and a row that ends beside
# a macro or a tile keeps up to 5 um of rail between its last strap and its end. Sign-off's static drop put
# the worst points of VDD and VSS at clock cells there: 12.4 mV at clkbuf_ram_51 at the end of a row in the
# left strip, against 7.5 mV for most of its neighbours (runs/008). Each cell of the tree and each clock gate
# that the straps of either net pass by more than TOP_CLOCK_STRAP_GAP therefore moves along its row to the
# nearest place where a strap of both nets crosses it, and stays there (FIRM) through legalisation.
proc strap_boxes {net} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  if {![llength $boxes]} {
    error "cts: no M5 straps of $net"
  }
  return $boxes
}

# The distance along x from a cell's span to the nearest strap that crosses its row, which runs from row_x0 to
# row_x1: a strap beyond the row's end, over a macro or a tile, meets no rail of it.
proc strap_gap {boxes x0 x1 y0 y1 row_x0 row_x1} {
  set best 1e12
  foreach box $boxes {
    lassign $box sx0 sx1 sy0 sy1
    if {$sy1 <= $y0 || $sy0 >= $y1 || $sx1 <= $row_x0 || $sx0 >= $row_x1} continue
    set gap [expr {$sx1 < $x0 ? $x0 - $sx1 : ($sx0 > $x1 ? $sx0 - $x1 : 0)}]
    set best [expr {min($best, $gap)}]
  }
  return $best
}

set straps_vdd [strap_boxes VDD]
set straps_vss [strap_boxes VSS]
set strap_limit [expr {round($::env(TOP_CLOCK_STRAP_GAP) * $dbu)}]
# Rows by their lower edge, and the cells that legalisation may not move, by row.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}
set taken {}
set clock_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^clk(buf|delay)} [$inst getName]] || [string match ICG* [$master getName]]} {
    lappend clock_cells $inst
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
# Two clock cells under one strap within two rows draw their current through the same vias, and in the first
# layout of release 1.2 two BUFx8 of the tree stacked so set the worst static drop of VSS. A strap place is
# therefore refused where a clock cell already stands within 2 um across and two rows up or down.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_spots {}
proc clock_spot_free {spots x y dbu row_height} {
  foreach spot $spots {
    lassign $spot other_x other_y
    if {abs($other_x - $x) < 2 * $dbu && abs($other_y - $y) <= 2 * $row_height} {
      return 0
    }
  }
  return 1
}

set moved_cells {}
set unmoved 0
foreach inst $clock_cells {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] x0 x1 y0 y1
  set width [expr {$x1 - $x0}]
  set row ""
  foreach candidate [expr {[dict exists $rows $y0] ? [dict get $rows $y0] : {}}] {
    lassign $candidate row_x0 row_x1
    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "cts: [$inst getName] lies in no row"
  }
  lassign $row row_x0 row_x1 site
  if {max([strap_gap $straps_vdd $x0 $x1 $y0 $y1 $row_x0 $row_x1],
          [strap_gap $straps_vss $x0 $x1 $y0 $y1 $row_x0 $row_x1]) <= $strap_limit} {
    lappend clock_spots [list [expr {($x0 + $x1) / 2}] $y0]
    continue
  }
  set strap_best ""
  foreach box $straps_vdd {
    lassign $box sx0 sx1 sy0 sy1
    if {$sy1 <= $y0 || $sy0 >= $y1 || abs($sx0 - $x0) > 12 * $dbu} continue
    # Both straps of the pair lie within 0.4 um, so the cell is centred on the VDD strap's far edge.
    set target [expr {$sx1 - $width / 2}]
    set new_x0 [expr {$row_x0 + round(($target - $row_x0) / double($site)) * $site}]
    set new_x1 [expr {$new_x0 + $width}]
    if {$new_x0 < $row_x0 || $new_x1 > $row_x1} continue
    if {[strap_gap $straps_vdd $new_x0 $new_x1 $y0 $y1 $row_x0 $row_x1] > 0
        || [strap_gap $straps_vss $new_x0 $new_x1 $y0 $y1 $row_x0 $row_x1] > 0} continue
    set free 1
    foreach span [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}] {
      if {$new_x0 < [lindex $span 1] && $new_x1 > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free && ![clock_spot_free $clock_spots [expr {$new_x0 + $width / 2}] $y0 $dbu $row_height]} {
      set free 0
    }
    if {$free && ($strap_best eq "" || abs($new_x0 - $x0) < abs($strap_best - $x0))} {
      set strap_best $new_x0
    }
  }
  if {$strap_best eq ""} {
    incr unmoved
    continue
  }
  $inst setLocation [expr {$strap_best - ($x0 - [lindex [$inst getLocation] 0])}] [lindex [$inst getLocation] 1]
  $inst setPlacementStatus FIRM
  dict lappend taken $y0 [list $strap_best [expr {$strap_best + $width}]]
  lappend clock_spots [list [expr {$strap_best + $width / 2}] $y0]
  lappend moved_cells [$inst getName]
}
puts "cts: [llength $clock_cells] clock cells, [llength $moved_cells] moved under the straps, $unmoved without room"

detailed_placement
check_placement -verbose
connect_top_supplies

# REPORTS
estimate_parasitics -placement
set figures [timing_stage_reports cts clk {scan_en scan_mode rst_n rst_axi_n rail_ack}]
dict set figures hold_buffers [hold_buffer_count]
dict set figures macro_clock_buffers [dict size $best]
dict set figures macro_write_clock_levels $write_levels
dict set figures macro_write_clocks_short $write_short
dict set figures macro_clock_gap_ps $worst_gap
dict set figures clk_axi_delay_buffers $axi_delay_count
dict set figures tile_clock_delay_buffers $tile_delays
dict set figures clock_cells_moved_under_straps [llength $moved_cells]
dict set figures clock_cells_without_strap_room $unmoved
dict set figures cell_area_um2 [flow_cell_area]
dict set figures slvt_share [flow_slvt_share]
dict set figures instances [llength [$block getInsts]]
flow_figures cts $figures
puts "cts: $figures"

# OUTPUT
write_db $::env(TOP_OUT)/cts.odb
write_def $::env(TOP_OUT)/cts.def
