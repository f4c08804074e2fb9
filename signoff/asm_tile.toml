include = "signoff/asm_tile.limits.toml"
design = "designs/asm_tile.json"

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asm_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Tile port budgets, derived in doc/plan.rst: every tile input is registered at the edge and every output leaves a register.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
