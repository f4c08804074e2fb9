include = "signoff/asm_top.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "clk_axi"]]

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# Feed points of the bump map (flow/top/bumps.csv): three points along each M9 strap of the bump's net
# under its 16 um pad, so that the pad's width counts as it does in the package.
[power]
sources.VDD = [["M9", 203.9, 20.0], ["M9", 203.9, 27.0], ["M9", 203.9, 34.0], ["M9", 212.9, 20.0], ["M9", 212.9, 27.0], ["M9", 212.9, 34.0], ["M9", 257.9, 20.0], ["M9", 257.9, 27.0], ["M9", 257.9, 34.0], ["M9", 303.8, 20.0], ["M9", 303.8, 27.0], ["M9", 303.8, 34.0], ["M9", 309.8, 20.0], ["M9", 309.8, 27.0], ["M9", 309.8, 34.0], ["M9", 315.8, 20.0], ["M9", 315.8, 27.0], ["M9", 315.8, 34.0], ["M9", 303.8, 70.0], ["M9", 303.8, 77.0], ["M9", 303.8, 84.0], ["M9", 309.8, 70.0], ["M9", 309.8, 77.0], ["M9", 309.8, 84.0], ["M9", 315.8, 70.0], ["M9", 315.8, 77.0], ["M9", 315.8, 84.0], ["M9", 203.9, 120.0], ["M9", 203.9, 127.0], ["M9", 203.9, 134.0], ["M9", 212.9, 120.0], ["M9", 212.9, 127.0], ["M9", 212.9, 134.0], ["M9", 303.8, 170.0], ["M9", 303.8, 177.0], ["M9", 303.8, 184.0], ["M9", 309.8, 170.0], ["M9", 309.8, 177.0], ["M9", 309.8, 184.0], ["M9", 315.8, 170.0], ["M9", 315.8, 177.0], ["M9", 315.8, 184.0], ["M9", 2.0, 220.0], ["M9", 2.0, 227.0], ["M9", 2.0, 234.0], ["M9", 8.0, 220.0], ["M9", 8.0, 227.0], ["M9", 8.0, 234.0], ["M9", 14.0, 220.0], ["M9", 14.0, 227.0], ["M9", 14.0, 234.0], ["M9", 104.9, 220.0], ["M9", 104.9, 227.0], ["M9", 104.9, 234.0], ["M9", 113.9, 220.0], ["M9", 113.9, 227.0], ["M9", 113.9, 234.0], ["M9", 303.8, 270.0], ["M9", 303.8, 277.0], ["M9", 303.8, 284.0], ["M9", 309.8, 270.0], ["M9", 309.8, 277.0], ["M9", 309.8, 284.0], ["M9", 315.8, 270.0], ["M9", 315.8, 277.0], ["M9", 315.8, 284.0], ["M9", 2.0, 320.0], ["M9", 2.0, 327.0], ["M9", 2.0, 334.0], ["M9", 8.0, 320.0], ["M9", 8.0, 327.0], ["M9", 8.0, 334.0], ["M9", 14.0, 320.0], ["M9", 14.0, 327.0], ["M9", 14.0, 334.0], ["M9", 50.9, 370.0], ["M9", 50.9, 377.0], ["M9", 50.9, 384.0], ["M9", 59.9, 370.0], ["M9", 59.9, 377.0], ["M9", 59.9, 384.0], ["M9", 303.8, 370.0], ["M9", 303.8, 377.0], ["M9", 303.8, 384.0], ["M9", 309.8, 370.0], ["M9", 309.8, 377.0], ["M9", 309.8, 384.0], ["M9", 315.8, 370.0], ["M9", 315.8, 377.0], ["M9", 315.8, 384.0]]
sources.VDD_SW = [["M9", 200.9, 70.0], ["M9", 200.9, 77.0], ["M9", 200.9, 84.0], ["M9", 209.9, 70.0], ["M9", 209.9, 77.0], ["M9", 209.9, 84.0], ["M9", 254.9, 120.0], ["M9", 254.9, 127.0], ["M9", 254.9, 134.0], ["M9", 263.9, 120.0], ["M9", 263.9, 127.0], ["M9", 263.9, 134.0], ["M9", 200.9, 170.0], ["M9", 200.9, 177.0], ["M9", 200.9, 184.0], ["M9", 209.9, 170.0], ["M9", 209.9, 177.0], ["M9", 209.9, 184.0], ["M9", 101.9, 270.0], ["M9", 101.9, 277.0], ["M9", 101.9, 284.0], ["M9", 110.9, 270.0], ["M9", 110.9, 277.0], ["M9", 110.9, 284.0], ["M9", 200.9, 270.0], ["M9", 200.9, 277.0], ["M9", 200.9, 284.0], ["M9", 209.9, 270.0], ["M9", 209.9, 277.0], ["M9", 209.9, 284.0], ["M9", 101.9, 370.0], ["M9", 101.9, 377.0], ["M9", 101.9, 384.0], ["M9", 110.9, 370.0], ["M9", 110.9, 377.0], ["M9", 110.9, 384.0]]
sources.VSS = [["M9", 251.9, 70.0], ["M9", 251.9, 77.0], ["M9", 251.9, 84.0], ["M9", 260.9, 70.0], ["M9", 260.9, 77.0], ["M9", 260.9, 84.0], ["M9", 300.8, 120.0], ["M9", 300.8, 127.0], ["M9", 300.8, 134.0], ["M9", 306.8, 120.0], ["M9", 306.8, 127.0], ["M9", 306.8, 134.0], ["M9", 312.8, 120.0], ["M9", 312.8, 127.0], ["M9", 312.8, 134.0], ["M9", 251.9, 170.0], ["M9", 251.9, 177.0], ["M9", 251.9, 184.0], ["M9", 260.9, 170.0], ["M9", 260.9, 177.0], ["M9", 260.9, 184.0], ["M9", 53.9, 220.0], ["M9", 53.9, 227.0], ["M9", 53.9, 234.0], ["M9", 62.9, 220.0], ["M9", 62.9, 227.0], ["M9", 62.9, 234.0], ["M9", 152.9, 220.0], ["M9", 152.9, 227.0], ["M9", 152.9, 234.0], ["M9", 161.9, 220.0], ["M9", 161.9, 227.0], ["M9", 161.9, 234.0], ["M9", 206.9, 220.0], ["M9", 206.9, 227.0], ["M9", 206.9, 234.0], ["M9", 215.9, 220.0], ["M9", 215.9, 227.0], ["M9", 215.9, 234.0], ["M9", 251.9, 220.0], ["M9", 251.9, 227.0], ["M9", 251.9, 234.0], ["M9", 260.9, 220.0], ["M9", 260.9, 227.0], ["M9", 260.9, 234.0], ["M9", 300.8, 220.0], ["M9", 300.8, 227.0], ["M9", 300.8, 234.0], ["M9", 306.8, 220.0], ["M9", 306.8, 227.0], ["M9", 306.8, 234.0], ["M9", 312.8, 220.0], ["M9", 312.8, 227.0], ["M9", 312.8, 234.0], ["M9", 5.0, 270.0], ["M9", 5.0, 277.0], ["M9", 5.0, 284.0], ["M9", 11.0, 270.0], ["M9", 11.0, 277.0], ["M9", 11.0, 284.0], ["M9", 53.9, 270.0], ["M9", 53.9, 277.0], ["M9", 53.9, 284.0], ["M9", 62.9, 270.0], ["M9", 62.9, 277.0], ["M9", 62.9, 284.0], ["M9", 152.9, 270.0], ["M9", 152.9, 277.0], ["M9", 152.9, 284.0], ["M9", 161.9, 270.0], ["M9", 161.9, 277.0], ["M9", 161.9, 284.0], ["M9", 251.9, 270.0], ["M9", 251.9, 277.0], ["M9", 251.9, 284.0], ["M9", 260.9, 270.0], ["M9", 260.9, 277.0], ["M9", 260.9, 284.0], ["M9", 53.9, 320.0], ["M9", 53.9, 327.0], ["M9", 53.9, 334.0], ["M9", 62.9, 320.0], ["M9", 62.9, 327.0], ["M9", 62.9, 334.0], ["M9", 107.9, 320.0], ["M9", 107.9, 327.0], ["M9", 107.9, 334.0], ["M9", 152.9, 320.0], ["M9", 152.9, 327.0], ["M9", 152.9, 334.0], ["M9", 161.9, 320.0], ["M9", 161.9, 327.0], ["M9", 161.9, 334.0], ["M9", 206.9, 320.0], ["M9", 206.9, 327.0], ["M9", 206.9, 334.0], ["M9", 215.9, 320.0], ["M9", 215.9, 327.0], ["M9", 215.9, 334.0], ["M9", 251.9, 320.0], ["M9", 251.9, 327.0], ["M9", 251.9, 334.0], ["M9", 260.9, 320.0], ["M9", 260.9, 327.0], ["M9", 260.9, 334.0], ["M9", 300.8, 320.0], ["M9", 300.8, 327.0], ["M9", 300.8, 334.0], ["M9", 306.8, 320.0], ["M9", 306.8, 327.0], ["M9", 306.8, 334.0], ["M9", 312.8, 320.0], ["M9", 312.8, 327.0], ["M9", 312.8, 334.0], ["M9", 5.0, 370.0], ["M9", 5.0, 377.0], ["M9", 5.0, 384.0], ["M9", 11.0, 370.0], ["M9", 11.0, 377.0], ["M9", 11.0, 384.0], ["M9", 152.9, 370.0], ["M9", 152.9, 377.0], ["M9", 152.9, 384.0], ["M9", 161.9, 370.0], ["M9", 161.9, 377.0], ["M9", 161.9, 384.0], ["M9", 206.9, 370.0], ["M9", 206.9, 377.0], ["M9", 206.9, 384.0], ["M9", 215.9, 370.0], ["M9", 215.9, 377.0], ["M9", 215.9, 384.0], ["M9", 251.9, 370.0], ["M9", 251.9, 377.0], ["M9", 251.9, 384.0], ["M9", 260.9, 370.0], ["M9", 260.9, 377.0], ["M9", 260.9, 384.0]]

