# repair on extracted wires, then route and extract again
repair_routed_timing -hold_margin $::hold_margin -extract_args [list -ext_model_file $::extraction_rules]
puts "wiring faults after repair: [check_wiring]"
detailed_route -check_only -output_drc $::report_dir/route_drc.rpt
