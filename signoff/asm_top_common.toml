patience = 4
related_clocks = [["clk", "clk_axi"]]

# Feed points of the bump map (flow/top/bumps.csv): three points along each M9 strap of the bump's net
# under its 16 um pad, so that the pad's width counts as it does in the package.
[power]
sources.VDD = [["M9", 257.9, 73.0], ["M9", 257.9, 80.0], ["M9", 257.9, 87.0], ["M9", 303.8, 123.0], ["M9", 303.8, 130.0], ["M9", 303.8, 137.0], ["M9", 309.8, 123.0], ["M9", 309.8, 130.0], ["M9", 309.8, 137.0], ["M9", 315.8, 123.0], ["M9", 315.8, 130.0], ["M9", 315.8, 137.0], ["M9", 50.9, 223.0], ["M9", 50.9, 230.0], ["M9", 50.9, 237.0], ["M9", 59.9, 223.0], ["M9", 59.9, 230.0], ["M9", 59.9, 237.0], ["M9", 203.9, 223.0], ["M9", 203.9, 230.0], ["M9", 203.9, 237.0], ["M9", 212.9, 223.0], ["M9", 212.9, 230.0], ["M9", 212.9, 237.0], ["M9", 257.9, 223.0], ["M9", 257.9, 230.0], ["M9", 257.9, 237.0], ["M9", 303.8, 223.0], ["M9", 303.8, 230.0], ["M9", 303.8, 237.0], ["M9", 309.8, 223.0], ["M9", 309.8, 230.0], ["M9", 309.8, 237.0], ["M9", 315.8, 223.0], ["M9", 315.8, 230.0], ["M9", 315.8, 237.0], ["M9", 2.0, 273.0], ["M9", 2.0, 280.0], ["M9", 2.0, 287.0], ["M9", 8.0, 273.0], ["M9", 8.0, 280.0], ["M9", 8.0, 287.0], ["M9", 14.0, 273.0], ["M9", 14.0, 280.0], ["M9", 14.0, 287.0], ["M9", 158.9, 273.0], ["M9", 158.9, 280.0], ["M9", 158.9, 287.0], ["M9", 203.9, 273.0], ["M9", 203.9, 280.0], ["M9", 203.9, 287.0], ["M9", 212.9, 273.0], ["M9", 212.9, 280.0], ["M9", 212.9, 287.0], ["M9", 257.9, 273.0], ["M9", 257.9, 280.0], ["M9", 257.9, 287.0], ["M9", 158.9, 323.0], ["M9", 158.9, 330.0], ["M9", 158.9, 337.0], ["M9", 257.9, 323.0], ["M9", 257.9, 330.0], ["M9", 257.9, 337.0], ["M9", 303.8, 323.0], ["M9", 303.8, 330.0], ["M9", 303.8, 337.0], ["M9", 309.8, 323.0], ["M9", 309.8, 330.0], ["M9", 309.8, 337.0], ["M9", 315.8, 323.0], ["M9", 315.8, 330.0], ["M9", 315.8, 337.0], ["M9", 2.0, 373.0], ["M9", 2.0, 380.0], ["M9", 2.0, 387.0], ["M9", 8.0, 373.0], ["M9", 8.0, 380.0], ["M9", 8.0, 387.0], ["M9", 14.0, 373.0], ["M9", 14.0, 380.0], ["M9", 14.0, 387.0], ["M9", 203.9, 373.0], ["M9", 203.9, 380.0], ["M9", 203.9, 387.0], ["M9", 212.9, 373.0], ["M9", 212.9, 380.0], ["M9", 212.9, 387.0], ["M9", 257.9, 373.0], ["M9", 257.9, 380.0], ["M9", 257.9, 387.0]]
sources.VDD_SW = [["M9", 200.9, 123.0], ["M9", 200.9, 130.0], ["M9", 200.9, 137.0], ["M9", 209.9, 123.0], ["M9", 209.9, 130.0], ["M9", 209.9, 137.0], ["M9", 200.9, 173.0], ["M9", 200.9, 180.0], ["M9", 200.9, 187.0], ["M9", 209.9, 173.0], ["M9", 209.9, 180.0], ["M9", 209.9, 187.0], ["M9", 254.9, 173.0], ["M9", 254.9, 180.0], ["M9", 254.9, 187.0], ["M9", 263.9, 173.0], ["M9", 263.9, 180.0], ["M9", 263.9, 187.0], ["M9", 101.9, 223.0], ["M9", 101.9, 230.0], ["M9", 101.9, 237.0], ["M9", 110.9, 223.0], ["M9", 110.9, 230.0], ["M9", 110.9, 237.0], ["M9", 200.9, 323.0], ["M9", 200.9, 330.0], ["M9", 200.9, 337.0], ["M9", 209.9, 323.0], ["M9", 209.9, 330.0], ["M9", 209.9, 337.0], ["M9", 101.9, 373.0], ["M9", 101.9, 380.0], ["M9", 101.9, 387.0], ["M9", 110.9, 373.0], ["M9", 110.9, 380.0], ["M9", 110.9, 387.0]]
sources.VSS = [["M9", 206.9, 23.0], ["M9", 206.9, 30.0], ["M9", 206.9, 37.0], ["M9", 215.9, 23.0], ["M9", 215.9, 30.0], ["M9", 215.9, 37.0], ["M9", 251.9, 23.0], ["M9", 251.9, 30.0], ["M9", 251.9, 37.0], ["M9", 260.9, 23.0], ["M9", 260.9, 30.0], ["M9", 260.9, 37.0], ["M9", 300.8, 23.0], ["M9", 300.8, 30.0], ["M9", 300.8, 37.0], ["M9", 306.8, 23.0], ["M9", 306.8, 30.0], ["M9", 306.8, 37.0], ["M9", 312.8, 23.0], ["M9", 312.8, 30.0], ["M9", 312.8, 37.0], ["M9", 206.9, 73.0], ["M9", 206.9, 80.0], ["M9", 206.9, 87.0], ["M9", 215.9, 73.0], ["M9", 215.9, 80.0], ["M9", 215.9, 87.0], ["M9", 300.8, 73.0], ["M9", 300.8, 80.0], ["M9", 300.8, 87.0], ["M9", 306.8, 73.0], ["M9", 306.8, 80.0], ["M9", 306.8, 87.0], ["M9", 312.8, 73.0], ["M9", 312.8, 80.0], ["M9", 312.8, 87.0], ["M9", 251.9, 123.0], ["M9", 251.9, 130.0], ["M9", 251.9, 137.0], ["M9", 260.9, 123.0], ["M9", 260.9, 130.0], ["M9", 260.9, 137.0], ["M9", 300.8, 173.0], ["M9", 300.8, 180.0], ["M9", 300.8, 187.0], ["M9", 306.8, 173.0], ["M9", 306.8, 180.0], ["M9", 306.8, 187.0], ["M9", 312.8, 173.0], ["M9", 312.8, 180.0], ["M9", 312.8, 187.0], ["M9", 5.0, 223.0], ["M9", 5.0, 230.0], ["M9", 5.0, 237.0], ["M9", 11.0, 223.0], ["M9", 11.0, 230.0], ["M9", 11.0, 237.0], ["M9", 152.9, 223.0], ["M9", 152.9, 230.0], ["M9", 152.9, 237.0], ["M9", 161.9, 223.0], ["M9", 161.9, 230.0], ["M9", 161.9, 237.0], ["M9", 53.9, 273.0], ["M9", 53.9, 280.0], ["M9", 53.9, 287.0], ["M9", 62.9, 273.0], ["M9", 62.9, 280.0], ["M9", 62.9, 287.0], ["M9", 107.9, 273.0], ["M9", 107.9, 280.0], ["M9", 107.9, 287.0], ["M9", 300.8, 273.0], ["M9", 300.8, 280.0], ["M9", 300.8, 287.0], ["M9", 306.8, 273.0], ["M9", 306.8, 280.0], ["M9", 306.8, 287.0], ["M9", 312.8, 273.0], ["M9", 312.8, 280.0], ["M9", 312.8, 287.0], ["M9", 5.0, 323.0], ["M9", 5.0, 330.0], ["M9", 5.0, 337.0], ["M9", 11.0, 323.0], ["M9", 11.0, 330.0], ["M9", 11.0, 337.0], ["M9", 53.9, 323.0], ["M9", 53.9, 330.0], ["M9", 53.9, 337.0], ["M9", 62.9, 323.0], ["M9", 62.9, 330.0], ["M9", 62.9, 337.0], ["M9", 107.9, 323.0], ["M9", 107.9, 330.0], ["M9", 107.9, 337.0], ["M9", 53.9, 373.0], ["M9", 53.9, 380.0], ["M9", 53.9, 387.0], ["M9", 62.9, 373.0], ["M9", 62.9, 380.0], ["M9", 62.9, 387.0], ["M9", 152.9, 373.0], ["M9", 152.9, 380.0], ["M9", 152.9, 387.0], ["M9", 161.9, 373.0], ["M9", 161.9, 380.0], ["M9", 161.9, 387.0], ["M9", 300.8, 373.0], ["M9", 300.8, 380.0], ["M9", 300.8, 387.0], ["M9", 306.8, 373.0], ["M9", 306.8, 380.0], ["M9", 306.8, 387.0], ["M9", 312.8, 373.0], ["M9", 312.8, 380.0], ["M9", 312.8, 387.0]]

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
