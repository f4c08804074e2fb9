source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/ports.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SETTINGS
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5
run_hook place_setup

# PORTS AND TIES
buffer_ports

# Setup repair took out the buffer of the core reset, which is timed by a maximum delay alone, and sign-off
# then found the port meeting its synchroniser directly. The buffers of such inputs are kept.
foreach port {rst_n rst_axi_n rail_ack} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# Any input other than a clock that still reaches a cell other than a buffer gets one beside its pin.
set port_buffers [llength [buffer_inputs]]
puts "place: $port_buffers inputs buffered after buffer_ports"
foreach tie $::env(TOP_TIE_PORTS) {
  repair_tie_fanout -separation 2.0 $tie
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY) -pad_left 1 -pad_right 1
run_hook global_place

# SCAN CHAINS
# The tile chains already pass the slices to their ports in the RTL. The top's own flops form chains 16 to
# 18 on clk and chain 19 on clk_axi, so that no chain crosses a clock domain. A flop belongs to clk_axi when
# its clock pin traces back, through clock gates and buffers, to that port.
source $::env(TOP_COMMON)/scan.tcl
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}
set core_flops {}
set axi_flops {}
foreach inst [scan_flops] {
  switch [clock_root [$inst findITerm CLK]] {
    clk { lappend core_flops $inst }
    clk_axi { lappend axi_flops $inst }
    default { error "place: no clock port found behind [$inst getName]" }
  }
}
set end_exclude {*.first[* *.first$*}
scan_stitch [scan_order $core_flops 3] {scan_in[%d]} {scan_out[%d]} $end_exclude 16
scan_stitch [scan_order $axi_flops 1] {scan_in[%d]} {scan_out[%d]} $end_exclude 19
scan_gate_outputs {scan_out[*]} scan_mode AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R

# SPARE CELLS
# Groups stand at the power sequencer, at the register that drives the clamps' enable and at the control
# port, where the rail handshake and its registers would be mended, and the rest at the centres of the top's
# own logic, all on the always-on rail.
source $::env(TOP_COMMON)/spares.tcl
set clamp_cells [get_cells -quiet u_power_seq.clamp_q*]
if {[llength $clamp_cells] != 1} {
  error "place: expected one clamp enable register u_power_seq.clamp_q, found [llength $clamp_cells]"
}
set clamp_driver [$block findInst [get_full_name $clamp_cells]]
set points [list sequencer [spare_central_point [spare_cell_points {^u_power_seq\.}]] \
  clamp [$clamp_driver getLocation] \
  control [spare_central_point [spare_cell_points {^u_(axi|regs)\.}]]]
foreach centre [spare_cluster_centres [spare_cell_points {.} 8] [expr {$::env(TOP_SPARE_GROUPS) - 3}]] {
  lappend points logic $centre
}
spare_groups_place spare $points $::env(TOP_SPARE_KIT) {POWER VDD GROUND VSS}

# REPAIR
estimate_parasitics -placement
timing_repair_design
repair_timing -setup -skip_pin_swap
run_hook repair

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
# The stage stops on an unconstrained endpoint, an unclocked register, a loop or a generated clock without its
# master, and on a supply pin off its net or a grid that is cut apart. Asynchronous inputs have a maximum delay in place of an
# input delay, so their first stages count as constrained here; sign-off's early run judges every input.
set report_dir $::env(TOP_OUT)/reports
file mkdir $report_dir
with_output_to_variable found { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
set found [spare_check_setup_filter $found]
set unconstrained {}
foreach line [split $found "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    lappend unconstrained $line
    continue
  }
  set pins [get_pins -quiet $name]
  # The functional mode cuts the scan inputs, so the first flop of each chain is timed in shift alone.
  if {[llength $pins] == 1 && [llength [set starts [get_fanin -to $pins -startpoints_only -flat]]]} {
    set from_scan 1
    foreach start $starts {
      if {![string match {scan_in\[*} [get_full_name $start]]} { set from_scan 0 }
    }
    if {$from_scan} continue
  }
  if {[llength $pins] == 1} {
    set bounded 0
    foreach path [find_timing_paths -to $pins -path_delay max] {
      if {[$path is_path_delay]} {
        set bounded 1
      }
    }
    if {$bounded} continue
  }
  lappend unconstrained $line
}
set unconstrained [string trim [join [lsearch -all -inline -not -regexp $unconstrained {^Warning: There are [0-9]+ unconstrained endpoints\.$}] "\n"]]
set file [open $report_dir/placed_check_setup.txt w]
puts -nonewline $file $unconstrained
close $file
if {$unconstrained ne ""} {
  puts $unconstrained
  error "place: check_setup is not clean"
}

# Every standard cell is on the always-on rail and every tile on the switched one. The cells that repair
# added are joined here by hand, because the tile domain of the power intent brings a region rule that would
# put a cell standing next to a tile on the switched rail.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_sw [$block findNet VDD_SW]
set wrong_supplies {}
foreach inst [$block getInsts] {
  set tile [expr {[[$inst getMaster] getName] eq "asm_tile"}]
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { set net [expr {$tile ? $vdd_sw : $vdd}] }
      GROUND { set net $vss }
      default { continue }
    }
    if {[$iterm getNet] eq $net} continue
    if {$tile} {
      lappend wrong_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}
if {[llength $wrong_supplies]} {
  error "place: [llength $wrong_supplies] tile supply pins are off their nets, such as [lrange $wrong_supplies 0 4]"
}
foreach net [list $vdd $vss $vdd_sw] {
  check_power_grid -net [$net getName]
}

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.txt
source $::env(TOP_COMMON)/timing.tcl
set figures [timing_worst_paths 200 $report_dir/place_worst_paths.txt]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
dict set figures cells $cells
dict set figures cell_area_um2 $cell_area
set file [open $report_dir/placed.json w]
puts $file "\{"
puts $file [join [lmap {key value} $figures { format {  "%s": %s} $key [expr {[string is integer $value] ? $value : [format %.1f $value]}] }] ",\n"]
puts $file "\}"
close $file
puts "place: $figures"

# OUTPUT
write_db $::env(TOP_OUT)/placed.odb
write_def $::env(TOP_OUT)/placed.def
write_verilog $::env(TOP_OUT)/placed.v
