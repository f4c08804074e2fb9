# TILE CLOCK DELAY
# The tiles' own trees speed up more than the top's from the slow to the fast corner, so at the fast corner the
# tiles' outputs reach the band registers early, which cost about 9,000 hold buffers on the first top.
# Buffers between each tile's clock gate and its clock pin delay the tile while the worst hold from the tile at
# the fast corner is short of TOP_TILE_HOLD_TARGET. A buffer is taken out again where setup either way at the
# slow corner falls below its margin and gets worse, or where hold into the tile at either corner falls below
# its margin while the worse of the two holds gets worse. A buffer delays the tile about twice as much at the
# slow corner as at the fast one, so hold into the tile is read at both. TOP_TILE_DELAY_MAX caps the cells of
# all stages together. The target lies above the hold margin because hold repair judges the long wires out of
# the tiles a little faster than this reading does: with the target at the margin, repair still padded band
# registers whose hold from the tile read 10 to 20 ps (runs/009). The slacks are read with the tree's
# latencies propagated, and the stage passes the command that brings its parasitics up to date.
# A buffer that takes hold into the tile below its margin still stays where it leaves fewer pins to repair:
# the pins of the tile below the hold margin at either corner, with the registers that the tile feeds below
# the target. On tiles 0 and 1 of release 1.2 a buffer took only scan_in[0] and scan_in[1] below the margin
# and lifted 133 to 171 band registers above the target (runs/014).
proc path_slack {args} {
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
    hold_from [path_slack -from $clock_pin -path_delay min -corner ff] \
    hold_into [expr {min([path_slack -to $inputs -path_delay min -corner ff], [path_slack -to $inputs -path_delay min -corner ss])}] \
    setup_from [path_slack -from $clock_pin -path_delay max -corner ss] \
    setup_into [path_slack -to $inputs -path_delay max -corner ss] \
    short_pins [short_pins $tile $clock_pin $inputs]
}

# The endpoints that hold repair would pad: the tile's inputs below the hold margin at either corner, and the
# registers fed by the tile below the target at the fast corner.
proc short_pins {tile clock_pin inputs} {
  set pins {}
  foreach corner {ff ss} {
    foreach path [find_timing_paths -to $inputs -path_delay min -corner $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $::env(TOP_HOLD_MARGIN)] {
      dict set pins [get_full_name [get_property $path endpoint]] 1
    }
  }
  set from [find_timing_paths -from $clock_pin -path_delay min -corner ff -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $::env(TOP_TILE_HOLD_TARGET)]
  expr {[dict size $pins] + [llength $from]}
}

proc tile_clock_delay {stage estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile_delays {}
  set tile_delay_cells {}
  foreach tile_inst [lsort [lmap inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "asm_tile"} continue
      $inst getName
    }]] {
    # Cells that an earlier stage added count against the cap.
    set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] "clkdelay_${tile_inst}_*"]]
    set slacks [tile_slacks $tile_inst]
    puts "$stage: $tile_inst before delay $slacks"
    while {$count < $::env(TOP_TILE_DELAY_MAX) && [dict get $slacks hold_from] < $::env(TOP_TILE_HOLD_TARGET)} {
      set pin_iterm [[$block findInst $tile_inst] findITerm clk]
      set old_net [$pin_iterm getNet]
      set pin_box [$pin_iterm getBBox]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_TILE_DELAY_CELL)] \
        "clkdelay_${tile_inst}_${stage}_$count"]
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block "clknet_delay_${tile_inst}_${stage}_$count"]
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
      {*}$estimate
      set next [tile_slacks $tile_inst]
      set worse_hold [expr {min([dict get $next hold_from], [dict get $next hold_into]) <= \
        min([dict get $slacks hold_from], [dict get $slacks hold_into])}]
      set fewer_pins [expr {[dict get $next short_pins] < [dict get $slacks short_pins]}]
      if {[dict get $next hold_into] < $::env(TOP_HOLD_MARGIN) && $worse_hold && !$fewer_pins \
          || [dict get $next setup_from] < $::env(TOP_SETUP_MARGIN) && [dict get $next setup_from] < [dict get $slacks setup_from] \
          || [dict get $next setup_into] < $::env(TOP_SETUP_MARGIN) && [dict get $next setup_into] < [dict get $slacks setup_into]} {
        $pin_iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        $pin_iterm connect $old_net
        {*}$estimate
        puts "$stage: $tile_inst delay buffer [expr {$count + 1}] taken out again: $next"
        break
      }
      lappend tile_delay_cells [$buffer getName]
      set slacks $next
      incr count
    }
    dict set tile_delays $tile_inst $count
    puts "$stage: $tile_inst $count delay buffers, $slacks"
  }
  # Kept as built, like the tree, once their supplies are connected.
  if {[llength $tile_delay_cells]} {
    connect_top_supplies
    set_dont_touch $tile_delay_cells
  }
  return $tile_delays
}
