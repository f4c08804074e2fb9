# MODE
# func, array_off and shift are the sign-off modes, and the layout flow times func and shift. Without a mode,
# synthesis and the timing views read func's clocks with scan_en and scan_mode free.
set mode free
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {free func array_off shift}} {
  error "asm_top.sdc: unknown mode $mode"
}

# CLOCKS
# clk_axi is clk divided by two outside the block, with rising edges aligned, so both are timed together.
if {$mode eq "shift"} {
  set clk_period 10000
  set axi_period 10000
} else {
  set clk_period 941
  set axi_period 1882
}

# Times are in ps and loads in fF, the units of the ASAP7 Liberty.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_axi -period $axi_period [get_ports clk_axi]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PORT BUDGETS
# In shift the tester drives and samples every port at 40% of the 10 ns period.
if {$mode eq "shift"} {
  set fetch_budget 4000
  set edit_budget 4000
  set axi_budget 4000
  set rail_budget 4000
  set scan_budget 4000
} else {
  set fetch_budget 425
  set edit_budget 375
  set axi_budget 940
  set rail_budget [expr {0.5 * $clk_period}]
  set scan_budget [expr {0.4 * $clk_period}]
}
# Without a mode the scan ports are timed at the functional clock, at a fifth of its period.
if {$mode eq "free"} {
  set scan_budget [expr {0.2 * $clk_period}]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macro has a typical Liberty view only, so its arcs and its setup and hold checks carry 10% at every
# corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST STRAPS
# scan_en and scan_mode are static within a mode: shift holds both high, the functional modes hold both low.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
} elseif {$mode ne "free"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# ARRAY OFF
# With the rail down the power sequencer holds the output clamps and the input forcing closed. Only these two
# enables are held, at the sequencer registers behind them: the tile clock gate stays free, so every tile
# clock pin stays clocked and checked. A register drives its enable through QN, which is then held low.
if {$mode eq "array_off"} {
  foreach register {u_power_seq.clamp_q u_power_seq.force_q} {
    set cells [get_cells -quiet "${register}*"]
    if {[llength $cells] != 1} {
      error "asm_top.sdc: expected one register $register, found [llength $cells]"
    }
    foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
      set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin
    }
  }
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival clk_axi]
# Sign-off loads one corner a session and counts each budget from the register nearest that corner's mean. The
# layout flow loads the slow and the fast corner together, where the helper takes the register nearest both
# means at once: on the result link that register launched 14 ps earlier at the slow corner than sign-off's
# (runs/014), and the flow read +20.6 ps on edit_ready where sign-off read -0.8. So with several corners the
# late budgets (-max) count from the register nearest the slow corner's mean and the early ones (-min) from
# the one nearest the fast corner's, as sign-off counts setup at SS and hold at FF. The layout flow sets
# ::layout_flow, and a session of it with one corner takes the helper's own choice.
set core_late $core_edge
set core_early $core_edge
set axi_late $axi_edge
set axi_early $axi_edge
if {[info exists ::layout_flow] && $::layout_flow} {
  proc corner_reference {clock corner words} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
      error "asm_top.sdc: the arrival helper has no per-corner sinks in this session"
    }
    set sinks [::clock_arrival::sinks $clock]
    if {[dict size $sinks] < 2} {
      return $words
    }
    if {![dict exists $sinks $corner]} {
      error "asm_top.sdc: no arrivals at corner $corner for $clock (corners [dict keys $sinks])"
    }
    set pins [dict get $sinks $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
    list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  }
  set core_late [corner_reference clk ss $core_edge]
  set core_early [corner_reference clk ff $core_edge]
  set axi_late [corner_reference clk_axi ss $axi_edge]
  set axi_early [corner_reference clk_axi ff $axi_edge]
}

# READ LINK
set fetch_in [get_ports {fetch_valid fetch_data[*] fetch_ctx[*] fetch_kind[*]}]
set fetch_out [get_ports {fetch_ready fetch_credit_valid fetch_credit_ctx[*] fetch_credit_kind[*]}]
set_input_delay {*}$core_late -max $fetch_budget $fetch_in
set_input_delay {*}$core_early -min 0 $fetch_in
set_output_delay {*}$core_late -max $fetch_budget $fetch_out
set_output_delay {*}$core_early -min 0 $fetch_out

# RESULT LINK
set edit_in [get_ports edit_ready]
set edit_out [get_ports {edit_valid edit_data[*] edit_last}]
set_input_delay {*}$core_late -max $edit_budget $edit_in
set_input_delay {*}$core_early -min 0 $edit_in
set_output_delay {*}$core_late -max $edit_budget $edit_out
set_output_delay {*}$core_early -min 0 $edit_out

# CONTROL PORT
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_late -max $axi_budget $axi_in
set_input_delay {*}$axi_early -min 0 $axi_in
set_output_delay {*}$axi_late -max $axi_budget $axi_out
set_output_delay {*}$axi_early -min 0 $axi_out

# RAIL HANDSHAKE
# rail_req leaves a register for the chip's power manager, which samples it at its own pace.
set_output_delay {*}$core_late -max $rail_budget [get_ports rail_req]
set_output_delay {*}$core_early -min 0 [get_ports rail_req]
# rail_ack is asynchronous and enters a two-stage synchroniser. The wire to its first stage is bounded by one
# clk period so that the clamps close within three cycles of the pin, and hold has no meaning on this crossing.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rail_ack]
set_false_path -hold -from [get_ports rail_ack]

# RESETS
# Both resets are asynchronous at the pins and are synchronised in their own domain before any register uses
# them. The bound keeps the release within one cycle of the synchroniser, and hold has no meaning here.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $axi_period -ignore_clock_latency -from [get_ports rst_axi_n]
set_false_path -hold -from [get_ports rst_axi_n]

# SCAN
# Chain 19 runs in the clk_axi domain, the others in clk.
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend scan_core_in "scan_in\[$chain\]"
  lappend scan_core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_late -max $scan_budget [get_ports $scan_core_in]
set_input_delay {*}$core_early -min 0 [get_ports $scan_core_in]
set_output_delay {*}$core_late -max $scan_budget [get_ports $scan_core_out]
set_output_delay {*}$core_early -min 0 [get_ports $scan_core_out]
set_input_delay {*}$axi_late -max $scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$axi_early -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$axi_late -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$axi_early -min 0 [get_ports {scan_out[19]}]
# Without a mode the test straps are free but static: they arrive with the clock edge, so that a feedthrough
# to rail_req does not count as a path of the cycle.
if {$mode eq "free"} {
  set_input_delay {*}$core_late -max 0 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core_early -min 0 [get_ports {scan_en scan_mode}]
}
# Outside shift the scan inputs carry no data. Case analysis cannot reach the scan multiplexers inside the
# tile's timing model, so their paths through the tile are cut in the functional modes and timed in shift.
# The scan outputs need no such cut: each passes an AND with scan_mode, which holds them at 0 there.
if {$mode in {func array_off}} {
  set_false_path -from [get_ports scan_in[*]]
}
