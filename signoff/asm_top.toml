include = ["signoff/asm_top.limits.toml", "signoff/asm_top_common.toml"]
design = "design.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# The acknowledge also closes the clamps from the pin while it is expected. What the registers behind the
# clamps take at the one edge that can meet the clamps in transit is carried into the array reset by the
# status stages, or is data read only after the register loads again (doc/interface.rst, Tile outputs across
# a rail loss).
[[crossing]]
scheme = "other"
from = ["rail_ack"]
to = ["u_slice*"]
reason = "asynchronous clamp enable from the power manager's acknowledge; captures of the closing edge are discarded by the status stages and the array reset"

[[crossing]]
scheme = "synchroniser"
from = ["rail_ack"]
reason = "power-good from the board regulator's power manager, asynchronous to clk"

