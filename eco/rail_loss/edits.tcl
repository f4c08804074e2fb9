# NETLIST EDITS
# The patch's new registers take the names that synthesis gives them from the patched RTL, so that the
# equivalence checks pair them. Every other new cell and net is named eco_*. New cells are placed on the
# register or gate they serve and legalised later.
set eco_cells {}
set eco_nets {}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "eco: no master $name" }
  return $master
}

proc eco_find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco: net $name exists" }
  lappend ::eco_nets $net
  return $net
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  return [$iterm getNet]
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  eco_touch $net
}

proc eco_touch {net} {
  if {$net ne "NULL"} { dict set ::eco_touched [$net getName] $net }
}

proc eco_cell {name master_name near} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} { error "eco: instance $name exists" }
  set inst [odb::dbInst_create $block [eco_master $master_name] $name]
  set box [$near getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $inst
}

# A scan flop beside a register of the same clock leaf and scan enable. Its SI is stitched by the caller.
proc eco_scan_flop {name master_name near} {
  set flop [eco_cell $name $master_name $near]
  eco_connect $flop CLK [eco_pin_net $near CLK]
  eco_connect $flop SE [eco_pin_net $near SE]
  return $flop
}

# Input pins that a net drives, output pins aside.
proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc eco_move_loads {loads net} {
  foreach iterm $loads {
    eco_touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  eco_touch $net
}

# The scan input that a register's output reaches through the buffers that repair put on the net. Stitching
# connected each chain's next scan input straight to the output; an inverter on the way would be a surprise.
proc eco_scan_successor {net {depth 0}} {
  set found {}
  foreach iterm [eco_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[string match BUF* $master] && $depth < 8} {
      set found [concat $found [eco_scan_successor [eco_pin_net $inst Y] [expr {$depth + 1}]]]
    } elseif {[string match INV* $master] && [eco_scan_inverted $inst]} {
      error "eco: a scan input behind inverter [$inst getName]"
    }
  }
  return $found
}

proc eco_scan_inverted {inst} {
  foreach iterm [eco_loads [eco_pin_net $inst Y]] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  }
  return 0
}

# The net that drives a net through plain buffers.
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco: net [$net getName] has no driver"
}

