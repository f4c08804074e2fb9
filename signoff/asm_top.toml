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

# TARGETS OF RELEASE 1.2
# The top is laid out again from the RTL with the rail-loss fix, and must do better than release 1.1's ECO'd
# top (run 13c): less cell area and power, with the bench's workload as the activity, and no less margin.
# Hold buffers, which sign-off does not count, are judged by make hold-buffers against 4,600.
[[goal]]
figure = "cell_area_um2"
max = 11279

[[goal]]
figure = "power_mw"
max = 117.97

[[goal]]
figure = "setup_slack_ns"
min = 0.0107

[[goal]]
figure = "hold_slack_ns"
min = 0.0089
