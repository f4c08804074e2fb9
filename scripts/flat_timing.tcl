# SETTINGS
# The caller sets the flat_* variables of the session and then sources this script.
foreach name {step libs} {
  if {![info exists flat_$name]} {
    error "flat timing: flat_$name is not set"
  }
}

proc need_file {path} {
  if {$path eq "" || ![file isfile $path] || ![file readable $path]} {
    error "flat timing: cannot read '$path'"
  }
}

# ESTIMATED PARASITICS
# Before a level is routed, its placed database gives estimated parasitics, written as SPEF so that the
# flat session reads every level alike.
if {$flat_step eq "estimate"} {
  need_file $flat_db
  read_db $flat_db
  foreach lib $flat_libs {
    need_file $lib
    read_liberty $lib
  }
  source $flat_platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $flat_spef
  need_file $flat_spef
  puts "flat timing: estimated parasitics of $flat_db written to $flat_spef"
  return
}

# LIBRARIES
foreach lib $flat_libs {
  need_file $lib
  read_liberty $lib
}

# NETLISTS
# The tile's netlist stands for every tile instance, so the top links through it rather than through
# the tile's timing model. Only tap, fill and decap cells may lack a Liberty cell.
need_file $flat_top_netlist
need_file $flat_tile_netlist
read_verilog $flat_top_netlist
read_verilog $flat_tile_netlist
link_design asm_top
foreach tile $flat_tiles {
  set cell [get_cells -quiet $tile]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "asm_tile"} {
    error "flat timing: no tile instance $tile"
  }
}
set flat_leaves [get_cells -hierarchical -filter "is_hierarchical == false" *]
set flat_refs {}
foreach flat_leaf $flat_leaves {
  dict set flat_refs [get_property $flat_leaf ref_name] 1
}
set missing {}
foreach ref [dict keys $flat_refs] {
  if {[llength [get_lib_cells -quiet */$ref]] == 0 && ![regexp {^(TAPCELL|FILLER|DECAP)} $ref]} {
    lappend missing $ref
  }
}
if {[llength $missing]} {
  error "flat timing: no Liberty cell for [join $missing {, }]"
}
set flat_leaf_count [llength $flat_leaves]
puts "flat timing: $flat_leaf_count leaf instances with [llength $flat_tiles] tiles linked"

# CONSTRAINTS
set ::SIGNOFF_MODE $flat_mode
need_file $flat_sdc
if {$flat_propagated} {
  set ::clock_tree_built 1
}

# PORT REFERENCES
# The constraints take each clock's port budgets against the register nearest the mean clock arrival of the
# session's registers. In the flat netlist that mean also counts the tiles' registers, which sit later on the
# tree, so the budgets would move away from the top's own. Given the constraints that the top's sign-off run
# resolved for this mode and corner (flat_reference_sdc), each clock takes the reference register named there,
# which the flat netlist holds under the same name.
if {[info exists flat_reference_sdc] && $flat_reference_sdc ne ""} {
  need_file $flat_reference_sdc
  set channel [open $flat_reference_sdc]
  set text [read $channel]
  close $channel
  set flat_references {}
  foreach {-> clock pin} [regexp -all -inline -- \
      {-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[dict exists $flat_references $clock] && [dict get $flat_references $clock] ne $pin} {
      error "flat timing: $flat_reference_sdc names two reference registers for $clock"
    }
    dict set flat_references $clock $pin
  }
  if {![dict size $flat_references]} {
    error "flat timing: no reference register in $flat_reference_sdc"
  }
  puts "flat timing: port budgets against $flat_references"
  # The constraints source the helper and call it at once, so it is replaced as soon as it is defined.
  proc flat_reference {clock} {
    set name [get_name [get_clocks $clock]]
    if {![dict exists $::flat_references $name]} {
      error "flat timing: the top's constraints name no reference register for $name"
    }
    set pin [get_pins -quiet [dict get $::flat_references $name]]
    if {[llength $pin] != 1} {
      error "flat timing: no pin [dict get $::flat_references $name] in the flat netlist"
    }
    return [list -clock $name -reference_pin $pin]
  }
  proc flat_after_source {command code result op} {
    if {[info commands ::at_mean_arrival] ne "" && [info commands ::flat_helper_at_mean_arrival] eq ""} {
      rename ::at_mean_arrival ::flat_helper_at_mean_arrival
      interp alias {} ::at_mean_arrival {} flat_reference
    }
  }
  trace add execution source leave flat_after_source
}
read_sdc $flat_sdc
if {[info exists flat_references] && [info commands ::flat_helper_at_mean_arrival] eq ""} {
  error "flat timing: the constraints did not define at_mean_arrival"
}
if {$flat_propagated} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A SPEF that does not match its level is read with warnings only, so any warning while reading fails
# the session.
proc read_level_spef {path args} {
  need_file $path
  with_output_to_variable text {read_spef {*}$args $path}
  puts -nonewline $text
  set warnings [regexp -all -line {^\[WARNING } $text]
  if {$warnings} {
    error "flat timing: $warnings warnings while reading $path $args"
  }
}

read_level_spef $flat_top_spef
foreach tile $flat_tiles {
  read_level_spef $flat_tile_spef -path $tile
}
with_output_to_variable annotation {report_parasitic_annotation}
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat timing: no parasitic annotation count"
}

# SLACK
set path_delay [expr {$flat_check eq "setup" ? "max" : "min"}]
set side [expr {$flat_check eq "setup" ? "-max" : "-min"}]
set worst [sta::format_time [sta::worst_slack_cmd $path_delay] 4]
set total [sta::format_time [sta::total_negative_slack_cmd $path_delay] 4]
report_worst_slack $side -digits 4
report_tns $side -digits 4
report_checks -path_delay $path_delay -group_path_count 5 -format full_clock_expanded -digits 4 > $flat_paths

# REGISTER TO REGISTER
# Paths between registers do not depend on the port references.
set reg_paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_delay $path_delay -group_path_count 1 -sort_by_slack]
if {![llength $reg_paths]} {
  error "flat timing: no path between registers"
}
set reg_worst [sta::format_time [[lindex $reg_paths 0] slack] 4]

set result [open $flat_result w]
puts $result "mode $flat_mode corner $flat_corner check $flat_check worst_slack $worst tns $total reg_slack $reg_worst cells $flat_leaf_count unannotated $unannotated"
close $result
puts "flat timing: $flat_mode $flat_corner $flat_check worst slack $worst tns $total between registers $reg_worst"
