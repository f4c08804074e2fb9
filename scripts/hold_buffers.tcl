# DESIGN
# The fast corner alone is loaded, so every arrival below is an early arrival at FF.
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set stage [file rootname [file tail $::env(HOLD_DB)]]
if {$::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# CLASSES
proc clock_pin_of {pin} {
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {$master eq "fakeregfile_128x64"} {
    return [get_pins $name/[expr {[string match r* [get_property $pin lib_pin_name]] ? "rclk" : "wclk"}]]
  }
  if {$master eq "asm_tile"} {
    return [get_pins $name/clk]
  }
  get_pins -quiet $name/CLK
}

proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    return "output port"
  }
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  set name [get_full_name $inst]
  set lib_pin [get_property $pin lib_pin_name]
  if {$master eq "fakeregfile_128x64"} {
    return [expr {[string match r* $lib_pin] ? "macro read address and enable" : "macro write data, address and enable"}]
  }
  if {$master eq "asm_tile"} {
    return "tile input"
  }
  if {[string match *u_traceback* $name]} {
    return "traceback register"
  }
  if {[string match u_slice* $name]} {
    return [expr {[string match *band_* $name] ? "slice band register" : "other slice register"}]
  }
  return "link, control or AXI register"
}

proc launch_class {pin} {
  if {[get_property $pin is_port]} {
    return "port"
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "fakeregfile_128x64"} {
    return "macro"
  }
  if {$master eq "asm_tile"} {
    return "tile"
  }
  return "register"
}

proc clock_arrival {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set clock_pin [clock_pin_of $pin]
  if {$clock_pin eq ""} {
    return ""
  }
  get_property $clock_pin arrival_min_rise
}

# BUFFERS
# Each hold buffer is classed by the worst hold path through its output: the path's endpoint, what launches
# it, and the clock arrivals at launch and at capture.
set rows {}
set unclassed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    incr unclassed
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key [list [endpoint_class $end] [launch_class $start]]
  set launch [clock_arrival $start]
  set capture [clock_arrival $end]
  if {![dict exists $rows $key]} {
    dict set rows $key {0 0.0 0 0.0 0}
  }
  lassign [dict get $rows $key] count launch_sum launch_count capture_sum capture_count
  incr count
  if {$launch ne ""} {
    set launch_sum [expr {$launch_sum + $launch}]
    incr launch_count
  }
  if {$capture ne ""} {
    set capture_sum [expr {$capture_sum + $capture}]
    incr capture_count
  }
  dict set rows $key [list $count $launch_sum $launch_count $capture_sum $capture_count]
}

# REPORT
set out [open $::env(HOLD_OUT) w]
puts $out "hold buffers of $::env(HOLD_DB) by endpoint and launch, clock arrivals at FF in ps"
puts $out [format "%-38s %-9s %7s %8s %8s %8s" endpoint launch buffers launch capture "cap-lau"]
set total 0
foreach {key value} [lsort -stride 2 -decreasing -integer -index {1 0} $rows] {
  lassign $value count launch_sum launch_count capture_sum capture_count
  set launch [expr {$launch_count ? [format %.1f [expr {$launch_sum / $launch_count}]] : "-"}]
  set capture [expr {$capture_count ? [format %.1f [expr {$capture_sum / $capture_count}]] : "-"}]
  set gap [expr {$launch_count && $capture_count ? [format %+.1f [expr {$capture - $launch}]] : "-"}]
  puts $out [format "%-38s %-9s %7d %8s %8s %8s" {*}$key $count $launch $capture $gap]
  incr total $count
}
puts $out [format "%-48s %7d" "total" $total]
puts $out [format "%-48s %7d" "no hold path through the buffer" $unclassed]
close $out
if {$total == 0 && $unclassed == 0} {
  error "hold buffers: none found in $::env(HOLD_DB)"
}
