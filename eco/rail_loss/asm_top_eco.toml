include = ["signoff/asm_top.limits.toml", "signoff/asm_top_common.toml"]
name = "asm_top_eco"
design = "build/eco/src/design.json"

# The rail-loss ECO of release 1.1 on the released top: the patched RTL and bench of eco/rail_loss, synthesised
# as the equivalence reference, and the layout of its scripted stage.
[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The released top's final database is the start. The new registers are sinks of the clock tree's leaves,
# and two cells that the routed repair sized up moved by one site to stay legal.
# The acknowledge also closes the clamps from the pin while it is expected. What the registers behind the
# clamps take at the one edge that can meet the clamps in transit is carried into the array reset by the
# status stages, or is data read only after the register loads again (doc/interface.rst, Tile outputs
# across a rail loss).
[[crossing]]
scheme = "other"
from = ["rail_ack"]
to = ["u_slice*"]
reason = "asynchronous clamp enable from the power manager's acknowledge; captures of the closing edge are discarded by the status stages and the array reset"

[[crossing]]
scheme = "synchroniser"
from = ["rail_ack"]
reason = "power-good from the board regulator's power manager, asynchronous to clk"

[frozen]
start = "build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_slice*.credit_valid_stage*", "u_slice*.credit_pair_stage*", "u_slice*.credit_kind_stage*",
  "u_slice*.lane_busy_stage*", "u_power_seq.array_rst_late*", "_071267_", "rebuffer19654"]
reason = "The clock tree gains the patch's 241 registers as sinks of the leaves of the registers they serve. _071267_ and rebuffer19654 were sized up by the routed repair and moved by one site (0.054 um) to stay legal."

# TARGETS OF THE CHANGE
# From the patch: 240 stage registers with an inverter each, a register and two gates for the array reset,
# 12 gates for the expected acknowledge, 2 for the clamps, 784 word-bit gates and 80 reset buffers, 1,361
# cells in all, with a tenth more for the routed repair. No start cell is removed. The edits touch 1,027 nets, which the router
# reroutes with their neighbours.
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 100

[[goal]]
figure = "cells_moved"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 5000