proc eco_unbuffered {net} {
  while 1 {
    set inst [[eco_driver $net] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
    set net [eco_pin_net $inst A]
  }
}

# The database keeps the brackets of flattened register names escaped, and so do the new registers.
proc eco_escaped {name} {
  string map [list {[} {\[} {]} {\]}] $name
}

# A register whose stored value passes to the next through its QN and an inverter, as synthesis maps a plain
# delay with true-polarity registers.
proc eco_delay_stage {name master_name near input} {
  set flop [eco_scan_flop [eco_escaped $name] $master_name $near]
  eco_connect $flop D $input
  set plain "eco_[string map {. _ [ _ ] _ \$ _} $name]"
  set inverted [eco_net ${plain}_qn]
  [$flop findITerm QN] connect $inverted
  set inverter [eco_cell ${plain}_inv INVx1_ASAP7_75t_R $near]
  eco_connect $inverter A $inverted
  set output [eco_net ${plain}_out]
  eco_connect $inverter Y $output
  return [list $flop $inverted $output]
}

# STATUS STAGES
# Bits of each slice's status clamp: busy of lane 0 and 1 (2, 3), kind (4 to 7), pair (8, 9), valid (10, 11).
# The register that read each bit now takes the last stage's value. The stages enter the scan chain just
# ahead of that register.
proc eco_status_stages {slices stages} {
  set count 0
  foreach slice $slices {
    for {set bit 2} {$bit < 12} {incr bit} {
      if {$bit >= 10} {
        lassign [list credit_valid [expr {$bit - 10}] 2 "credit_valid\[[expr {$bit - 10}]\]"] field index width register
      } elseif {$bit >= 8} {
        lassign [list credit_pair [expr {$bit - 8}] 2 "credit_pair_q\[[expr {$bit - 8}]\]"] field index width register
      } elseif {$bit >= 4} {
        lassign [list credit_kind [expr {$bit - 4}] 4 "credit_kind\[[expr {$bit - 4}]\]"] field index width register
      } else {
        lassign [list lane_busy [expr {$bit - 2}] 2 busy] field index width register
      }
      set reader [eco_find "u_slice$slice.$register\$_DFF_P_"]
      set clamp [eco_find "u_slice$slice.u_clamp_status.g_bit\[$bit\].u_and"]
      set clamped [eco_pin_net $clamp Y]
      set readers [eco_loads $clamped]
      set master [string map {DFFHQN SDFH} [[$reader getMaster] getName]]

      set scan_in [eco_pin_net $reader SI]
      set input $clamped
      for {set stage 0} {$stage < $stages} {incr stage} {
        set name "u_slice$slice.${field}_stage\[[expr {$stage * $width + $index}]\]\$_DFF_P_"
        lassign [eco_delay_stage $name $master $reader $input] flop inverted input
        eco_connect $flop SI $scan_in
        set scan_in $inverted
        incr count
      }
      eco_move_loads $readers $input
      eco_connect $reader SI $scan_in
    }
  }
  puts "eco: $count status stage registers"
  return $count
}

# ARRAY RESET
# The reset is held while the second stage or its late copy is low. The register ahead of the late copy in
# its scan chain is the second stage, and the late copy feeds the scan input that the second stage fed.
proc eco_array_reset {} {
  set second [eco_find "u_power_seq.array_rst_q\[1\]\$_DFF_P_"]
  set held [eco_pin_net $second QN]
  set successors [eco_scan_successor $held]
  if {[llength $successors] != 1} { error "eco: [llength $successors] scan inputs follow [$second getName]" }
  set successor [lindex $successors 0]
  eco_touch [$successor getNet]
  $successor disconnect
  set readers [eco_loads $held]

  set master [string map {DFFHQN SDFH} [[$second getMaster] getName]]
  set late [eco_scan_flop "u_power_seq.array_rst_late\$_DFF_P_" $master $second]
  set late_held [eco_net eco_array_rst_late_qn]
  eco_connect $late QN $late_held
  set copy_input [eco_net eco_array_rst_late_d]
  set inverter [eco_cell eco_array_rst_late_inv INVx1_ASAP7_75t_R $second]
  eco_connect $inverter A $held
  eco_connect $inverter Y $copy_input
  eco_connect $late D $copy_input
  eco_connect $late SI $held

  set either [eco_net eco_array_rst_held]
  set gate [eco_cell eco_array_rst_held_or OR2x2_ASAP7_75t_SL $second]
  eco_connect $gate A $held
  eco_connect $gate B $late_held
  eco_connect $gate Y $either
  eco_move_loads $readers $either
  $successor connect $late_held
  puts "eco: array reset held by [$late getName], scan input [[$successor getInst] getName] moved behind it"
}

# WORD REGISTER RESET
# Each lane's word bits take an AND with the slice's reset at their data input. The reset reaches them
# through a buffer per lane and one per group of at most 16 bits, the group's bits taken in order of place.
proc eco_word_reset {slices} {
  set count 0
  foreach slice $slices {
    set event [eco_find "u_slice$slice.credit_valid\[0\]\$_DFF_P_"]
    # The event register's data gate is the AND of the slice's reset and the credit stages' output.
    set gate [[eco_driver [eco_pin_net $event D]] getInst]
    if {![string match AND2* [[$gate getMaster] getName]]} { error "eco: [$gate getName] is not an AND" }
    set resets {}
    foreach pin {A B} {
      set net [eco_unbuffered [eco_pin_net $gate $pin]]
      if {![string match eco_* [$net getName]]} { lappend resets $net }
    }
    if {[llength $resets] != 1} { error "eco: no single reset at [$gate getName]" }
    set reset [lindex $resets 0]
    puts "eco: slice $slice reset [$reset getName]"

    for {set lane 0} {$lane < 2} {incr lane} {
      # Synthesis keeps only the bits that a walk can select.
      set located {}
      for {set bit 0} {$bit < 128} {incr bit} {
        set word [[ord::get_db_block] findInst "u_slice$slice.g_lane\[$lane\].u_traceback.word_p\[$bit\]\$_DFFE_PP_"]
        if {$word eq "NULL"} continue
        set box [$word getBBox]
        lappend located [list [$box yMin] [$box xMin] $word]
      }
      if {[llength $located] == 0} { error "eco: no word register in slice $slice lane $lane" }
      set located [lsort -integer -index 1 [lsort -integer -index 0 $located]]
      set groups [expr {([llength $located] + 15) / 16}]
      set size [expr {([llength $located] + $groups - 1) / $groups}]
      set lane_name "eco_word_reset_s${slice}_l$lane"
      set lane_buffer [eco_cell $lane_name BUFx4_ASAP7_75t_R [lindex $located [expr {[llength $located] / 2}] 2]]
      set lane_net [eco_net ${lane_name}_net]
      eco_connect $lane_buffer A $reset
      eco_connect $lane_buffer Y $lane_net
      for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $located [expr {$group * $size}] [expr {$group * $size + $size - 1}]]
        set group_name "${lane_name}_g$group"
        set group_buffer [eco_cell $group_name BUFx2_ASAP7_75t_R [lindex $members [expr {[llength $members] / 2}] 2]]
        set group_net [eco_net ${group_name}_net]
        eco_connect $group_buffer A $lane_net
        eco_connect $group_buffer Y $group_net
        foreach item $members {
          set word [lindex $item 2]
          set data [eco_pin_net $word D]
          set bit [regsub {^.*word_p\[(\d+)\].*$} [$word getName] {\1}]
          set gate [eco_cell "${lane_name}_and$bit" AND2x2_ASAP7_75t_R $word]
          set cleared [eco_net "${lane_name}_d$bit"]
          eco_connect $gate A $data
          eco_connect $gate B $group_net
          eco_connect $gate Y $cleared
          eco_connect $word D $cleared
          incr count
        }
      }
    }
  }
  puts "eco: $count word bits take the reset"
  return $count
}

