# Joins the cells that a stage added to their supplies: standard cells to the always-on rail, tiles to the
# switched one. The power intent's region rule would put a cell that stands next to a tile on the switched
# rail, so the pins are set by hand and not by global_connect.
proc connect_top_supplies {} {
  set block [ord::get_db_block]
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
    error "supplies: [llength $wrong_supplies] tile supply pins are off their nets, such as [lrange $wrong_supplies 0 4]"
  }
}

# Buffers and inverters added by hold repair, counted by their generated names.
proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
