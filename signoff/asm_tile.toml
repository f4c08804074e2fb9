include = "signoff/asm_tile.limits.toml"
design = "designs/asm_tile.json"

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

# The tile has no macros. Its grid is fed where the top lands on the M6 straps, which are its supply pins, so
# the drop is taken from those pins without other sources.
[power]
workload = "+test=workload"

[[mode]]
name = "func"
sdc = ["constraints/asm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asm_tile.sdc"]

# An ordinary window always advances the read by the fixed commit length, and a last window ends its job, so
# the lane takes the read advance from its own window plan. The port stays in the tile interface, and the
# lane's assertion checks it against that length in simulation.
[[allow]]
what = "unread_input"
names = ["tb_read_adv"]
reason = "the read advance equals the commit length whenever the lane uses it; the port is checked by an assertion only"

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

# TARGETS OF RELEASE 1.3
# The tile is laid out again from release 1.2's RTL with 14 spare groups (224 cells, 28.4 um2, about 0.13 uW of
# leakage at TT, doc/plan.rst). Area and power may grow by the spares alone over release 1.2 (3,791.06 um2 in
# run 15i, 4.44 mW as its README states). Setup may give up 10 ps of release 1.2's +36.7 ps, and hold keeps release 1.1's +8.9 ps
# margin, which the top's flat timing relies on.
[[goal]]
figure = "cell_area_um2"
max = 3819.43

[[goal]]
figure = "power_mw"
max = 4.4401

[[goal]]
figure = "setup_slack_ns"
min = 0.0267

[[goal]]
figure = "hold_slack_ns"
min = 0.0089

