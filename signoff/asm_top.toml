include = ["signoff/asm_top.limits.toml", "signoff/asm_top_common.toml"]
design = "design.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["rail_ack"]
reason = "power-good from the board regulator's power manager, asynchronous to clk"
