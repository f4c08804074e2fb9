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
sources.VDD = [["M9", 303.8, 103.0], ["M9", 303.8, 110.0], ["M9", 303.8, 117.0], ["M9", 309.8, 103.0], ["M9", 309.8, 110.0], ["M9", 309.8, 117.0], ["M9", 315.8, 103.0], ["M9", 315.8, 110.0], ["M9", 315.8, 117.0], ["M9", 50.9, 203.0], ["M9", 50.9, 210.0], ["M9", 50.9, 217.0], ["M9", 59.9, 203.0], ["M9", 59.9, 210.0], ["M9", 59.9, 217.0], ["M9", 303.8, 203.0], ["M9", 303.8, 210.0], ["M9", 303.8, 217.0], ["M9", 309.8, 203.0], ["M9", 309.8, 210.0], ["M9", 309.8, 217.0], ["M9", 315.8, 203.0], ["M9", 315.8, 210.0], ["M9", 315.8, 217.0], ["M9", 158.9, 253.0], ["M9", 158.9, 260.0], ["M9", 158.9, 267.0], ["M9", 203.9, 253.0], ["M9", 203.9, 260.0], ["M9", 203.9, 267.0], ["M9", 212.9, 253.0], ["M9", 212.9, 260.0], ["M9", 212.9, 267.0], ["M9", 257.9, 253.0], ["M9", 257.9, 260.0], ["M9", 257.9, 267.0], ["M9", 2.0, 303.0], ["M9", 2.0, 310.0], ["M9", 2.0, 317.0], ["M9", 8.0, 303.0], ["M9", 8.0, 310.0], ["M9", 8.0, 317.0], ["M9", 14.0, 303.0], ["M9", 14.0, 310.0], ["M9", 14.0, 317.0], ["M9", 104.9, 303.0], ["M9", 104.9, 310.0], ["M9", 104.9, 317.0], ["M9", 113.9, 303.0], ["M9", 113.9, 310.0], ["M9", 113.9, 317.0], ["M9", 257.9, 303.0], ["M9", 257.9, 310.0], ["M9", 257.9, 317.0], ["M9", 303.8, 303.0], ["M9", 303.8, 310.0], ["M9", 303.8, 317.0], ["M9", 309.8, 303.0], ["M9", 309.8, 310.0], ["M9", 309.8, 317.0], ["M9", 315.8, 303.0], ["M9", 315.8, 310.0], ["M9", 315.8, 317.0], ["M9", 50.9, 353.0], ["M9", 50.9, 360.0], ["M9", 50.9, 367.0], ["M9", 59.9, 353.0], ["M9", 59.9, 360.0], ["M9", 59.9, 367.0], ["M9", 203.9, 353.0], ["M9", 203.9, 360.0], ["M9", 203.9, 367.0], ["M9", 212.9, 353.0], ["M9", 212.9, 360.0], ["M9", 212.9, 367.0], ["M9", 257.9, 353.0], ["M9", 257.9, 360.0], ["M9", 257.9, 367.0]]
sources.VDD_SW = [["M9", 200.9, 153.0], ["M9", 200.9, 160.0], ["M9", 200.9, 167.0], ["M9", 209.9, 153.0], ["M9", 209.9, 160.0], ["M9", 209.9, 167.0], ["M9", 101.9, 203.0], ["M9", 101.9, 210.0], ["M9", 101.9, 217.0], ["M9", 110.9, 203.0], ["M9", 110.9, 210.0], ["M9", 110.9, 217.0], ["M9", 254.9, 203.0], ["M9", 254.9, 210.0], ["M9", 254.9, 217.0], ["M9", 263.9, 203.0], ["M9", 263.9, 210.0], ["M9", 263.9, 217.0], ["M9", 56.9, 253.0], ["M9", 56.9, 260.0], ["M9", 56.9, 267.0], ["M9", 65.9, 253.0], ["M9", 65.9, 260.0], ["M9", 65.9, 267.0], ["M9", 155.9, 303.0], ["M9", 155.9, 310.0], ["M9", 155.9, 317.0], ["M9", 164.9, 303.0], ["M9", 164.9, 310.0], ["M9", 164.9, 317.0], ["M9", 200.9, 303.0], ["M9", 200.9, 310.0], ["M9", 200.9, 317.0], ["M9", 209.9, 303.0], ["M9", 209.9, 310.0], ["M9", 209.9, 317.0], ["M9", 101.9, 353.0], ["M9", 101.9, 360.0], ["M9", 101.9, 367.0], ["M9", 110.9, 353.0], ["M9", 110.9, 360.0], ["M9", 110.9, 367.0]]
sources.VSS = [["M9", 206.9, 3.0], ["M9", 206.9, 10.0], ["M9", 206.9, 17.0], ["M9", 215.9, 3.0], ["M9", 215.9, 10.0], ["M9", 215.9, 17.0], ["M9", 251.9, 3.0], ["M9", 251.9, 10.0], ["M9", 251.9, 17.0], ["M9", 260.9, 3.0], ["M9", 260.9, 10.0], ["M9", 260.9, 17.0], ["M9", 300.8, 3.0], ["M9", 300.8, 10.0], ["M9", 300.8, 17.0], ["M9", 306.8, 3.0], ["M9", 306.8, 10.0], ["M9", 306.8, 17.0], ["M9", 312.8, 3.0], ["M9", 312.8, 10.0], ["M9", 312.8, 17.0], ["M9", 206.9, 53.0], ["M9", 206.9, 60.0], ["M9", 206.9, 67.0], ["M9", 215.9, 53.0], ["M9", 215.9, 60.0], ["M9", 215.9, 67.0], ["M9", 251.9, 53.0], ["M9", 251.9, 60.0], ["M9", 251.9, 67.0], ["M9", 260.9, 53.0], ["M9", 260.9, 60.0], ["M9", 260.9, 67.0], ["M9", 300.8, 53.0], ["M9", 300.8, 60.0], ["M9", 300.8, 67.0], ["M9", 306.8, 53.0], ["M9", 306.8, 60.0], ["M9", 306.8, 67.0], ["M9", 312.8, 53.0], ["M9", 312.8, 60.0], ["M9", 312.8, 67.0], ["M9", 206.9, 103.0], ["M9", 206.9, 110.0], ["M9", 206.9, 117.0], ["M9", 215.9, 103.0], ["M9", 215.9, 110.0], ["M9", 215.9, 117.0], ["M9", 251.9, 103.0], ["M9", 251.9, 110.0], ["M9", 251.9, 117.0], ["M9", 260.9, 103.0], ["M9", 260.9, 110.0], ["M9", 260.9, 117.0], ["M9", 251.9, 153.0], ["M9", 251.9, 160.0], ["M9", 251.9, 167.0], ["M9", 260.9, 153.0], ["M9", 260.9, 160.0], ["M9", 260.9, 167.0], ["M9", 300.8, 153.0], ["M9", 300.8, 160.0], ["M9", 300.8, 167.0], ["M9", 306.8, 153.0], ["M9", 306.8, 160.0], ["M9", 306.8, 167.0], ["M9", 312.8, 153.0], ["M9", 312.8, 160.0], ["M9", 312.8, 167.0], ["M9", 5.0, 203.0], ["M9", 5.0, 210.0], ["M9", 5.0, 217.0], ["M9", 11.0, 203.0], ["M9", 11.0, 210.0], ["M9", 11.0, 217.0], ["M9", 152.9, 203.0], ["M9", 152.9, 210.0], ["M9", 152.9, 217.0], ["M9", 161.9, 203.0], ["M9", 161.9, 210.0], ["M9", 161.9, 217.0], ["M9", 206.9, 203.0], ["M9", 206.9, 210.0], ["M9", 206.9, 217.0], ["M9", 215.9, 203.0], ["M9", 215.9, 210.0], ["M9", 215.9, 217.0], ["M9", 5.0, 253.0], ["M9", 5.0, 260.0], ["M9", 5.0, 267.0], ["M9", 11.0, 253.0], ["M9", 11.0, 260.0], ["M9", 11.0, 267.0], ["M9", 107.9, 253.0], ["M9", 107.9, 260.0], ["M9", 107.9, 267.0], ["M9", 300.8, 253.0], ["M9", 300.8, 260.0], ["M9", 300.8, 267.0], ["M9", 306.8, 253.0], ["M9", 306.8, 260.0], ["M9", 306.8, 267.0], ["M9", 312.8, 253.0], ["M9", 312.8, 260.0], ["M9", 312.8, 267.0], ["M9", 53.9, 303.0], ["M9", 53.9, 310.0], ["M9", 53.9, 317.0], ["M9", 62.9, 303.0], ["M9", 62.9, 310.0], ["M9", 62.9, 317.0], ["M9", 5.0, 353.0], ["M9", 5.0, 360.0], ["M9", 5.0, 367.0], ["M9", 11.0, 353.0], ["M9", 11.0, 360.0], ["M9", 11.0, 367.0], ["M9", 152.9, 353.0], ["M9", 152.9, 360.0], ["M9", 152.9, 367.0], ["M9", 161.9, 353.0], ["M9", 161.9, 360.0], ["M9", 161.9, 367.0], ["M9", 300.8, 353.0], ["M9", 300.8, 360.0], ["M9", 300.8, 367.0], ["M9", 306.8, 353.0], ["M9", 306.8, 360.0], ["M9", 306.8, 367.0], ["M9", 312.8, 353.0], ["M9", 312.8, 360.0], ["M9", 312.8, 367.0]]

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
