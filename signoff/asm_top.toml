include = "signoff/asm_top.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "clk_axi"]]

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# Feed points of the bump map (flow/top/bumps.csv): three points a bump along the M9 strap under each 16 um
# pad, so that the pad's width counts as it does in the package.
[power]
sources.VDD = [["M9", 302.0, 3.0], ["M9", 302.0, 10.0], ["M9", 302.0, 17.0], ["M9", 314.0, 3.0], ["M9", 314.0, 10.0], ["M9", 314.0, 17.0], ["M9", 206.0, 53.0], ["M9", 206.0, 60.0], ["M9", 206.0, 67.0], ["M9", 302.0, 103.0], ["M9", 302.0, 110.0], ["M9", 302.0, 117.0], ["M9", 314.0, 103.0], ["M9", 314.0, 110.0], ["M9", 314.0, 117.0], ["M9", 50.0, 203.0], ["M9", 50.0, 210.0], ["M9", 50.0, 217.0], ["M9", 62.0, 203.0], ["M9", 62.0, 210.0], ["M9", 62.0, 217.0], ["M9", 206.0, 203.0], ["M9", 206.0, 210.0], ["M9", 206.0, 217.0], ["M9", 302.0, 203.0], ["M9", 302.0, 210.0], ["M9", 302.0, 217.0], ["M9", 314.0, 203.0], ["M9", 314.0, 210.0], ["M9", 314.0, 217.0], ["M9", 254.0, 253.0], ["M9", 254.0, 260.0], ["M9", 254.0, 267.0], ["M9", 266.0, 253.0], ["M9", 266.0, 260.0], ["M9", 266.0, 267.0], ["M9", 2.0, 303.0], ["M9", 2.0, 310.0], ["M9", 2.0, 317.0], ["M9", 14.0, 303.0], ["M9", 14.0, 310.0], ["M9", 14.0, 317.0], ["M9", 158.0, 303.0], ["M9", 158.0, 310.0], ["M9", 158.0, 317.0], ["M9", 110.0, 353.0], ["M9", 110.0, 360.0], ["M9", 110.0, 367.0], ["M9", 302.0, 353.0], ["M9", 302.0, 360.0], ["M9", 302.0, 367.0], ["M9", 314.0, 353.0], ["M9", 314.0, 360.0], ["M9", 314.0, 367.0]]
sources.VDD_SW = [["M9", 202.0, 103.0], ["M9", 202.0, 110.0], ["M9", 202.0, 117.0], ["M9", 214.0, 103.0], ["M9", 214.0, 110.0], ["M9", 214.0, 117.0], ["M9", 250.0, 103.0], ["M9", 250.0, 110.0], ["M9", 250.0, 117.0], ["M9", 262.0, 103.0], ["M9", 262.0, 110.0], ["M9", 262.0, 117.0], ["M9", 202.0, 153.0], ["M9", 202.0, 160.0], ["M9", 202.0, 167.0], ["M9", 214.0, 153.0], ["M9", 214.0, 160.0], ["M9", 214.0, 167.0], ["M9", 250.0, 153.0], ["M9", 250.0, 160.0], ["M9", 250.0, 167.0], ["M9", 262.0, 153.0], ["M9", 262.0, 160.0], ["M9", 262.0, 167.0], ["M9", 106.0, 253.0], ["M9", 106.0, 260.0], ["M9", 106.0, 267.0], ["M9", 202.0, 253.0], ["M9", 202.0, 260.0], ["M9", 202.0, 267.0], ["M9", 214.0, 253.0], ["M9", 214.0, 260.0], ["M9", 214.0, 267.0], ["M9", 250.0, 303.0], ["M9", 250.0, 310.0], ["M9", 250.0, 317.0], ["M9", 262.0, 303.0], ["M9", 262.0, 310.0], ["M9", 262.0, 317.0], ["M9", 58.0, 353.0], ["M9", 58.0, 360.0], ["M9", 58.0, 367.0], ["M9", 202.0, 353.0], ["M9", 202.0, 360.0], ["M9", 202.0, 367.0], ["M9", 214.0, 353.0], ["M9", 214.0, 360.0], ["M9", 214.0, 367.0]]
sources.VSS = [["M9", 210.0, 3.0], ["M9", 210.0, 10.0], ["M9", 210.0, 17.0], ["M9", 258.0, 3.0], ["M9", 258.0, 10.0], ["M9", 258.0, 17.0], ["M9", 258.0, 53.0], ["M9", 258.0, 60.0], ["M9", 258.0, 67.0], ["M9", 306.0, 53.0], ["M9", 306.0, 60.0], ["M9", 306.0, 67.0], ["M9", 306.0, 153.0], ["M9", 306.0, 160.0], ["M9", 306.0, 167.0], ["M9", 6.0, 203.0], ["M9", 6.0, 210.0], ["M9", 6.0, 217.0], ["M9", 102.0, 203.0], ["M9", 102.0, 210.0], ["M9", 102.0, 217.0], ["M9", 114.0, 203.0], ["M9", 114.0, 210.0], ["M9", 114.0, 217.0], ["M9", 150.0, 203.0], ["M9", 150.0, 210.0], ["M9", 150.0, 217.0], ["M9", 162.0, 203.0], ["M9", 162.0, 210.0], ["M9", 162.0, 217.0], ["M9", 258.0, 203.0], ["M9", 258.0, 210.0], ["M9", 258.0, 217.0], ["M9", 6.0, 253.0], ["M9", 6.0, 260.0], ["M9", 6.0, 267.0], ["M9", 54.0, 253.0], ["M9", 54.0, 260.0], ["M9", 54.0, 267.0], ["M9", 66.0, 253.0], ["M9", 66.0, 260.0], ["M9", 66.0, 267.0], ["M9", 150.0, 253.0], ["M9", 150.0, 260.0], ["M9", 150.0, 267.0], ["M9", 162.0, 253.0], ["M9", 162.0, 260.0], ["M9", 162.0, 267.0], ["M9", 306.0, 253.0], ["M9", 306.0, 260.0], ["M9", 306.0, 267.0], ["M9", 54.0, 303.0], ["M9", 54.0, 310.0], ["M9", 54.0, 317.0], ["M9", 66.0, 303.0], ["M9", 66.0, 310.0], ["M9", 66.0, 317.0], ["M9", 102.0, 303.0], ["M9", 102.0, 310.0], ["M9", 102.0, 317.0], ["M9", 114.0, 303.0], ["M9", 114.0, 310.0], ["M9", 114.0, 317.0], ["M9", 210.0, 303.0], ["M9", 210.0, 310.0], ["M9", 210.0, 317.0], ["M9", 306.0, 303.0], ["M9", 306.0, 310.0], ["M9", 306.0, 317.0], ["M9", 6.0, 353.0], ["M9", 6.0, 360.0], ["M9", 6.0, 367.0], ["M9", 150.0, 353.0], ["M9", 150.0, 360.0], ["M9", 150.0, 367.0], ["M9", 162.0, 353.0], ["M9", 162.0, 360.0], ["M9", 162.0, 367.0], ["M9", 258.0, 353.0], ["M9", 258.0, 360.0], ["M9", 258.0, 367.0]]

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
text = ["end else if (window_status != TB_OK) begin"]
reason = "The traceback never ends a window with REF_END (see asm_traceback above). A job ends as REF_END only through a window with M = 0, which takes the window_empty branch."

[[coverage.exclude]]
module = "asm_power_seq"
text = ["default: begin"]
reason = "The state register leaves reset in OFF and every transition names one of the seven listed states, so code 7 is never reached."

[[coverage.exclude]]
module = "asm_axi_lite"
text = ["end else if (wr_done_toggle != wr_done_seen) begin"]
reason = "The core answers a write on the first clk edge after the request toggle, so the answer is back by the next clk_axi edge, or live has fallen and the SLVERR branch is taken. A pending write never waits."
