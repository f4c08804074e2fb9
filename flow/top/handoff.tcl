# The constraints are written flat in the functional mode, with the tree built, so that the port delays carry
# the reference pins of this layout.
set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
source $::env(TOP_FLOW)/read.tcl

file mkdir $::env(TOP_OUT)/views
write_sdc -no_timestamp $::env(TOP_OUT)/views/asm_top.sdc
write_verilog -remove_cells [concat $::env(TOP_PHYSICAL_CELLS) $::env(TOP_FILL_CELLS)] $::env(TOP_OUT)/views/asm_top.v
