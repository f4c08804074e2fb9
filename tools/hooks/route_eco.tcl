# Repair on the routed database: each round is rerouted and extracted again, and bad rounds are undone.
repair_routed_timing -setup_margin [flow_setting FLOW_SETUP_MARGIN] -hold_margin [flow_setting FLOW_HOLD_MARGIN] \
    -extract_args [list -ext_model_file $rules]
detailed_route -check_only -output_drc $reports/9_eco_drc.rpt