# ACKNOWLEDGE EXPECTED IN DOWN
# The acknowledge stays expected from DRAIN or TILE_RST into DOWN until the request falls at step 5. The
# released logic clears it on the way into DOWN, the only clear in those two states besides a rail loss and
# the reset, and holds it in DOWN. Its next value is therefore kept where it was expected, the acknowledge is
# still high and the sequencer is out of reset in TILE_RST (2) or DRAIN (4), and cleared in DOWN (5) at step
# 5. The registers hold true values, so their QN pins read the complement. The released next value enters
# last, through one gate, because it ends the sequencer's longest paths.
proc eco_ack_expected {} {
  set expected [eco_find "u_power_seq.ack_expected\$_DFFE_PP_"]
  set signal(released) [eco_pin_net $expected D]
  set signal(expected_qn) [eco_pin_net $expected QN]
  set signal(synced_qn) [eco_pin_net [eco_find "u_power_seq.u_ack_sync.out\$_SDFF_PP0_"] QN]
  set signal(reset_qn) [eco_pin_net [eco_find "u_core_reset_sync.out\[2\]\$_DFF_P_"] QN]
  foreach bit {0 1 2} {
    set signal(state_qn$bit) [eco_pin_net [eco_find "u_power_seq.state\[$bit\]\$_DFFE_PP_"] QN]
  }
  for {set bit 0} {$bit < 9} {incr bit} {
    set signal(step_qn$bit) [eco_pin_net [eco_find "u_power_seq.step\[$bit\]\$_DFFE_PP_"] QN]
  }

  set gates {
    upper_differ  XOR2x1_ASAP7_75t_R  {A state_qn2 B state_qn1}
    tile_or_drain AND2x2_ASAP7_75t_R  {A state_qn0 B upper_differ}
    still_up      NOR3x1_ASAP7_75t_R  {A expected_qn B synced_qn C reset_qn}
    keep          AND2x2_ASAP7_75t_R  {A still_up B tile_or_drain}
    down_ends     NOR2x1_ASAP7_75t_R  {A state_qn2 B state_qn0}
    in_down       AND2x2_ASAP7_75t_R  {A state_qn1 B down_ends}
    step_ends     NOR2x1_ASAP7_75t_R  {A step_qn0 B step_qn2}
    step_low      AND4x1_ASAP7_75t_R  {A step_qn1 B step_qn3 C step_qn4 D step_qn5}
    step_high     AND4x1_ASAP7_75t_R  {A step_qn6 B step_qn7 C step_qn8 D step_ends}
    drop          AND3x1_ASAP7_75t_R  {A step_low B step_high C in_down}
    not_drop      INVx1_ASAP7_75t_R   {A drop}
    next          OA21x2_ASAP7_75t_R  {A1 released A2 keep B not_drop}
  }
  foreach {name master pins} $gates {
    set gate [eco_cell eco_ack_expected_$name $master $expected]
    foreach {pin source} $pins {
      eco_connect $gate $pin $signal($source)
    }
    set signal($name) [eco_net eco_ack_expected_${name}_net]
    eco_connect $gate Y $signal($name)
  }
  eco_connect $expected D $signal(next)
  puts "eco: [$expected getName] takes [expr {[llength $gates] / 3}] new gates"
}

