# the revision's repair on extracted wires: slew and hold under the revised constraints, then
# route and extract again
if {[info exists ::hold_cells]} {
  unset_dont_use $::hold_cells
}
repair_routed_timing -hold_margin $::eco_hold_margin -extract_args [list -ext_model_file $::extraction_rules]
if {[info exists ::hold_cells]} {
  set_dont_use $::hold_cells
}
puts "wiring faults after repair: [check_wiring]"
detailed_route -check_only -output_drc $::report_dir/route_drc.rpt