[[mode]]
name = "func"
sdc = ["constraints/asm_top.sdc"]

[[mode]]
name = "array_off"
sdc = ["constraints/asm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asm_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/kit/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "build/kit/fakeregfile_128x64.lib" }
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "asm_tile"
lef = "build/tile/views/asm_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/asm_tile_ss.lib", typical = "build/tile/views/asm_tile_tt.lib", fast = "build/tile/views/asm_tile_ff.lib" }
report = "build/tile/signoff_run/report.json"

[[crossing]]
scheme = "synchroniser"
from = ["rail_ack"]
reason = "power-good from the board regulator's power manager, asynchronous to clk"

# The core reset's second stage is built once for each group of loads (rtl/common/asm_reset_sync.sv), so its
# first stage feeds 13 flip-flops, each of its own clock and fed by nothing else. The reset scheme wants one,
# so the entry is taken on its reason.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core_reset_sync.first"]
modes = ["func", "array_off"]
reason = "two-stage reset synchroniser on clk whose second stage has 13 copies, each fed only by the first stage"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_axi_reset_sync.first"]
modes = ["func", "array_off"]
reason = "control port reset, asserted and released asynchronously; two stages release it on clk_axi"

# In the functional modes scan_en is 0 and every scan flop takes its functional input, so the scan inputs
# that the tiles' chains start from are read by nothing.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan inputs are ignored while scan_en is 0 in the functional modes"

