set kind $::env(HANDOFF_KIND)
set file $::env(HANDOFF_FILE)
set design $::env(HANDOFF_DESIGN)
set folder [file dirname $file]

# The reader's messages between these two lines belong to the view; the judge reads them from the log.
proc begin_view {} { puts "handoff: begin $::file" }
proc end_view {} { puts "handoff: end $::file" }

proc read_technology {} {
  read_lef $::env(HANDOFF_TECH_LEF)
  # The kit's technology LEF has its OVERLAP layer commented out, and an L abstract gives its outline there.
  # The power intent's reader has no such call and reads no abstract, so it goes without.
  set tech [[ord::get_db] getTech]
  if {[$tech findLayer OVERLAP] eq "NULL" && [llength [info commands ::odb::dbTechLayer_create]]} {
    odb::dbTechLayer_create $tech OVERLAP OVERLAP
  }
}

proc read_context {} {
  read_technology
  foreach lef [concat $::env(HANDOFF_CELL_LEFS) $::env(HANDOFF_MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
}

proc link_netlist {netlist} {
  read_verilog $netlist
  link_design $::design
}

# Signal pins of the level's own abstract, name and direction, for the other views to match.
proc abstract_pins {} {
  set master [[ord::get_db] findMaster $::design]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  return $pins
}

proc compare_pins {what found} {
  set expected [abstract_pins]
  set missing {}
  set turned {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned $name
    }
  }
  set extra {}
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} { lappend extra $name }
  }
  puts "handoff: $what has [dict size $found] signal ports, the abstract [dict size $expected]"
  if {[llength $missing] || [llength $extra] || [llength $turned]} {
    puts "handoff: ports differ: missing [lrange $missing 0 4], extra [lrange $extra 0 4], direction [lrange $turned 0 4]"
    exit 1
  }
}

proc port_directions {} {
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $::env(HANDOFF_SUPPLIES)} continue
    dict set found $name [get_property $port direction]
  }
  return $found
}

switch $kind {
  lef {
    read_technology
    begin_view
    read_lef $file
    end_view
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      puts "handoff: no macro $design"
      exit 1
    }
    set boxes {}
    foreach box [$master getObstructions] {
      dict incr boxes [[$box getTechLayer] getName]
    }
    set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    puts "handoff: macro $design [expr {[$master getWidth] / $dbu}] x [expr {[$master getHeight] / $dbu}] um,\
      [dict size [abstract_pins]] signal pins, obstructions on [dict size $boxes] layers"
  }
  lib {
    read_technology
    read_lef $folder/$design.lef
    begin_view
    read_liberty $file
    end_view
    set cells [get_lib_cells -quiet */$design]
    if {[llength $cells] != 1} {
      puts "handoff: [llength $cells] cells named $design"
      exit 1
    }
    set found {}
    foreach pin [get_lib_pins -of_objects $cells] {
      if {[$pin is_bus] || [$pin is_bundle]} continue
      dict set found [get_property $pin name] [get_property $pin direction]
    }
    compare_pins "cell $design" $found
  }
  netlist {
    read_context
    read_lef $folder/$design.lef
    begin_view
    link_netlist $file
    end_view
    puts "handoff: [llength [get_cells *]] instances"
    compare_pins "module $design" [port_directions]
  }
  physical {
    # A physical read, as for layout-versus-schematic: masters come from their LEF, with the supply pins that
    # the netlist connects, and no timing model is loaded.
    read_technology
    foreach lef [concat $::env(HANDOFF_CELL_LEFS) $::env(HANDOFF_MACRO_LEFS)] {
      read_lef $lef
    }
    read_lef $folder/$design.lef
    begin_view
    link_netlist $file
    end_view
    set physical 0
    set unpowered {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { incr physical }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          lappend unpowered [$iterm getName]
        }
      }
    }
    puts "handoff: [llength [get_cells *]] instances, $physical of them taps and fill,\
      [llength $unpowered] supply pins unconnected"
    if {[llength $unpowered]} {
      puts "handoff: unconnected supply pins such as [lrange $unpowered 0 4]"
      exit 1
    }
    compare_pins "module $design" [port_directions]
  }
  spef {
    read_context
    link_netlist $folder/$design.v
    begin_view
    read_spef $file
    end_view
    # A driver without parasitics on a net that has loads means a net of the netlist that the file lacks.
    # Outputs that drive nothing (an adder's unused carry, say) have no wire to extract.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set lacking {}
    foreach line [split $text "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { set pin [get_ports -quiet $name] }
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend lacking $name
      }
    }
    puts "handoff: [llength [get_nets *]] nets, [llength $lacking] loaded nets without parasitics"
    if {[llength $lacking]} {
      puts "handoff: no parasitics for [lrange $lacking 0 4]"
      exit 1
    }
  }
  sdc {
    read_context
    link_netlist $folder/$design.v
    begin_view
    read_sdc $file
    end_view
    puts "handoff: clocks [lmap clock [all_clocks] { get_name $clock }]"
  }
  upf {
    read_context
    link_netlist $folder/$design.v
    begin_view
    if {[catch { read_upf -file $file } message]} {
      puts "Error: $message"
      # The reader stops at the first statement that it cannot take. Each statement is then tried alone, so
      # that the log names every one that this reader would drop.
      set source [open $file]
      set text [read $source]
      close $source
      set statement ""
      set dropped {}
      set total 0
      foreach line [split $text "\n"] {
        append statement $line "\n"
        if {![info complete $statement]} continue
        set command [string trim $statement]
        set statement ""
        if {$command eq "" || [string index $command 0] eq "#"} continue
        incr total
        if {[catch { uplevel #0 $command } reason]} {
          set name [lindex $command 0]
          if {![string match "invalid command name*" $reason]} { append name " ([lindex [split $reason "\n"] 0])" }
          dict incr dropped $name
        }
      }
      set counts [lmap {name count} $dropped { expr {$count > 1 ? "$name x$count" : $name} }]
      puts "handoff: the reader drops [tcl::mathop::+ 0 {*}[dict values $dropped]] of $total statements: [join $counts {, }]"
      exit 1
    }
    end_view
    puts "handoff: power domains [lmap domain [[ord::get_db_block] getPowerDomains] { $domain getName }]"
  }
  default {
    error "handoff: unknown view kind $kind"
  }
}
