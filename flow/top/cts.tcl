source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/supplies.tcl
source $::env(TOP_COMMON)/open.tcl
source $::env(TOP_COMMON)/timing.tcl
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
# write them. Their clock pins are taken off the clock before the tree is built and hung on the leaf of
# their lane's band registers after it, so that the write inputs see no skew against their 50 ps hold.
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
# Each macro gets a clock buffer of its own beside its clock pins, driven from the branch that feeds the leaf
# of its lane's band registers. Hung on that leaf directly, the macro's two 25 fF pins at the far end of a
# wire came 50 to 100 ps after the registers. The buffer is sized so that the macro and its write registers
# see the same arrival.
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

set clock_buffers $::env(TOP_RAM_CLOCK_BUFFERS)
set ram_buffers {}
foreach {inst pin old_net} $macro_clock_pins {
  if {$pin ne "wclk"} continue
  set votes {}
  set register_clocks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![string match {w*_in*} [[$iterm getMTerm] getName]]} continue
    set register [launching_register [$iterm getNet]]
    if {$register eq ""} continue
    dict incr votes [[[$register findITerm CLK] getNet] getName]
    lappend register_clocks [get_pins [$register getName]/CLK]
  }
  if {![dict size $votes]} {
    error "cts: no register writes [$inst getName]"
  }
  set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]]
  set leaf_driver [net_driver $leaf]
  set branch ""
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} {
      set branch [$iterm getNet]
    }
  }

  set pin_box [[$inst findITerm wclk] getBBox]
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
  foreach clock_pin {rclk wclk} {
    [$inst findITerm $clock_pin] connect $ram_net
  }
  lappend ram_buffers $buffer [get_pins [$inst getName]/wclk] $register_clocks
  puts "cts: [$inst getName] beside [$leaf getName] ([dict get $votes [$leaf getName]] of [llength $register_clocks] write registers)"
}

# Every size is tried on all buffers at once, and each buffer then keeps the size that matches best.
set best {}
foreach master_name $clock_buffers {
  set master [[ord::get_db] findMaster $master_name]
  foreach {buffer macro_pin register_pins} $ram_buffers {
    $buffer swapMaster $master
  }
  estimate_parasitics -placement
  foreach {buffer macro_pin register_pins} $ram_buffers {
    set gap [expr {abs([get_property $macro_pin arrival_max_rise] - [mean_arrival $register_pins])}]
    if {![dict exists $best $buffer] || $gap < [lindex [dict get $best $buffer] 1]} {
      dict set best $buffer [list $master $gap]
    }
  }
}
set worst_gap 0.0
dict for {buffer choice} $best {
  $buffer swapMaster [lindex $choice 0]
  set worst_gap [expr {max($worst_gap, [lindex $choice 1])}]
}
estimate_parasitics -placement
puts [format "cts: %d macro clock buffers, worst gap to the write registers %.1f ps" [dict size $best] $worst_gap]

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

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean arrival at the registers once the tree exists, so the constraints are
# read again with the tree marked as built.
set clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew_before_repair.txt

# TILE CLOCK DELAY
# The tiles' own trees speed up more than the top's from the slow to the fast corner, so at the fast corner the
# tiles' outputs reach the band registers early, which cost about 9,000 hold buffers on the first top.
# Buffers between each tile's clock gate and its clock pin delay the tile while the worst hold from the tile at
# the fast corner is short of the margin, as long as setup both ways at the slow corner keeps its margin and
# hold into the tile at the fast corner keeps its margin or stays above the hold from the tile; a buffer that
# breaks one of these is taken out again. The slacks are read with the tree's latencies propagated.
proc tile_worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

proc tile_slacks {tile} {
  set clock_pin [get_pins $tile/clk]
  set inputs [get_pins -of_objects [get_cells $tile] -filter "direction == input"]
  dict create \
    hold_from [tile_worst_slack -from $clock_pin -path_delay min -corner ff] \
    hold_into [tile_worst_slack -to $inputs -path_delay min -corner ff] \
    setup_from [tile_worst_slack -from $clock_pin -path_delay max -corner ss] \
    setup_into [tile_worst_slack -to $inputs -path_delay max -corner ss]
}

set tile_delay_cell $::env(TOP_TILE_DELAY_CELL)
set tile_delay_max $::env(TOP_TILE_DELAY_MAX)
set tile_delays {}
set tile_delay_cells {}
foreach tile_inst [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "asm_tile"} continue
    $inst getName
  }]] {
  set count 0
  set slacks [tile_slacks $tile_inst]
  puts "cts: $tile_inst before delay $slacks"
  while {$count < $tile_delay_max && [dict get $slacks hold_from] < $::env(TOP_HOLD_MARGIN)} {
    set pin_iterm [[$block findInst $tile_inst] findITerm clk]
    set old_net [$pin_iterm getNet]
    set pin_box [$pin_iterm getBBox]
    set location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tile_delay_cell] "clkdelay_${tile_inst}_$count"]
    $buffer setLocation [expr {[$pin_box xMin]}] [expr {[$pin_box yMin]}]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block "clknet_delay_${tile_inst}_$count"]
    $new_net setSigType CLOCK
    $pin_iterm disconnect
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $old_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $new_net
      }
    }
    $pin_iterm connect $new_net
    estimate_parasitics -placement
    set next [tile_slacks $tile_inst]
    set worse_hold [expr {min([dict get $next hold_from], [dict get $next hold_into]) <= \
      min([dict get $slacks hold_from], [dict get $slacks hold_into])}]
    if {[dict get $next hold_into] < $::env(TOP_HOLD_MARGIN) && $worse_hold \
        || [dict get $next setup_from] < $::env(TOP_SETUP_MARGIN) && [dict get $next setup_from] < [dict get $slacks setup_from] \
        || [dict get $next setup_into] < $::env(TOP_SETUP_MARGIN) && [dict get $next setup_into] < [dict get $slacks setup_into]} {
      $pin_iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
      $pin_iterm connect $old_net
      estimate_parasitics -placement
      puts "cts: $tile_inst delay buffer [expr {$count + 1}] taken out again: $next"
      break
    }
    lappend tile_delay_cells [$buffer getName]
    set slacks $next
    incr count
  }
  dict set tile_delays $tile_inst $count
  puts "cts: $tile_inst $count delay buffers, $slacks"
}
# Kept as built, like the tree, once their supplies are connected.
if {[llength $tile_delay_cells]} {
  connect_top_supplies
  set_dont_touch $tile_delay_cells
}

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -skip_pin_swap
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
          [strap_gap $straps_vss $x0 $x1 $y0 $y1 $row_x0 $row_x1]) <= $strap_limit} continue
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