# No writable field lies above bit 15 (doc/interface.rst, register map), so the upper half of the write data
# and its strobes are read by nothing, and the two low address bits are ignored by the map.
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[16]", "axi_wdata[17]",
  "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]",
  "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
  "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are word-aligned and no writable field lies above bit 15 (doc/interface.rst, register map)"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Budgets of the ports that the specification's limits leave open, as constraints/asm_top.sdc derives them.
[[timing.port]]
name = "rail_req"
modes = ["func", "array_off"]
output_ns = [0.0, 0.4705]

[[timing.port]]
name = "scan_*"
modes = ["func", "array_off"]
input_ns = [0.0, 0.3764]
output_ns = [0.0, 0.3764]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Coverage exclusions: code that no input reaches.
[[coverage.exclude]]
module = "asm_traceback"
text = ["if (level_pos && ins_bit) begin", "done_status   <= at_target ? STATUS_OK : STATUS_REF_END;"]
reason = "Once the reference is used up, a cell on the walk allows an insertion at every level above 0, and level 0 there means the target is reached (plan, Traceback), so the walk never stops short and never reports REF_END."

[[coverage.exclude]]
module = "asm_slice"
text = ["end else if (tb_done_status != TB_OK) begin"]
reason = "The traceback never ends a window with REF_END (see asm_traceback above). A job ends as REF_END only through a window with M = 0, which takes the window_empty branch."

[[coverage.exclude]]
module = "asm_power_seq"
text = ["default: begin"]
reason = "The state register leaves reset in OFF and every transition names one of the seven listed states, so code 7 is never reached."

[[coverage.exclude]]
module = "asm_axi_lite"
text = ["end else if (wr_done_toggle != wr_done_seen) begin"]
reason = "The core answers a write on the first clk edge after the request toggle, so the answer is back by the next clk_axi edge, or live has fallen and the SLVERR branch is taken. A pending write never waits."
