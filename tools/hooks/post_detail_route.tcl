# repair on extracted wires, then route and extract again
# The level's hold cells are free for this repair alone, as in the flow's own hold repairs.
if {[info exists ::hold_cells]} {
  unset_dont_use $::hold_cells
}
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# choose when they are read. Chosen on the placement's wire estimate, it is not the one that
# sign-off chooses on the routed wires, and the top's repair then timed its inputs 14 ps early
# (top run 36), so a level that asks has its constraints read again on the routed wires first.
if {[info exists ::routed_reference] && $::routed_reference} {
  load_extraction $::build_dir/route_reference.spef
  read_constraints
}
set routed_margins [list -hold_margin $::hold_margin]
if {[info exists ::routed_setup_margin]} {
  lappend routed_margins -setup_margin $::routed_setup_margin
}
if {[info exists ::hold_missed_only] && $::hold_missed_only} {
  lappend routed_margins -hold_args [list -hold_missed_only]
}
repair_routed_timing {*}$routed_margins -extract_args [list -ext_model_file $::extraction_rules]
if {[info exists ::hold_cells]} {
  set_dont_use $::hold_cells
}
puts "wiring faults after repair: [check_wiring]"
detailed_route -check_only -output_drc $::report_dir/route_drc.rpt
