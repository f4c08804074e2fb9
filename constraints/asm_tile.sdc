# MODE
# func and shift are the sign-off modes, and the layout flow times both. Without a mode, synthesis and the
# timing views read the functional clock with scan_en free and timed, so that the views keep its checks.
set mode free
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {free func shift}} {
  error "asm_tile.sdc: unknown mode $mode"
}

# CLOCK
# Times are in ps and loads in fF, the units of the ASAP7 Liberty.
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 941
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST STRAP
# scan_en selects the scan input of every flop and opens every clock gate. It is static within a sign-off
# mode: shift holds it high and func holds it low.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every tile port is registered at the tile edge. The top's side of each path gets 500 ps, counted from the
# mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set tile_edge [at_mean_arrival clk]
set port_budget 500

# BROADCAST AND CONTROL
set broadcast_in [get_ports {bcast_valid bcast_ctx[*] bcast_kind[*] bcast_data[*] k[*] rst_n}]
set_input_delay {*}$tile_edge -max $port_budget $broadcast_in
set_input_delay {*}$tile_edge -min 0 $broadcast_in

# TRACEBACK RESULTS
set traceback_in [get_ports {tb_valid[*] tb_pair[*] tb_end[*] tb_read_adv[*] tb_ref_adv[*]}]
set_input_delay {*}$tile_edge -max $port_budget $traceback_in
set_input_delay {*}$tile_edge -min 0 $traceback_in

# BAND WORDS
set band_out [get_ports {band_valid[*] band_addr[*] band_data[*] win_valid[*] win_info[*]}]
set_output_delay {*}$tile_edge -max $port_budget $band_out
set_output_delay {*}$tile_edge -min 0 $band_out

# CREDITS AND STATUS
set credit_out [get_ports {credit_valid[*] credit_pair[*] credit_kind[*] lane_busy[*]}]
set_output_delay {*}$tile_edge -max $port_budget $credit_out
set_output_delay {*}$tile_edge -min 0 $credit_out

# SCAN
set_input_delay {*}$tile_edge -max $port_budget [get_ports {scan_in[*]}]
set_input_delay {*}$tile_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$tile_edge -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$tile_edge -min 0 [get_ports {scan_out[*]}]
if {$mode eq "free"} {
  set_input_delay {*}$tile_edge -max $port_budget [get_ports scan_en]
  set_input_delay {*}$tile_edge -min 0 [get_ports scan_en]
}
