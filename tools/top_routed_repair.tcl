repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -extract_args [list -ext_model_file $rules]
