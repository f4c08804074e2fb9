include = "signoff/asm_top.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "clk_axi"]]

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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