# CLAMPS FROM THE PIN
# The clamps' open level (the complement of the clamp enable) gains an AND with "no expected acknowledge
# has fallen at the pin": the expected acknowledge is low, or the pin is high, or scan_mode holds the clamps
# open. The pin and scan_mode are read behind their port buffers.
proc eco_port_buffered {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [eco_loads $net]
  if {[llength $loads] != 1} { error "eco: port $port drives [llength $loads] pins" }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} { error "eco: port $port drives no buffer" }
  return [eco_pin_net $buffer Y]
}

proc eco_clamp_from_pin {} {
  set clamp [eco_find "u_slice0.u_clamp_status.g_bit\[2\].u_and"]
  set open [eco_unbuffered [eco_pin_net $clamp B]]
  foreach slice {1 2 3 4 5 6 7} {
    foreach gate {u_clamp_status.g_bit\[10\].u_and u_clamp_band.g_bit\[0\].u_and u_clamp_window.g_bit\[0\].u_and} {
      if {[eco_unbuffered [eco_pin_net [eco_find "u_slice$slice.$gate"] B]] ne $open} {
        error "eco: the clamps of slice $slice are not driven from [$open getName]"
      }
    }
  }
  set readers [eco_loads $open]
  set expected [eco_find "u_power_seq.ack_expected\$_DFFE_PP_"]
  set kept [eco_net eco_clamp_pin_kept_net]
  set gate [eco_cell eco_clamp_pin_kept OR3x1_ASAP7_75t_R $expected]
  eco_connect $gate A [eco_pin_net $expected QN]
  eco_connect $gate B [eco_port_buffered rail_ack]
  eco_connect $gate C [eco_port_buffered scan_mode]
  eco_connect $gate Y $kept
  set still_open [eco_net eco_clamp_pin_open_net]
  set gate [eco_cell eco_clamp_pin_open AND2x2_ASAP7_75t_R [[lindex $readers 0] getInst]]
  eco_connect $gate A $open
  eco_connect $gate B $kept
  eco_connect $gate Y $still_open
  eco_move_loads $readers $still_open
  puts "eco: clamps open from [$open getName] and the pin, [llength $readers] loads moved"
}

# CHAIN BALANCE
# The stage registers join the chain of the register that they serve, and the slices lie unevenly over the
# chains of one clock. A longer chain gives a run of its registers to a shorter one where that passes close
# by: three scan inputs exchange their nets, so that the giver's chain closes over the gap and the run sits
# between two neighbouring registers of the taker. Each chain still runs from its own scan input port to its
# own scan output port and ends on the register it ended on, so no chain comes to end on a synchroniser.
# Shift hold is repaired with the rest.
proc eco_chain_links {net {depth 0}} {
  set found {}
  foreach iterm [eco_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
      lappend found $iterm
    } elseif {([string match BUF* $master] || [string match HB* $master]) && $depth < 32} {
      set found [concat $found [eco_chain_links [eco_pin_net $inst Y] [expr {$depth + 1}]]]
    }
  }
  return $found
}

# The registers of a chain in order, from its scan input port to its scan output gate.
proc eco_chain_trace {chain} {
  set port [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} { error "eco: no port scan_in\[$chain\]" }
  set net [$port getNet]
  set flops {}
  while 1 {
    set links [eco_chain_links $net]
    if {[llength $links] != 1} { error "eco: chain $chain forks or breaks after [llength $flops] registers" }
    set iterm [lindex $links 0]
    if {[[$iterm getMTerm] getName] ne "SI"} {
      return $flops
    }
    if {[llength $flops] > 100000} { error "eco: chain $chain loops" }
    set inst [$iterm getInst]
    lappend flops $inst
    set net [eco_pin_net $inst QN]
  }
}

