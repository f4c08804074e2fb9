# INPUT BUFFERS
# Any input other than a clock that reaches a cell other than a buffer gets one beside its pin. Returns the
# buffers added.
proc buffer_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk clk_axi}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set direct 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set direct 1
      }
    }
    if {!$direct} continue
    set name [string map {[ _ ] _} [$bterm getName]]
    set box [$bterm getBBox]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name input_$name -net_name ${name}_buffered \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    lappend added input_$name
  }
  return $added
}

# The buffers that the inputs meet first.
proc input_buffers {} {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk clk_axi} || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
  }
  return $buffers
}
