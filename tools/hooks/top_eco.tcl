# Repair on the routed top: each round is rerouted and extracted again, and bad rounds are undone.
repair_routed_timing -setup_margin $::env(TOP_SETUP_MARGIN) -hold_margin $::env(TOP_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(FLOW_RCX_RULES)]
detailed_route -check_only -output_drc $::env(TOP_OUT)/reports/eco_drc.rpt