proc eco_distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Chain a gives its registers a[i + 1] to a[i + k] to chain b, between b[j] and b[j + 1]. The cut chosen
# adds the least wire between register origins; b's registers are looked up in squares of 20 um.
proc eco_chain_move {a b k} {
  set flops_a [eco_chain_trace $a]
  set flops_b [eco_chain_trace $b]
  set square [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set grid {}
  for {set j 0} {$j + 1 < [llength $flops_b]} {incr j} {
    lassign [[lindex $flops_b $j] getLocation] x y
    dict lappend grid "[expr {$x / $square}] [expr {$y / $square}]" $j
  }
  set best {}
  for {set i 0} {$i + $k + 1 < [llength $flops_a]} {incr i} {
    set before [lindex $flops_a $i]
    set first [lindex $flops_a [expr {$i + 1}]]
    set last [lindex $flops_a [expr {$i + $k}]]
    set after [lindex $flops_a [expr {$i + $k + 1}]]
    set closed [expr {[eco_distance $before $after] - [eco_distance $before $first] - [eco_distance $last $after]}]
    lassign [$first getLocation] x y
    set column [expr {$x / $square}]
    set row [expr {$y / $square}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![dict exists $grid "[expr {$column + $dx}] [expr {$row + $dy}]"]} continue
        foreach j [dict get $grid "[expr {$column + $dx}] [expr {$row + $dy}]"] {
          set here [lindex $flops_b $j]
          set next [lindex $flops_b [expr {$j + 1}]]
          set cost [expr {$closed + [eco_distance $here $first] + [eco_distance $last $next] - [eco_distance $here $next]}]
          if {$best eq "" || $cost < [lindex $best 2]} { set best [list $i $j $cost] }
        }
      }
    }
  }
  if {$best eq ""} { error "eco: no register of chain $b near a run of $k registers of chain $a" }
  lassign $best i j cost
  set first [[lindex $flops_a [expr {$i + 1}]] findITerm SI]
  set after [[lindex $flops_a [expr {$i + $k + 1}]] findITerm SI]
  set next [[lindex $flops_b [expr {$j + 1}]] findITerm SI]
  set nets [list [$first getNet] [$after getNet] [$next getNet]]
  foreach iterm [list $first $after $next] { $iterm disconnect }
  $after connect [lindex $nets 0]
  $first connect [lindex $nets 2]
  $next connect [lindex $nets 1]
  foreach net $nets { eco_touch $net }
  puts "eco: chain $a gives [[lindex $flops_a [expr {$i + 1}]] getName] and the [expr {$k - 1}] registers after it to\
    chain $b after [[lindex $flops_b $j] getName]; the wire between register origins changes by\
    [format %.1f [expr {$cost / double([[ord::get_db_block] getDbUnitsPerMicron])}]] um"
}

# The chains are named in the order of the bands that they cover, and registers move only between
# neighbours: across each border, as many as the chains on one side hold over their share.
proc eco_balance_chains {chains} {
  foreach chain $chains {
    dict set length $chain [llength [eco_chain_trace $chain]]
  }
  puts "eco: chains $chains before balance: [dict values $length]"
  set total [tcl::mathop::+ {*}[dict values $length]]
  set base [expr {$total / [llength $chains]}]
  set extra [expr {$total % [llength $chains]}]
  # The longest chains keep the extra registers.
  set rank 0
  foreach {chain count} [lsort -integer -decreasing -stride 2 -index 1 $length] {
    dict set target $chain [expr {$base + ($rank < $extra ? 1 : 0)}]
    incr rank
  }
  set over 0
  for {set border 0} {$border + 1 < [llength $chains]} {incr border} {
    set near [lindex $chains $border]
    set far [lindex $chains [expr {$border + 1}]]
    incr over [expr {[dict get $length $near] - [dict get $target $near]}]
    if {$over > 0} {
      eco_chain_move $near $far $over
    } elseif {$over < 0} {
      eco_chain_move $far $near [expr {-$over}]
    }
  }
  foreach chain $chains {
    dict set length $chain [llength [eco_chain_trace $chain]]
    if {[dict get $length $chain] != [dict get $target $chain]} { error "eco: chain $chain is [dict get $length $chain] long" }
  }
  puts "eco: chains $chains after balance: [dict values $length]"
}
