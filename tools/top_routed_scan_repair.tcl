repair_routed_timing -skip_hold -extract_args [list -ext_model_file $rules]
