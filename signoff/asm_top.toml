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

# TARGETS OF RELEASE 1.3
# The top is laid out again from release 1.2's RTL with 50 spare groups (800 cells, 101.3 um2, about 0.5 uW of
# leakage at TT, doc/plan.rst). Area and power may grow by the spares alone over release 1.2 (10,531.3 um2 in
# run 15j, 113.4 mW with the workload's activity as its README states), and the margins stay at least
# release 1.1's, as for release 1.2. Hold buffers, which sign-off does not count, are judged by make hold-buffers against 4,600.
[[goal]]
figure = "cell_area_um2"
max = 10632.6

[[goal]]
figure = "power_mw"
max = 113.4005

[[goal]]
figure = "setup_slack_ns"
min = 0.0107

[[goal]]
figure = "hold_slack_ns"
min = 0.0089
